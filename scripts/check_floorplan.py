#!/usr/bin/env python3
"""Floorplan and scan checks of the placed bank or top against the specification's targets."""

import argparse
import fnmatch
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]

# Targets
# The specification counts the bank's utilization on the placed bank: standard cells with taps and the three
# macros over the core. Its 54% is held to within one point.
BANK_UTILIZATION = (53.0, 55.0)
BANK_ASPECT = 1.5
BANK_ASPECT_TOLERANCE = 0.02
CLOCK_PIN_OFFSET = 2.0
CHANNEL_WIDTH = 12.0
# The plan calls the top roughly square and estimates 400 x 330 um (aspect 1.21).
DIE_ASPECT_TOLERANCE = 0.25
CHAIN_LENGTH = 1000

# A pin counts as on an edge when its shape comes within this distance of it
EDGE_TOLERANCE = 0.1

BANK_EDGES = {
    "north": ["req_*", "late_valid*", "done_*", "stat_*", "idle", "rst_n", "scan_*", "clk"],
    "south": ["rsp_*", "wb_*"],
    "east": ["fill_*"],
    "west": [],
}
TOP_EDGES = {
    "north": ["req*"],
    "south": ["ret*"],
    "east": ["l2_*"],
    "west": ["axi_*", "clk", "clk_axi", "rst_n", "rst_axi_n", "scan_*"],
}

# Where a point (x, y) of a master of width w and height h lands in each DEF orientation
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name}  {figure}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, figure):
        print(f"INFO {name}  {figure}", flush=True)

    # A check that cannot run fails under its own name
    def run(self, name, check, *arguments):
        try:
            check(self, *arguments)
        except CheckError as error:
            self.item(name, False, f"cannot run: {error}")


# LEF

class Master:
    def __init__(self, name, body):
        self.name = name
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        if not size or not kind:
            raise CheckError(f"LEF macro {name} has no SIZE or CLASS")
        self.width, self.height = float(size.group(1)), float(size.group(2))
        self.kind = kind.group(1)
        self.directions = {}
        self.signal_boxes = []
        has_clock = False
        for pin, text in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", text)
            use = use.group(1) if use else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", text)
            self.directions[pin] = direction.group(1) if direction else "INPUT"
            has_clock = has_clock or use == "CLOCK"
            if self.kind == "BLOCK":
                for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text):
                    self.signal_boxes.append(tuple(float(value) for value in box))
        self.inputs = [pin for pin, direction in self.directions.items() if direction == "INPUT"]
        self.outputs = [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]
        self.is_buffer = self.kind == "CORE" and not has_clock and len(self.inputs) == len(self.outputs) == 1
        self.is_clock_gate = "CLK" in self.inputs and "GCLK" in self.outputs


def read_lef(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no LEF file {path}")
        text = Path(path).read_text()
        layers += re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)
        for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            masters[name] = Master(name, body)
    if not layers:
        raise CheckError("no routing layers in the LEF files, so the technology LEF is missing")
    return masters, layers, sites


# DEF

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PLACEMENT = r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*" + POINT + r"\s*(\w+)"


