#!/usr/bin/env python3
"""ECO layouts against the frozen ones: banned cells, fixed macros, changed instances, and the area of a remap."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
DRIVE = re.compile(r"x(p?\d+(p\d+)?)[A-Za-z]*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class CheckError(Exception):
    pass


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, rest):
        self.name, self.master = name, master
        placement = PLACEMENT.search(rest)
        if placement:
            self.status, self.orient = placement.group(1), placement.group(4)
            self.x, self.y = int(placement.group(2)), int(placement.group(3))
        else:
            self.status, self.x, self.y, self.orient = "UNPLACED", None, None, None

    @property
    def location(self):
        return (self.x, self.y, self.orient)

    @property
    def is_cell(self):
        return KIT_CELL.match(self.master) is not None

    @property
    def is_physical(self):
        return self.is_cell and PHYSICAL.match(self.master) is not None


class Layout:
    def __init__(self, path):
        self.path = Path(path)
        try:
            text = self.path.read_text()
        except OSError as error:
            raise CheckError(f"{path}: cannot read ({error})")
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
        start = re.search(r"^COMPONENTS (\d+)\s*;", text, re.M)
        end = re.search(r"^END COMPONENTS", text, re.M)
        if not (design and units and die and start and end):
            missing = [key for key, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die),
                                              ("COMPONENTS", start), ("END COMPONENTS", end)) if not found]
            raise CheckError(f"{path}: not a complete DEF, no {', '.join(missing)}")
        self.design = design.group(1)
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in re.findall(r"-?\d+", die.group(1)))
        self.components = {}
        for match in COMPONENT.finditer(text, start.end(), end.start()):
            component = Component(*match.groups())
            self.components[component.name] = component
        if len(self.components) != int(start.group(1)):
            raise CheckError(f"{path}: COMPONENTS {start.group(1)} announced, {len(self.components)} read")
        self.rows = [(int(x), int(y), int(count), int(step))
                     for x, y, count, step in re.findall(
                         r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                         text, re.M)]

    def blocks(self):
        return {name: component for name, component in self.components.items() if not component.is_cell}


class Results:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed or not self.passed else 0)


def read_banned(path):
    try:
        names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    if not names:
        raise CheckError(f"{path}: empty list of banned masters")
    for name in names:
        if not KIT_CELL.match(name):
            raise CheckError(f"{path}: '{name}' is not a kit cell name")
    return set(names)


# Banned instances
def check_banned(args, results):
    banned = read_banned(args.banned)
    print(f"INFO {len(banned)} banned masters from {args.banned}")
    for level, path in zip(args.levels, args.defs):
        layout = Layout(path)
        found = Counter(component.master for component in layout.components.values()
                        if component.master in banned)
        for master, count in sorted(found.items(), key=lambda item: (-item[1], item[0]))[:args.show]:
            print(f"INFO {level} {master} {count}")
        results.check(not found, f"{level}: {sum(found.values())} banned instances of {len(found)} masters "
                                 f"in {len(layout.components)} components ({path})")


# Fixed macros and outline
def check_fixed(args, results):
    for level, frozen_path, eco_path in zip(args.levels, args.frozen, args.eco):
        frozen, eco = Layout(frozen_path), Layout(eco_path)
        results.check(frozen.die == eco.die and frozen.units == eco.units,
                      f"{level}: die area {eco.die} against {frozen.die} frozen")
        frozen_blocks, eco_blocks = frozen.blocks(), eco.blocks()
        if not frozen_blocks:
            results.check(False, f"{level}: no macro in the frozen layout {frozen_path}")
            continue
        differences = []
        for name, block in sorted(frozen_blocks.items()):
            other = eco_blocks.get(name)
            if other is None:
                differences.append(f"{name} ({block.master}) is missing")
            elif (other.master, other.location, other.status) != (block.master, block.location, block.status):
                differences.append(f"{name} is {other.master} {other.status} {other.location}, frozen "
                                   f"{block.master} {block.status} {block.location}")
        for name in sorted(set(eco_blocks) - set(frozen_blocks)):
            differences.append(f"{name} ({eco_blocks[name].master}) is new")
        for line in differences[:args.show]:
            print(f"INFO {level} {line}")
        masters = Counter(block.master for block in frozen_blocks.values())
        summary = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        results.check(not differences, f"{level}: {len(differences)} of {len(frozen_blocks)} macros differ "
                                       f"from the frozen placement ({summary})")


# Changed instances
def changes(frozen, eco):
    table = {"logic": Counter(), "physical": Counter()}
    resized = Counter()
    for name in frozen.components.keys() | eco.components.keys():
        before, after = frozen.components.get(name), eco.components.get(name)
        group = "physical" if (before or after).is_physical else "logic"
        if before is None:
            table[group]["added"] += 1
        elif after is None:
            table[group]["removed"] += 1
        elif before.master != after.master:
            table[group]["resized"] += 1
            resized[(before.master, after.master)] += 1
        elif before.location != after.location:
            table[group]["moved"] += 1
        else:
            table[group]["unchanged"] += 1
    return table, resized


def check_changes(args, results):
    kinds = ("added", "removed", "resized", "moved", "unchanged")
    rows = []
    for level, frozen_path, eco_path in zip(args.levels, args.frozen, args.eco):
        frozen, eco = Layout(frozen_path), Layout(eco_path)
        if frozen.design != eco.design or frozen.units != eco.units:
            results.check(False, f"{level}: the ECO layout is {eco.design} in units of 1/{eco.units} um, "
                                 f"the frozen one {frozen.design} in 1/{frozen.units}")
            continue
        table, resized = changes(frozen, eco)
        for group in ("logic", "physical"):
            rows.append([level, "cells" if group == "logic" else "fillers and decaps"]
                        + [f"{table[group][kind]:,}" for kind in kinds])
        for (before, after), count in sorted(resized.items(), key=lambda item: -item[1])[:args.show]:
            print(f"INFO {level} resized {before} to {after}: {count}")
        changed = sum(table["logic"][kind] for kind in kinds[:4])
        results.check(True, f"{level}: {changed:,} cells changed of {sum(table['logic'].values()):,}")

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Level", "     - Instances"] + [f"     - {kind.capitalize()}" for kind in kinds]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    text = "\n".join(lines) + "\n"
    print(text)
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text(text)
        print(f"INFO table written to {args.table}")


# Area of the banned cells and of their remap
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"{path}: cannot read ({error})")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes


def function_of(master):
    match = KIT_CELL.match(master)
    return DRIVE.sub("", match.group(1)), match.group(2)


def read_remap_table(path):
    """Rebuilds of the functions without an allowed drive, as {function: [cell, ...]} without flavour."""
    rebuilds = {}
    if not path or not Path(path).is_file():
        return rebuilds
    function = None
    for line in Path(path).read_text().splitlines():
        start = re.match(r"^\s+(\w+)\s*\{\s*$", line)
        cell = re.match(r"^\s+\{(\w+)\s+\{", line)
        if start:
            function = start.group(1)
            rebuilds[function] = []
        elif cell and function:
            rebuilds[function].append(cell.group(1))
        elif re.match(r"^\s+\}\s*$", line):
            function = None
    return {function: cells for function, cells in rebuilds.items() if cells}


def report_area(args, results):
    banned = read_banned(args.banned)
    sizes = read_lef_sizes(args.lef)
    xp_only = set()
    for line in Path(args.xp_only).read_text().splitlines():
        if line.split():
            xp_only.update(line.split()[1:])
    rebuilds = read_remap_table(args.remap_table)
    if rebuilds:
        print(f"INFO rebuilds of {len(rebuilds)} functions from {args.remap_table}")

    # Smallest allowed master of each function and flavour
    smallest = {}
    for master, area in sizes.items():
        if KIT_CELL.match(master) and master not in banned and not PHYSICAL.match(master):
            key = function_of(master)
            if key not in smallest or area < sizes[smallest[key]]:
                smallest[key] = master

    for level, path in zip(args.levels, args.defs):
        layout = Layout(path)
        scale = layout.units
        if not layout.rows:
            raise CheckError(f"{path}: no rows")
        row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(layout.rows, key=lambda r: r[1]),
                                                            sorted(layout.rows, key=lambda r: r[1])[1:])
                         if b[1] != a[1])
        left = min(x for x, _, _, _ in layout.rows)
        bottom = min(y for _, y, _, _ in layout.rows)
        right = max(x + count * step for x, _, count, step in layout.rows)
        top = max(y for _, y, _, _ in layout.rows) + row_height
        core = (right - left) * (top - bottom) / scale ** 2

        placed = macros = physical = 0.0
        banned_count = Counter()
        unknown = Counter()
        for component in layout.components.values():
            area = sizes.get(component.master)
            if area is None:
                unknown[component.master] += 1
                continue
            if not component.is_cell:
                macros += area
            elif component.is_physical:
                physical += area
            else:
                placed += area
                if component.master in banned:
                    banned_count[component.master] += 1
        if unknown:
            raise CheckError(f"{path}: masters without a LEF size: {', '.join(sorted(unknown))}")

        banned_area = sum(sizes[master] * count for master, count in banned_count.items())

        # A drive of the same function where the kit has one, else the rebuild from the remap table
        def replacement(master):
            function, flavour = function_of(master)
            if master not in xp_only:
                return [smallest[(function, flavour)]] if (function, flavour) in smallest else None
            if function in rebuilds:
                return [f"{cell}_ASAP7_75t_{flavour}" for cell in rebuilds[function]]
            return None

        added = rebuilt = 0.0
        no_drive = Counter()
        for master, count in banned_count.items():
            cells = replacement(master)
            if master in xp_only:
                no_drive[function_of(master)[0]] += count
            if cells is None:
                continue
            missing = [cell for cell in cells if cell not in sizes]
            if missing:
                raise CheckError(f"no LEF size for {', '.join(missing)}, the replacement of {master}")
            delta = (sum(sizes[cell] for cell in cells) - sizes[master]) * count
            if master in xp_only:
                rebuilt += delta
            else:
                added += delta
        free = core - placed - macros
        print(f"INFO {level} core {core:,.1f} um2 ({(right - left) / scale:.3f} x {(top - bottom) / scale:.3f}), "
              f"macros {macros:,.1f}, placed cells {placed:,.1f} (fillers and decaps {physical:,.1f} not counted), "
              f"free {free:,.1f} um2")
        print(f"INFO {level} banned {sum(banned_count.values()):,} instances of {len(banned_count)} masters, "
              f"{banned_area:,.1f} um2")
        unpriced = sum(count for master, count in banned_count.items() if master in xp_only
                       and function_of(master)[0] not in rebuilds)
        print(f"INFO {level} resize to the smallest allowed drive of the same function adds {added:,.1f} um2 "
              f"({100 * added / free if free else 0:.1f}% of the free area)")
        print(f"INFO {level} no allowed drive: {sum(no_drive.values()):,} instances ("
              + ", ".join(f"{function} {count}" for function, count in sorted(no_drive.items(), key=lambda i: -i[1]))
              + ")")
        if rebuilds:
            print(f"INFO {level} their rebuilds from the remap table add {rebuilt:,.1f} um2, "
                  f"{unpriced:,} instances without a rebuild")
        print(f"INFO {level} remap in all adds {added + rebuilt:,.1f} um2 "
              f"({100 * (added + rebuilt) / free if free else 0:.1f}% of the free area)")
        for master, count in sorted(banned_count.items(), key=lambda item: -item[1])[:args.show]:
            cells = replacement(master)
            print(f"INFO {level}   {master} {count} -> {' + '.join(cells) if cells else 'none'}")
        results.check(free > 0, f"{level}: free area {free:,.1f} um2 of a core of {core:,.1f} um2")


# Hand-made inputs for the checks' faults
def mutate(args, results):
    text = Path(args.input).read_text()
    start = re.search(r"^COMPONENTS \d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise CheckError(f"{args.input}: no COMPONENTS section")
    head, body, tail = text[:start.end()], text[start.end():end.start()], text[end.start():]
    if args.kind == "rename-banned":
        banned = read_banned(args.banned)
        pattern = re.compile(r"^(\s*-\s+\S+\s+)(\S+)", re.M)
        body = pattern.sub(lambda m: m.group(1) + (re.sub(r"xp\d+", "x1", m.group(2)) if m.group(2) in banned
                                                   else m.group(2)), body)
    elif args.kind == "set-master":
        body, count = re.subn(rf"^(\s*-\s+{re.escape(args.instance)}\s+)\S+", rf"\g<1>{args.master}", body,
                              count=1, flags=re.M)
        if count != 1:
            raise CheckError(f"{args.input}: no instance {args.instance}")
    elif args.kind == "move":
        pattern = re.compile(rf"^(\s*-\s+{re.escape(args.instance)}\s+\S+.*?\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                             re.M | re.S)
        body, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + args.dx}{m.group(3)}", body, count=1)
        if count != 1:
            raise CheckError(f"{args.input}: no instance {args.instance}")
    elif args.kind == "truncate":
        body, tail = body[:len(body) // 2], ""
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(head + body + tail)
    print(f"INFO {args.kind}: {args.input} written to {args.output}")
    results.check(True, f"{args.output} made")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--show", type=int, default=10, help="detail lines per level")
    commands = parser.add_subparsers(dest="command", required=True)

    banned = commands.add_parser("banned", help="no instance of a banned master")
    banned.add_argument("--banned", required=True)
    banned.add_argument("--level", dest="levels", action="append", required=True)
    banned.add_argument("--def", dest="defs", action="append", required=True)
    banned.set_defaults(run=check_banned)

    for name, function, help_text in (("fixed", check_fixed, "macros and outline as frozen"),
                                      ("changes", check_changes, "instances changed from the frozen layout")):
        command = commands.add_parser(name, help=help_text)
        command.add_argument("--level", dest="levels", action="append", required=True)
        command.add_argument("--frozen", action="append", required=True)
        command.add_argument("--eco", action="append", required=True)
        if name == "changes":
            command.add_argument("--table", help="the list-table, also written here")
        command.set_defaults(run=function)

    area = commands.add_parser("area", help="banned cells, their remap and the free area")
    area.add_argument("--banned", required=True)
    area.add_argument("--xp-only", required=True)
    area.add_argument("--lef", nargs="+", required=True)
    area.add_argument("--remap-table")
    area.add_argument("--level", dest="levels", action="append", required=True)
    area.add_argument("--def", dest="defs", action="append", required=True)
    area.set_defaults(run=report_area)

    fault = commands.add_parser("mutate", help="a hand-made copy of a DEF for a fault")
    fault.add_argument("kind", choices=("rename-banned", "set-master", "move", "truncate"))
    fault.add_argument("input")
    fault.add_argument("output")
    fault.add_argument("--banned")
    fault.add_argument("--instance")
    fault.add_argument("--master")
    fault.add_argument("--dx", type=int, default=0)
    fault.set_defaults(run=mutate)

    args = parser.parse_args()
    for first, second in (("levels", "defs"), ("levels", "frozen"), ("levels", "eco")):
        if hasattr(args, second) and len(getattr(args, first)) != len(getattr(args, second)):
            parser.error(f"give one --{second.rstrip('s')} for each --level")
    results = Results()
    try:
        args.run(args, results)
    except CheckError as error:
        results.check(False, str(error))
    results.finish()


if __name__ == "__main__":
    main()
