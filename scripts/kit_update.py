#!/usr/bin/env python3
"""Kit update from the installed ASAP7 kit: banned fractional drives and wire capacitance raised on M1 to M7."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CAP_SCALE = 1.08
LAST_SCALED_LAYER = 7
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
CORNERS = ("SS", "TT", "FF")

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
FRACTIONAL = re.compile(r"xp\d+")
FILLER = re.compile(r"^FILLER")
DRIVE = re.compile(r"x(p?\d+(p\d+)?)[A-Za-z]*$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)", re.M)
NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"


class KitError(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise KitError(f"{path}: cannot read ({error})")


def write_file(path, text):
    """Rewrites a file only when its text changes, so that a run reading it never sees half a file."""
    if path.is_file() and path.read_text() == text:
        return
    temporary = path.with_name(path.name + ".new")
    temporary.write_text(text)
    temporary.replace(path)


def base_name(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


def function_of(master):
    """NAND2xp33_ASAP7_75t_L gives NAND2, BUFx12f_ASAP7_75t_L gives BUF."""
    return DRIVE.sub("", base_name(master))


def is_banned(master):
    base = base_name(master)
    return base is not None and FRACTIONAL.search(base) is not None and not FILLER.match(base)


# Liberty
def liberty_files(lib_dir):
    files = {}
    for vt in FLAVOURS:
        for family in FAMILIES:
            for corner in CORNERS:
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
                found = [path for path in found if path.name.endswith((".lib", ".lib.gz"))]
                if not found:
                    raise KitError(f"{lib_dir}: no Liberty for {family} {vt} {corner}")
                for path in found:
                    files.setdefault(path.resolve(), path)
    return list(files.values())


def liberty_output_functions(text):
    """Output pin functions of each cell, as {cell: {pin: function}}."""
    functions = {}
    cell = pin = None
    direction = None
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("cell ") or stripped.startswith("cell("):
            match = LIBERTY_CELL.match(line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                pin = None
            continue
        if cell is None:
            continue
        if stripped.startswith("pin ") or stripped.startswith("pin("):
            pin = stripped.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
            direction = None
        elif stripped.startswith("direction") and pin:
            direction = stripped.split(":", 1)[1].strip(" ;")
        elif stripped.startswith("function") and pin and direction == "output":
            value = stripped.split(":", 1)[1].strip(" ;").strip('"')
            functions[cell][pin] = " ".join(value.split())
    return functions


def read_liberty(paths):
    names = set()
    functions = {}
    for path in paths:
        text = read_text(path)
        if not re.search(r"^\s*library\s*\(", text, re.M):
            raise KitError(f"{path}: no library group")
        cells = LIBERTY_CELL.findall(text)
        if not cells:
            raise KitError(f"{path}: a Liberty without cells")
        for cell in cells:
            if base_name(cell) is None:
                raise KitError(f"{path}: cell {cell} is not named as an ASAP7 cell")
        names.update(cells)
        if "_SS_" in path.name:
            for cell, pins in liberty_output_functions(text).items():
                functions.setdefault(cell, pins)
    return names, functions


# LEF
def lef_files(lef_dir):
    files = []
    for flavour in FLAVOURS.values():
        found = sorted(lef_dir.glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        if not found:
            raise KitError(f"{lef_dir}: no cell LEF for flavour {flavour}")
        files.extend(found)
    return files


def read_lef(paths):
    names = set()
    for path in paths:
        macros = LEF_MACRO.findall(read_text(path))
        if not macros:
            raise KitError(f"{path}: a LEF without macros")
        names.update(macros)
    return names


def banned_masters(liberty_names, lef_names, functions):
    kit_names = {name for name in liberty_names | lef_names if base_name(name)}
    banned = sorted(name for name in kit_names if is_banned(name))
    if not banned:
        raise KitError("no fractional-drive cell found in the kit")

    # Functions with no allowed drive: the allowed members of a function must give the same output functions
    members = defaultdict(list)
    for name in kit_names:
        if not FILLER.match(base_name(name)):
            members[(function_of(name), KIT_CELL.match(name).group(2))].append(name)
    xp_only = defaultdict(list)
    for name in banned:
        flavour = KIT_CELL.match(name).group(2)
        allowed = [other for other in members[(function_of(name), flavour)] if not is_banned(other)]
        if name in functions:
            allowed = [other for other in allowed if functions.get(other) == functions[name]]
        if not allowed:
            xp_only[function_of(name)].append(name)
    return banned, xp_only


# Extraction rules
def scale_rules(source, target):
    """Copy the OpenRCX rules, raising coupling and fringe capacitance of every table of M1 to M7."""
    lines = read_text(source).splitlines()
    layer_count = None
    tables = scaled = 0
    out = []
    metal = kind = None
    index = 0
    while index < len(lines):
        line = lines[index]
        fields = line.split()
        where = f"{source}:{index + 1}"
        if fields[:1] == ["LayerCount"]:
            layer_count = int(fields[1])
        elif fields[:1] == ["Metal"]:
            if len(fields) < 3 or not fields[1].isdigit():
                raise KitError(f"{where}: unreadable table header '{line}'")
            metal, kind = int(fields[1]), fields[2]
            if layer_count is None or not 1 <= metal <= layer_count:
                raise KitError(f"{where}: layer {metal} outside LayerCount {layer_count}")
        elif fields[:1] == ["DIST"]:
            match = re.match(r"DIST count (\d+) width (\S+)$", line.strip())
            if not match or metal is None:
                raise KitError(f"{where}: unreadable DIST header '{line}'")
            count = int(match.group(1))
            out.append(line)
            rows = lines[index + 1:index + 1 + count]
            closing = lines[index + 1 + count] if index + 1 + count < len(lines) else ""
            if closing.strip() != "END DIST":
                raise KitError(f"{where}: DIST count {count} is not followed by END DIST after {count} rows")
            # A RESOVER row holds two spacings, a third column that is zero or repeats the first spacing in the
            # closing row, and the resistance. None of it is capacitance.
            raise_cap = metal <= LAST_SCALED_LAYER and kind != "RESOVER"
            for offset, row in enumerate(rows):
                values = row.split()
                if len(values) != 4 or not all(re.fullmatch(NUMBER, value) for value in values):
                    raise KitError(f"{source}:{index + 2 + offset}: table row '{row}' is not four numbers")
                if kind == "RESOVER" and float(values[2]) not in (0.0, float(values[0])):
                    raise KitError(f"{source}:{index + 2 + offset}: RESOVER row of unknown form '{row}'")
                if raise_cap:
                    values[1] = f"{float(values[1]) * CAP_SCALE:.8g}"
                    values[2] = f"{float(values[2]) * CAP_SCALE:.8g}"
                    row = " ".join(values)
                out.append(row)
            out.append(closing)
            tables += 1
            scaled += raise_cap
            index += count + 2
            continue
        elif fields and not re.match(r"(Extraction|DIAGMODEL|DensityRate|DensityModel|END DensityModel|WIDTH Table)",
                                     line.strip()):
            raise KitError(f"{where}: unexpected line '{line}'")
        out.append(line)
        index += 1
    if layer_count is None or tables == 0:
        raise KitError(f"{source}: no LayerCount or no tables")
    write_file(target, "\n".join(out) + "\n")
    return tables, scaled


# Layer RC of the layout tool
def layer_of(fields):
    return fields[fields.index("-layer") + 1] if "-layer" in fields else None


def scale_rc_line(line, where):
    fields = line.split()
    if fields[0] not in ("set_layer_rc", "set_wire_rc"):
        raise KitError(f"{where}: unexpected command '{line}'")
    for option in ("-resistance", "-capacitance"):
        if option in fields and not re.fullmatch(NUMBER, fields[fields.index(option) + 1]):
            raise KitError(f"{where}: {option} without a number in '{line}'")
    if "-capacitance" not in fields:
        return line.strip(), False
    layer = layer_of(fields)
    metal = re.fullmatch(r"M(\d+)", layer) if layer else None
    # set_wire_rc gives the mean over the signal or clock layers, which lie on M2 to M7
    raise_cap = (fields[0] == "set_wire_rc") or (metal is not None and int(metal.group(1)) <= LAST_SCALED_LAYER)
    if raise_cap:
        position = fields.index("-capacitance") + 1
        fields[position] = f"{float(fields[position]) * CAP_SCALE:.6E}"
    return " ".join(fields), raise_cap


def scale_layer_rc(set_rc, flow_dir, target):
    out = [f"# Generated by scripts/kit_update.py from the kit's setRC.tcl and the project's overrides,"
           f" capacitance of M1 to M7 raised {100 * (CAP_SCALE - 1):.0f}%"]
    scaled = 0
    count = 0
    for number, line in enumerate(read_text(set_rc).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        text, raised = scale_rc_line(line, f"{set_rc}:{number}")
        out.append(text)
        scaled += raised
        count += 1
    if count == 0:
        raise KitError(f"{set_rc}: no set_layer_rc or set_wire_rc line")

    # Overrides with values in the project's flow scripts (set_wire_rc -layers takes the layers' own values)
    overrides = []
    for script in sorted(flow_dir.rglob("*.tcl")):
        for number, line in enumerate(script.read_text().splitlines(), 1):
            if re.match(r"\s*set_(layer|wire)_rc\b", line) and re.search(r"-(resistance|capacitance)\s", line):
                text, raised = scale_rc_line(line, f"{script}:{number}")
                overrides.append((script, text))
                scaled += raised
    if overrides:
        out.append("")
        out.append("# Project overrides")
        for script, text in overrides:
            out.append(f"{text} ;# {script.as_posix()}")
    write_file(target, "\n".join(out) + "\n")
    return count + len(overrides), scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                       "platforms/asap7")
    parser.add_argument("--platform", default=default_platform, help="the installed ASAP7 platform")
    parser.add_argument("--flow", default="flow", help="the project's layout scripts, for RC overrides")
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--liberty", nargs="*", help="Liberty files in place of the kit's")
    parser.add_argument("--lef", nargs="*", help="cell LEF files in place of the kit's")
    parser.add_argument("--rules", help="extraction rules in place of the kit's")
    parser.add_argument("--layer-rc", help="layer RC script in place of the kit's setRC.tcl")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        lib_paths = [Path(path) for path in args.liberty] if args.liberty else liberty_files(platform / "lib/NLDM")
        lef_paths = [Path(path) for path in args.lef] if args.lef else lef_files(platform / "lef")
        rules = Path(args.rules) if args.rules else platform / "rcx_patterns.rules"
        set_rc = Path(args.layer_rc) if args.layer_rc else platform / "setRC.tcl"
        for path in lib_paths + lef_paths + [rules, set_rc]:
            if not path.is_file():
                raise KitError(f"{path}: missing")

        # Banned masters
        liberty_names, functions = read_liberty(lib_paths)
        lef_names = read_lef(lef_paths)
        banned, xp_only = banned_masters(liberty_names, lef_names, functions)
        write_file(out / "banned_masters.txt", "".join(f"{name}\n" for name in banned))
        write_file(out / "xp_only_functions.txt",
                   "".join(f"{function} {' '.join(sorted(xp_only[function]))}\n" for function in sorted(xp_only)))
        print(f"INFO read {len(lib_paths)} Liberty files ({len(liberty_names)} cells) and {len(lef_paths)} LEF "
              f"files ({len(lef_names)} macros)")
        for name in sorted((liberty_names ^ lef_names)):
            if base_name(name) and is_banned(name):
                print(f"INFO {name} is banned but only in the {'Liberty' if name in liberty_names else 'LEF'}")
        per_flavour = defaultdict(int)
        for name in banned:
            per_flavour[KIT_CELL.match(name).group(2)] += 1
        print(f"INFO banned masters: {len(banned)} "
              f"({', '.join(f'{flavour} {count}' for flavour, count in sorted(per_flavour.items()))})")
        print(f"INFO functions with fractional drives only: {len(xp_only)}")
        for function in sorted(xp_only):
            print(f"INFO   {function}: {len(xp_only[function])} masters "
                  f"({', '.join(sorted({base_name(name) for name in xp_only[function]}))})")

        # Wire capacitance
        tables, scaled = scale_rules(rules, out / "rcx_patterns_cap8.rules")
        print(f"INFO extraction rules: {scaled} of {tables} tables raised {100 * (CAP_SCALE - 1):.0f}% "
              f"(M1 to M{LAST_SCALED_LAYER}, coupling and fringe)")
        lines, scaled = scale_layer_rc(set_rc, Path(args.flow), out / "layer_rc_cap8.tcl")
        print(f"INFO layer RC: {scaled} of {lines} lines raised")
    except KitError as error:
        print(f"FAIL kit update: {error}")
        sys.exit(1)
    print("PASS kit update written to " + out.as_posix())


if __name__ == "__main__":
    main()
