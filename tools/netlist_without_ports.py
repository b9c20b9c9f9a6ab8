#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports turned into inner wires, for an equivalence check
against a reference from which the same ports were removed."""

import re
import sys


def strip(text, ports):
    header, body = text.split(");", 1)
    module, port_list = header.split("(", 1)
    names = [item.strip() for item in port_list.split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"netlist_without_ports: no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"netlist_without_ports: no output declaration of {port}")
    return module + "(" + ",\n    ".join(names) + ");" + body


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = strip(handle.read(), ports)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
