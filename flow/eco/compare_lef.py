#!/usr/bin/env python3
"""Compares the outline and the pins (direction, use, shapes) of one macro in two LEF files."""

import re
import sys


def read_macro(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"compare_lef: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"compare_lef: {path} gives {name} no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin_body.splitlines() if line.strip()]
        pins[pin] = lines
    if not pins:
        sys.exit(f"compare_lef: {path} gives {name} no pins")
    outline = (float(size.group(1)), float(size.group(2)),
               tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0))
    return name, outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py FROZEN.lef NEW.lef")
    frozen_name, frozen_outline, frozen_pins = read_macro(sys.argv[1])
    name, outline, pins = read_macro(sys.argv[2])
    faults = []
    if name != frozen_name:
        faults.append(f"macro {name}, was {frozen_name}")
    if outline != frozen_outline:
        faults.append(f"outline {outline}, was {frozen_outline}")
    for pin in sorted(set(frozen_pins) | set(pins)):
        if pin not in pins:
            faults.append(f"pin {pin} is gone")
        elif pin not in frozen_pins:
            faults.append(f"pin {pin} is new")
        elif pins[pin] != frozen_pins[pin]:
            faults.append(f"pin {pin} differs")
    for fault in faults[:40]:
        print(f"compare_lef: FAIL {fault}")
    if faults:
        sys.exit(f"compare_lef: {len(faults)} differences between {sys.argv[1]} and {sys.argv[2]}")
    print(f"compare_lef: {name} has the same outline ({outline[0]} x {outline[1]} um) and the same {len(pins)} pins")


if __name__ == "__main__":
    main()
