#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one floorplan or scan fault, for the checks to catch."""

import argparse
import re
import sys
from pathlib import Path


# The first data macro turned to R0, so its pins face the west edge
def macro_r0(text):
    return re.subn(r"(^\s*- \S+ fakeram7_64x256 \+ \w+ \( -?\d+ -?\d+ \) )\w+", r"\1N", text, count=1, flags=re.M)


# The first req_* pin moved to the middle of the west edge
def pin_west(text):
    die_height = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text, re.M).group(1))
    pin = re.search(r"^\s*- req_\S+ \+ NET .*?;", text, re.M | re.S)
    if not pin:
        return text, 0
    shape_left = int(re.search(r"LAYER \S+ \( (-?\d+) ", pin.group(0)).group(1))
    place = rf"\1( {-shape_left} {die_height // 2} )"
    moved, count = re.subn(r"(\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)", place, pin.group(0))
    return text[:pin.start()] + moved + text[pin.end():], count


# The SI pin of the 100th scan flop listed in NETS moved onto the scan_en net, which breaks its chain there
def chain_break(text):
    nets = text.index("\nNETS ")
    scan_inputs = list(re.finditer(r" \( (\S+) SI \)", text[nets:]))
    if len(scan_inputs) < 100:
        return text, 0
    pin = scan_inputs[99]
    start, end = nets + pin.start(), nets + pin.end()
    text = text[:start] + text[end:]
    return re.subn(r"(^\s*- \S+ \( PIN scan_en \))", lambda match: match.group(1) + pin.group(0), text,
                   count=1, flags=re.M)


# u_bank3 moved 4.32 um east, which widens its channel to u_bank2
def bank_shift(text):
    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + 4320} {match.group(3)} )"
    return re.subn(r"(^\s*- u_bank3 scache_bank \+ \w+ )\( (-?\d+) (-?\d+) \)", shift, text, count=1, flags=re.M)


# Every tenth standard cell taken out of COMPONENTS, so the placed cells cover about three points less of the core
def cells_dropped(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines = text[start:end].split("\n")
    kept, dropped, cells = [], 0, 0
    for line in lines:
        if re.match(r"^\s*- \S+ \S+_ASAP7_75t_\w+ ", line):
            cells += 1
            if cells % 10 == 0:
                dropped += 1
                continue
        kept.append(line)
    if not dropped:
        return text, 0
    return text[:start] + "\n".join(kept) + text[end:], 1


FAULTS = {"macro-r0": macro_r0, "cells-dropped": cells_dropped, "pin-west": pin_west, "chain-break": chain_break, "bank-shift": bank_shift}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()
    if args.copy.resolve() == args.source.resolve():
        sys.exit("break_def: the copy must not overwrite the placed DEF")

    text, changes = FAULTS[args.fault](args.source.read_text())
    if changes != 1:
        sys.exit(f"break_def: {args.fault} found nothing to change in {args.source}")
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text)


if __name__ == "__main__":
    main()