def statements(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


class Design:
    def __init__(self, path, masters, sites):
        if not Path(path).is_file():
            raise CheckError(f"no DEF file {path}")
        text = Path(path).read_text()
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s*" + POINT + r"\s*" + POINT + r"\s*;", text, re.M)
        if not design or not units or not die:
            raise CheckError("the DEF has no DESIGN, UNITS or rectangular DIEAREA")
        self.name = design.group(1)
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.masters = masters

        # Core, as the box around the rows
        rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                          r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        if not rows:
            raise CheckError("the DEF has no rows")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            if site not in sites:
                raise CheckError(f"no LEF site {site}")
            left, bottom = int(x) / self.dbu, int(y) / self.dbu
            boxes.append((left, bottom,
                          left + (int(count_x) - 1) * int(step_x) / self.dbu + sites[site][0],
                          bottom + (int(count_y) - 1) * int(step_y) / self.dbu + sites[site][1]))
        self.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))

        # Components
        self.components = {}
        self.unplaced = []
        for statement in statements(text, "COMPONENTS"):
            _, name, master = statement.split()[:3]
            if master not in masters:
                raise CheckError(f"no LEF macro {master} (instance {name})")
            place = re.search(PLACEMENT, statement)
            if place:
                x, y = int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu
                self.components[name] = (master, x, y, place.group(3))
            else:
                self.unplaced.append(name)

        # Ports, each with the box of its first shape
        self.ports = {}
        for statement in statements(text, "PINS"):
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                continue
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            shape = re.search(r"LAYER\s+\S+\s*" + POINT + r"\s*" + POINT, statement)
            place = re.search(PLACEMENT, statement)
            box = None
            if shape and place:
                values = [int(value) for value in shape.groups()]
                corners = [ORIENT[place.group(3)](x, y, 0, 0) for x, y in (values[:2], values[2:])]
                xs = [int(place.group(1)) + corner[0] for corner in corners]
                ys = [int(place.group(2)) + corner[1] for corner in corners]
                box = (min(xs) / self.dbu, min(ys) / self.dbu, max(xs) / self.dbu, max(ys) / self.dbu)
            self.ports[statement.split()[1]] = {
                "net": net.group(1) if net else None,
                "direction": direction.group(1) if direction else "INPUT",
                "layers": re.findall(r"\+\s*LAYER\s+(\S+)", statement),
                "box": box,
            }

        # Nets: the pins on each, its driver, and the layers of any wires
        self.pin_net = defaultdict(dict)
        self.driver = {}
        self.wire_layers = set()
        for statement in statements(text, "NETS"):
            name = statement.split()[1]
            split = re.search(r"\s\+\s", statement)
            connections = statement[:split.start()] if split else statement
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if inst == "PIN":
                    if self.ports.get(pin, {}).get("direction") == "INPUT":
                        self.driver[name] = ("port", pin)
                    continue
                self.pin_net[inst][pin] = name
                if inst in self.components and self.master(inst).directions.get(pin) == "OUTPUT":
                    self.driver[name] = (inst, pin)
            if split:
                wires = statement[split.start():]
                self.wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\w+)", wires))

    def master(self, inst):
        return self.masters[self.components[inst][0]]

    def box(self, inst):
        master_name, x, y, orient = self.components[inst]
        master = self.masters[master_name]
        if orient in ("N", "S", "FN", "FS"):
            return (x, y, x + master.width, y + master.height)
        return (x, y, x + master.height, y + master.width)

    def instances_of(self, master_name):
        return sorted((name for name, entry in self.components.items() if entry[0] == master_name), key=natural)

    # The port or cell pin that drives a net, looking back through buffers and inverters, and optionally
    # through clock gates
    def source(self, net, through_gates=False):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver
            master = self.master(driver[0])
            if master.is_buffer:
                net = self.pin_net[driver[0]].get(master.inputs[0])
            elif through_gates and master.is_clock_gate:
                net = self.pin_net[driver[0]].get("CLK")
            else:
                return driver
        return None


# Helpers

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def sample(names, count=4):
    names = list(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def nearest_edge(box, outline):
    distances = {
        "west": box[0] - outline[0],
        "east": outline[2] - box[2],
        "south": box[1] - outline[1],
        "north": outline[3] - box[3],
    }
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def flow_value(path, name):
    if not path.is_file():
        raise CheckError(f"no flow script {path}")
    match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)\s*$", path.read_text(), re.M)
    if not match:
        raise CheckError(f"{path} sets no {name}")
    return float(match.group(1))


# Checks of both levels

def check_placed(report, design):
    unplaced = f": {sample(design.unplaced)}" if design.unplaced else ""
    report.item("placed", not design.unplaced,
                f"{len(design.components)} instances placed, {len(design.unplaced)} unplaced{unplaced}")


