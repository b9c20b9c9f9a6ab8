#!/usr/bin/env python3
"""Vt mix, placed cell counts and the cells that the coming kit update bans, per level and in total."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 32.0
PLANNED = {"bank": 21_400, "top": 37_000, "total": 210_000}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
BANNED = re.compile(r"xp\d")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)


class Level:
    def __init__(self, name, path):
        text = Path(path).read_text()
        start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
        end = re.search(r"^END COMPONENTS", text, re.M)
        if not start or not end:
            raise ValueError(f"{path}: no COMPONENTS section")
        self.name = name
        self.cells = Counter()
        self.flavours = Counter()
        self.physical = Counter()
        self.blocks = Counter()
        self.unplaced = 0
        for match in COMPONENT.finditer(text, start.end(), end.start()):
            master, rest = match.group(2), match.group(3)
            kit = KIT_CELL.match(master)
            if not kit:
                self.blocks[master] += 1
                continue
            if PHYSICAL.match(master):
                self.physical[master] += 1
                continue
            if not re.search(r"\+\s+(PLACED|FIXED)\b", rest):
                self.unplaced += 1
            self.cells[master] += 1
            self.flavours[kit.group(2)] += 1

    @property
    def count(self):
        return sum(self.cells.values())

    @property
    def slvt(self):
        return self.flavours["SL"]

    def banned(self):
        return Counter({master: count for master, count in self.cells.items()
                        if BANNED.search(KIT_CELL.match(master).group(1))})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="the bank's routed DEF")
    parser.add_argument("--top", required=True, help="the top's routed DEF, with the banks as blocks")
    args = parser.parse_args()

    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        bank = Level("bank", args.bank)
        top = Level("top", args.top)
    except (OSError, ValueError) as error:
        result(False, f"layouts: {error}")
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)
    copies = top.blocks["scache_bank"]
    print(f"INFO bound: SLVT at most {SLVT_LIMIT:.0f}% of the placed cells (specification, Sign-off), where fill "
          f"and tap cells are not counted")
    print(f"INFO the top places {copies} copies of the bank")
    if copies == 0:
        result(False, f"top: no scache_bank in {args.top}")

    # Placed cells
    for level in (bank, top):
        if level.unplaced:
            result(False, f"{level.name}: {level.unplaced} cells not placed")
    total_cells = copies * bank.count + top.count
    print(f"INFO cells: bank {bank.count:,} placed (planned about {PLANNED['bank']:,}), "
          f"top {top.count:,} of its own (planned about {PLANNED['top']:,})")
    print(f"INFO cells: total {total_cells:,} = {copies} x {bank.count:,} + {top.count:,}, "
          f"{100.0 * (total_cells - PLANNED['total']) / PLANNED['total']:+.1f}% from the plan's about "
          f"{PLANNED['total']:,}")
    print(f"INFO not counted: {sum(bank.physical.values()):,} fill and tap cells a bank "
          f"({bank.physical.get('TAPCELL_ASAP7_75t_L', 0):,} taps), {sum(top.physical.values()):,} at the top "
          f"({top.physical.get('TAPCELL_ASAP7_75t_L', 0):,} taps)")

    # Vt mix
    for name, slvt, cells in (("bank", bank.slvt, bank.count), ("top", top.slvt, top.count),
                              ("total", copies * bank.slvt + top.slvt, total_cells)):
        share = 100.0 * slvt / cells if cells else 100.0
        result(cells > 0 and share <= SLVT_LIMIT,
               f"{name}: SLVT {slvt:,} of {cells:,} placed cells, {share:.1f}% (at most {SLVT_LIMIT:.0f}%)")
    for level in (bank, top):
        mix = ", ".join(f"{flavour} {count:,}" for flavour, count in sorted(level.flavours.items()))
        print(f"INFO {level.name} flavours: {mix}")

    # Cells that the kit update bans: every xp drive but the fillers, which are not counted above
    bank_banned, top_banned = bank.banned(), top.banned()
    total_banned = copies * sum(bank_banned.values()) + sum(top_banned.values())
    print(f"INFO banned: bank {sum(bank_banned.values()):,} cells of {len(bank_banned)} masters, "
          f"top {sum(top_banned.values()):,} of {len(top_banned)}, total {total_banned:,} "
          f"= {copies} x {sum(bank_banned.values()):,} + {sum(top_banned.values()):,}")
    for level, banned in (("bank", bank_banned), ("top", top_banned)):
        for master, count in sorted(banned.items(), key=lambda item: (-item[1], item[0])):
            print(f"INFO banned {level} {master} {count}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
