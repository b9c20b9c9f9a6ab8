#!/usr/bin/env python3
"""Truth-table check of the ECO's remap table and master swaps against the kit's Liberty functions."""

import argparse
import gzip
import itertools
import re
import subprocess
import sys
from pathlib import Path

FRACTIONAL = re.compile(r"xp[0-9]+")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_liberty(lib_dir):
    """{cell: {pin: (direction, function)}} from the SS views of every flavour."""
    cells = {}
    files = sorted(lib_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    files = [path for path in files if re.search(r"_(AO|OA|INVBUF|SIMPLE)_(LVT|SLVT|RVT)_", path.name)]
    if not files:
        sys.exit(f"check_remap: no SS Liberty in {lib_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():].split("timing", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            cells[name] = pins
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    if re.search(r"[^\w\s()]", expression):
        raise ValueError(f"function {function!r} not understood")
    return int(bool(eval(expression, {"__builtins__": {}}, dict(values))))


def inputs_of(pins):
    return sorted(name for name, (direction, _) in pins.items() if direction == "input")


def outputs_of(pins):
    return sorted(name for name, (direction, _) in pins.items() if direction == "output")


def read_table(table):
    """[(function, master, {pin: signal})] in the order of the table, read by Tcl itself."""
    script = (f"source {{{table}}}\n"
              "foreach {function cells} $remap_table {\n"
              "    foreach cell $cells {puts [list $function [lindex $cell 0] [lindex $cell 1]]}\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_remap: {table} does not read: {result.stderr.strip()}")
    rows = {}
    for line in result.stdout.splitlines():
        function, master, rest = line.split(" ", 2)
        bindings = rest.strip("{}").split()
        if len(bindings) % 2:
            sys.exit(f"check_remap: {function}/{master}: pins and signals do not pair")
        rows.setdefault(function, []).append((master, dict(zip(bindings[0::2], bindings[1::2]))))
    return rows


def check_rebuild(function, master, cells_in, liberty, faults):
    flavour = FLAVOUR.search(master).group(1)
    original = liberty[master]
    inputs = inputs_of(original)
    outputs = outputs_of(original)
    driven = {}
    for replacement, bindings in cells_in:
        name = f"{replacement}_ASAP7_75t_{flavour}"
        if FRACTIONAL.search(replacement):
            faults.append(f"{function}: {replacement} is a fractional drive")
        if name not in liberty:
            faults.append(f"{function}: no {name} in the kit")
            return
        pins = liberty[name]
        if set(bindings) != set(pins):
            faults.append(f"{function}: {replacement} binds {sorted(bindings)}, has {sorted(pins)}")
            return
        for pin in inputs_of(pins):
            signal = bindings[pin]
            if signal not in inputs and signal not in driven:
                faults.append(f"{function}: {replacement}/{pin} reads {signal} before it is driven")
                return
        for pin in outputs_of(pins):
            signal = bindings[pin]
            if signal in inputs or signal in driven:
                faults.append(f"{function}: {signal} has a second driver in {replacement}/{pin}")
                return
            driven[signal] = (name, pin)
    missing = [pin for pin in outputs if pin not in driven]
    if missing:
        faults.append(f"{function}: {master} outputs {missing} are not driven")
        return
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for replacement, bindings in cells_in:
            pins = liberty[f"{replacement}_ASAP7_75t_{flavour}"]
            local = {pin: values[bindings[pin]] for pin in inputs_of(pins)}
            for pin in outputs_of(pins):
                values[bindings[pin]] = evaluate(pins[pin][1], local)
        for pin in outputs:
            expected = evaluate(original[pin][1], dict(zip(inputs, bits)))
            if values[pin] != expected:
                faults.append(f"{function}: {master}/{pin} differs at {dict(zip(inputs, bits))}")
                return


def truth_table(pins):
    inputs = inputs_of(pins)
    return tuple(tuple(evaluate(pins[pin][1], dict(zip(inputs, bits)))
                       for bits in itertools.product((0, 1), repeat=len(inputs)))
                 for pin in outputs_of(pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--xp-only", required=True, type=Path, help="functions with fractional drives only")
    parser.add_argument("--lib-dir", required=True, type=Path)
    parser.add_argument("--swaps", type=Path, help="OLD NEW masters that the remap stage swapped")
    args = parser.parse_args()

    liberty = read_liberty(args.lib_dir)
    table = read_table(args.table)
    faults = []
    checked = 0

    # Rebuilds
    listed = {}
    for line in args.xp_only.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            listed[words[0]] = words[1:]
    if not listed:
        sys.exit(f"check_remap: {args.xp_only} lists no function")
    for function, masters in listed.items():
        if function not in table:
            faults.append(f"{function}: no entry in the table")
            continue
        for master in masters:
            if master not in liberty:
                faults.append(f"{function}: {master} is not in the kit's Liberty")
                continue
            check_rebuild(function, master, table[function], liberty, faults)
            checked += 1
    for function in table:
        if function not in listed:
            faults.append(f"{function}: in the table but not among the functions with fractional drives only")

    # Swaps
    swaps = 0
    if args.swaps:
        for line in args.swaps.read_text().splitlines():
            if not line.strip():
                continue
            old, new = line.split()
            if FRACTIONAL.search(new.split("_")[0]):
                faults.append(f"swap {old} -> {new}: a fractional drive")
            elif old not in liberty or new not in liberty:
                faults.append(f"swap {old} -> {new}: not in the kit's Liberty")
            elif set(liberty[old]) != set(liberty[new]) or truth_table(liberty[old]) != truth_table(liberty[new]):
                faults.append(f"swap {old} -> {new}: pins or function differ")
            swaps += 1

    for fault in faults:
        print(f"check_remap: FAIL {fault}")
    if faults:
        sys.exit(f"check_remap: {len(faults)} faults")
    print(f"check_remap: {len(table)} functions, {checked} masters rebuilt and {swaps} swaps equal to the kit's functions")


if __name__ == "__main__":
    main()