def check_pins(report, design, edges):
    expected = {}
    for name in design.ports:
        for edge, patterns in edges.items():
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                expected[name] = edge
                break
    actual = {}
    for name, port in design.ports.items():
        if port["box"] is None:
            actual[name] = "unplaced"
        else:
            edge, distance = nearest_edge(port["box"], design.die)
            actual[name] = edge if distance <= EDGE_TOLERANCE else "inside"
    names = sorted(design.ports, key=natural)

    for edge, patterns in edges.items():
        wanted = [name for name in names if expected.get(name) == edge]
        astray = [f"{name} ({actual[name]})" for name in wanted if actual[name] != edge]
        strangers = [name for name in names if actual[name] == edge and expected.get(name) != edge]
        figure = f"{len(wanted) - len(astray)} of {len(wanted)} pins ({', '.join(patterns) or 'none'})"
        if astray:
            figure += f", elsewhere: {sample(astray)}"
        if strangers:
            figure += f", not expected here: {sample(strangers)}"
        report.item(f"pins-{edge}", not astray and not strangers, figure)

    unassigned = [name for name in names if name not in expected]
    listed = f": {sample(unassigned)}" if unassigned else ""
    report.item("pins-assigned", not unassigned,
                f"{len(names)} signal pins, {len(unassigned)} without an edge{listed}")


def check_layers(report, design, flow_dir, layers, limit):
    rank = {name: index for index, name in enumerate(layers)}
    settings = []
    tops = []
    for path in sorted(flow_dir.glob("*.tcl")):
        for line in re.findall(r"^\s*set_routing_layers\s+(.*)$", path.read_text(), re.M):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
                if high not in rank:
                    raise CheckError(f"{path.name} names a layer {high} that the technology LEF lacks")
                settings.append(f"{kind} {low}-{high} in {path.name}")
                tops.append(high)
    if not settings:
        raise CheckError(f"no set_routing_layers in {flow_dir}")
    highest = max(tops, key=rank.get)
    report.item("routing-settings", rank[highest] <= rank[limit],
                f"top layer {highest}, at most {limit} ({', '.join(settings)})")

    def in_order(names):
        return " ".join(sorted(names, key=lambda layer: rank.get(layer, len(layers))))
    pins = {layer for port in design.ports.values() for layer in port["layers"]}
    above = [layer for layer in design.wire_layers | pins if rank.get(layer, len(layers)) > rank[limit]]
    wires = f"wires on {in_order(design.wire_layers)}" if design.wire_layers else "no routed wires"
    report.item("routing-layers", not above,
                f"{wires}, pins on {in_order(pins)}, at most {limit}"
                + (f", above it: {in_order(above)}" if above else ""))


def trace_scan(design):
    """Follows every chain from scan_in[k] through SI pins, buffers, inverters and the scan ports of
    hardened blocks. A stage is (instance, None) for a flop and (instance, k) for chain k of a block. Reset
    flops are stages from D to QN, so that a chain wired through one is seen passing it."""
    flops = []
    reset_flops = set()
    for name, (master, *_) in design.components.items():
        if master.startswith("DFFASR"):
            reset_flops.add(name)
        elif re.match(r"(DFF|SDF)", master):
            flops.append(name)

    successors = defaultdict(list)
    output_of = {}

    def add_stage(stage, input_pin, output_pin):
        output_of[stage] = (stage[0], output_pin)
        successors[design.source(design.pin_net[stage[0]].get(input_pin))].append(stage)

    for name in flops:
        if "SI" in design.master(name).directions:
            add_stage((name, None), "SI", design.master(name).outputs[0])
    for name in reset_flops:
        add_stage((name, None), "D", design.master(name).outputs[0])
    for name in design.components:
        if design.master(name).kind == "BLOCK":
            for pin in design.master(name).inputs:
                index = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if index:
                    add_stage((name, int(index.group(1))), pin, f"scan_out[{index.group(1)}]")

    chains = {}
    problems = {}
    for port in design.ports:
        index = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not index:
            continue
        chain = int(index.group(1))
        end_port = design.ports.get(f"scan_out[{chain}]")
        end = design.source(end_port["net"]) if end_port else None
        current = ("port", port)
        stages = []
        while True:
            following = successors.get(current, [])
            if current == end and not following:
                break
            if len(following) != 1:
                problems[chain] = (f"forks after {len(stages)} stages" if following
                                   else f"breaks after {len(stages)} stages at {current[0]}")
                break
            if following[0] in stages:
                problems[chain] = f"meets {following[0][0]} a second time"
                break
            stages.append(following[0])
            current = output_of[following[0]]
        chains[chain] = stages
    return chains, problems, flops, reset_flops


def clock_port(design, inst, pin):
    source = design.source(design.pin_net[inst].get(pin), through_gates=True)
    return source[1] if source and source[0] == "port" else "unknown"


def check_scan(report, design, blocks_of_chain=None):
    chains, problems, flops, reset_flops = trace_scan(design)
    outputs = [name for name in design.ports if re.fullmatch(r"scan_out\[\d+\]", name)]
    broken = [f"chain {chain} {reason}" for chain, reason in sorted(problems.items())]
    report.item("scan-chains", bool(chains) and not problems and len(outputs) == len(chains),
                f"{len(chains) - len(problems)} of {len(chains)} chains traced from scan_in[k] to scan_out[k], "
                f"{len(chains)} scan_in and {len(outputs)} scan_out ports"
                + (f", {sample(broken, 3)}" if broken else ""))

    counts = Counter(inst for stages in chains.values() for inst, index in stages if index is None)
    missing = sorted((name for name in flops if counts[name] == 0), key=natural)
    repeated = [name for name in flops if counts[name] > 1]
    report.item("scan-coverage", not missing and not repeated,
                f"{len(flops) - len(missing)} of {len(flops)} flops on a chain, "
                f"{len(reset_flops)} reset flops left off"
                + (f", off every chain: {sample(missing)}" if missing else "")
                + (f", on two chains: {sample(repeated)}" if repeated else ""))

    crossing = sorted({inst for stages in chains.values() for inst, _ in stages if inst in reset_flops})
    report.item("scan-reset-flops", not crossing,
                f"{len(crossing)} of {len(reset_flops)} reset flops on a chain"
                + (f": {sample(crossing)}" if crossing else ""))

    # A flop's domain is the clock port behind its CLK pin, and a block's the one behind its clk pin
    clocks = {chain: {clock_port(design, inst, "CLK" if index is None else "clk") for inst, index in stages}
              for chain, stages in chains.items()}
    mixed = [f"chain {chain} ({' '.join(sorted(ports))})" for chain, ports in sorted(clocks.items())
             if len(ports) > 1 or "unknown" in ports]
    per_clock = Counter(next(iter(ports)) for ports in clocks.values() if len(ports) == 1)
    report.item("scan-domains", not mixed,
                "chains per clock: " + ", ".join(f"{port} {count}" for port, count in sorted(per_clock.items()))
                + (f", mixed or unknown: {sample(mixed, 3)}" if mixed else ""))

    own = {chain: len(stages) for chain, stages in sorted(chains.items()) if all(i is None for _, i in stages)}
    longest = max(own.values(), default=0)
    report.item("scan-length", longest <= CHAIN_LENGTH,
                f"longest {longest} flops, at most {CHAIN_LENGTH} (chains "
                + ", ".join(f"{chain}: {length}" for chain, length in own.items()) + ")")

    if blocks_of_chain:
        wrong = [f"chain {chain}" for chain, stages in sorted(chains.items())
                 if [stage for stage in stages if stage[1] is not None] != blocks_of_chain(chain)]
        report.item("scan-blocks", not wrong,
                    f"{len(chains) - len(own)} chains through the banks, bit 6b+k through chain k of bank b"
                    + (f", wrong: {sample(wrong)}" if wrong else ""))


# Bank

def check_bank(report, design, flow_dir, layers):
    floorplan = flow_dir / "floorplan.tcl"
    core = design.core
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    macros = [name for name in design.components if design.master(name).kind == "BLOCK"]
    data = design.instances_of("fakeram7_64x256")
    dirty = design.instances_of("fakeregfile_64x64")

    report.run("placed", check_placed, design)

    cells = sum(area(design.box(name)) for name in design.components if name not in macros)
    memories = sum(area(design.box(name)) for name in macros)
    percent = 100 * (cells + memories) / (core_width * core_height)
    low, high = BANK_UTILIZATION
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% (cells and taps {cells:.0f} um2, macros {memories:.0f} um2, "
                f"core {core_width * core_height:.0f} um2), band {low:.0f} to {high:.0f}%")

    ratio = core_height / core_width
    report.item("core-aspect", abs(ratio / BANK_ASPECT - 1) <= BANK_ASPECT_TOLERANCE,
                f"core {core_width:.3f} x {core_height:.3f} um, 1:{ratio:.3f} against 1:{BANK_ASPECT} "
                f"within {100 * BANK_ASPECT_TOLERANCE:.0f}%")

    report.item("macro-count", len(data) == 2 and len(dirty) == 1 and len(macros) == 3,
                f"{len(data)} fakeram7_64x256, {len(dirty)} fakeregfile_64x64, {len(macros)} macros in all")

    # The pins face the logic when the side that holds them in the master lands on the east
    def orientation(report):
        facing = []
        for name in macros:
            master = design.master(name)
            if not master.signal_boxes:
                raise CheckError(f"LEF macro {master.name} has no signal pin shapes")
            x = sum(box[0] + box[2] for box in master.signal_boxes) / 2 / len(master.signal_boxes)
            y = sum(box[1] + box[3] for box in master.signal_boxes) / 2 / len(master.signal_boxes)
            orient = design.components[name][3]
            x, y = ORIENT[orient](x, y, master.width, master.height)
            box = design.box(name)
            edge, _ = nearest_edge((box[0] + x, box[1] + y, box[0] + x, box[1] + y), box)
            facing.append((name, orient, edge))
        report.item("macro-orientation",
                    bool(facing) and all(orient.startswith("F") and edge == "east" for _, orient, edge in facing),
                    "; ".join(f"{name} {orient}, pins face {edge}" for name, orient, edge in facing) or "none")
    report.run("macro-orientation", orientation)

    # Data macros stacked on the west edge, the dirty macro below them at the south edge
    def placement(report):
        halo = flow_value(floorplan, "halo")
        if len(data) != 2 or len(dirty) != 1:
            raise CheckError("the macros are not two data macros and one dirty macro")
        lower, upper = sorted(map(design.box, data), key=lambda box: box[1])
        below = design.box(dirty[0])
        west = [box[0] - core[0] for box in (lower, upper, below)]
        stacked = upper[1] >= lower[3] and min(lower[2], upper[2]) > max(lower[0], upper[0])
        south = below[1] - core[1]
        report.item("macro-placement", max(west) <= halo and stacked and below[3] <= lower[1] and south <= halo,
                    f"data macros {west[0]:.3f} and {west[1]:.3f} um from the west edge and "
                    f"{'stacked' if stacked else 'not stacked'}, dirty macro {south:.3f} um from the south edge "
                    f"and {lower[1] - below[3]:.3f} um below them, at most {halo} um from an edge")
    report.run("macro-placement", placement)

    def keep_out(report):
        halo = flow_value(floorplan, "halo")
        grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in map(design.box, macros)]
        inside = [cell for cell in design.components
                  if cell not in macros and any(overlap(design.box(cell), box) for box in grown)]
        report.item("keep-out", not inside,
                    f"{len(inside)} cells within the {halo} um macro halo of {flow_dir.name}/{floorplan.name}"
                    + (f": {sample(inside)}" if inside else ""))
    report.run("keep-out", keep_out)

    report.run("pins", check_pins, design, BANK_EDGES)

    def clock_pin(report):
        port = design.ports.get("clk")
        if not port or not port["box"]:
            raise CheckError("no placed clk pin")
        offset = abs((port["box"][0] + port["box"][2]) / 2 - (design.die[0] + design.die[2]) / 2)
        report.item("clock-pin", offset <= CLOCK_PIN_OFFSET,
                    f"clk {offset:.3f} um from the middle of the north edge, at most {CLOCK_PIN_OFFSET}")
    report.run("clock-pin", clock_pin)

    report.run("routing-settings", check_layers, design, flow_dir, layers, "M5")
    report.run("scan-chains", check_scan, design)


# Top

def check_top(report, design, flow_dir, layers):
    report.run("placed", check_placed, design)

    banks = design.instances_of("scache_bank")
    names = [f"u_bank{index}" for index in range(8)]
    report.item("banks", banks == names, f"{len(banks)} instances of scache_bank: {' '.join(banks) or 'none'}")

    def array(report):
        if banks != names:
            raise CheckError("the banks are not u_bank0 to u_bank7")
        boxes = {name: design.box(name) for name in banks}
        upper, lower = banks[:4], banks[4:]
        level = len({boxes[name][1] for name in upper}) == 1 and len({boxes[name][1] for name in lower}) == 1
        above = boxes[upper[0]][1] > boxes[lower[0]][3]
        ordered = all(boxes[row[i]][0] < boxes[row[i + 1]][0] for row in (upper, lower) for i in range(3))
        aligned = all(abs(boxes[upper[i]][0] - boxes[lower[i]][0]) < 1e-6 for i in range(4))
        report.item("bank-rows", level and above and ordered and aligned,
                    f"u_bank0-3 {'above' if above else 'not above'} u_bank4-7, "
                    f"rows {'level' if level else 'not level'}, "
                    f"west to east {'in order' if ordered else 'out of order'}, "
                    f"columns {'aligned' if aligned else 'not aligned'}")

        orients = sorted({design.components[name][3] for name in banks})
        report.item("bank-orientation", len(orients) == 1, f"orientation {' '.join(orients)}")

        gaps = [(f"{row[i]}-{row[i + 1]}", boxes[row[i + 1]][0] - boxes[row[i]][2])
                for row in (upper, lower) for i in range(3)]
        gaps += [(f"{upper[i]}-{lower[i]}", boxes[upper[i]][1] - boxes[lower[i]][3]) for i in range(4)]
        widest = max(gaps, key=lambda gap: gap[1])
        narrowest = min(gaps, key=lambda gap: gap[1])
        report.item("channels", widest[1] <= CHANNEL_WIDTH and narrowest[1] > 0,
                    f"widest {widest[1]:.3f} um ({widest[0]}), narrowest {narrowest[1]:.3f} um "
                    f"({narrowest[0]}), at most {CHANNEL_WIDTH:.0f} um")

        # Strips above and below the array, and the channels and sides between them
        core = design.core
        array_top = max(box[3] for box in boxes.values())
        array_bottom = min(box[1] for box in boxes.values())
        used = defaultdict(float)
        for name in design.components:
            if name not in boxes:
                box = design.box(name)
                middle = (box[1] + box[3]) / 2
                region = "north" if middle >= array_top else "south" if middle <= array_bottom else "middle"
                used[region] += area(box)
        width = core[2] - core[0]
        north, south = core[3] - array_top, array_bottom - core[1]
        middle = width * (array_top - array_bottom) - sum(map(area, boxes.values()))
        report.info("strip-utilization",
                    f"north strip ({north:.1f} um) {100 * used['north'] / (width * north):.1f}%, "
                    f"south strip ({south:.1f} um) {100 * used['south'] / (width * south):.1f}%, "
                    f"channels and sides {100 * used['middle'] / middle:.1f}%")
    report.run("bank-rows", array)

    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect = max(die_width, die_height) / min(die_width, die_height)
    report.item("die-aspect", aspect - 1 <= DIE_ASPECT_TOLERANCE,
                f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f}, "
                f"at most {1 + DIE_ASPECT_TOLERANCE:.2f}")

    report.run("pins", check_pins, design, TOP_EDGES)
    report.run("routing-settings", check_layers, design, flow_dir, layers, "M7")

    # Top bits 6b+k are chain k of bank b, the rest are the top's own chains
    bank = design.masters.get("scache_bank")
    per_bank = len([pin for pin in bank.inputs if pin.startswith("scan_in[")]) if bank else 0

    def blocks_of_chain(chain):
        return [(names[chain // per_bank], chain % per_bank)] if chain < per_bank * len(names) else []
    report.run("scan-chains", check_scan, design, blocks_of_chain)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeated, technology among them")
    parser.add_argument("--flow", type=Path, help="the level's flow scripts, flow/bank or flow/top by default")
    args = parser.parse_args()
    flow_dir = (args.flow or REPOSITORY / "flow" / args.level).resolve()

    report = Report()
    try:
        masters, layers, sites = read_lef(args.lef)
        design = Design(args.def_file, masters, sites)
        expected = {"bank": "scache_bank", "top": "scache"}[args.level]
        if design.name != expected:
            raise CheckError(f"the DEF holds {design.name}, not {expected}")
        if args.level == "bank":
            check_bank(report, design, flow_dir, layers)
        else:
            check_top(report, design, flow_dir, layers)
    except CheckError as error:
        report.item("inputs", False, f"cannot run: {error}")
    except Exception as error:
        traceback.print_exc()
        report.item("inputs", False, f"cannot run: {type(error).__name__} {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
