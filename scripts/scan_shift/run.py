#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a routed netlist and checks where it comes out."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

BENCH = Path(__file__).resolve().parent / "shift_tb.sv"
VT_SUFFIXES = ("L", "SL", "R")
EXTRA_CYCLES = 128


def kit_models(cells_dir, out):
    """Run-time copies of the kit's cell models for each Vt suffix, with empty fillers and taps."""
    sources = sorted(Path(cells_dir).glob("asap7sc7p5t_*.v"))
    empty = Path(cells_dir) / "empty.v"
    if not sources or not empty.exists():
        raise FileNotFoundError(f"no cell models in {cells_dir}")
    text = "\n".join(path.read_text() for path in sources + [empty])
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    for suffix in VT_SUFFIXES:
        copy = out / f"kit_cells_{suffix}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        copies.append(copy)
    return sources, copies


def label(port, through):
    """chain 8 (u_bank1 chain 0), for a chain that passes through a lower level"""
    index = re.search(r"\[(\d+)\]", port).group(1)
    lower = [re.sub(r"/scan_in\[(\d+)\]$", r" chain \1", step) for step in through]
    return f"chain {index} ({', '.join(lower)})" if lower else f"chain {index}"


def shifted_length(inputs, outputs, longest):
    """Shifts after which scan_out repeats scan_in, with the polarity, or None."""
    cycles = len(inputs)
    for delay in range(1, min(longest, cycles - EXTRA_CYCLES // 2) + 1):
        window = range(delay - 1, cycles)
        for invert in (0, 1):
            if all(outputs[row] in "01" and int(outputs[row]) == int(inputs[row - delay + 1]) ^ invert
                   for row in window):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name on the result lines")
    parser.add_argument("--top", required=True, help="module under test: scache_bank or scache")
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist, lower levels first")
    parser.add_argument("--memory", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="simulator command line, as the tools give it")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()

    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {args.level} {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    def finish():
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed or not passed else 0)

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        sources, models = kit_models(args.cells, args.out / "cells")
        modules = netlist.read_netlist(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        tracer = netlist.ChainTracer(modules, netlist.read_cell_pins(sources))
        ports = modules[args.top].port_bits("scan_in")
    except (OSError, netlist.NetlistError) as error:
        result(False, f"netlist: {error}")
        finish()

    # Chains as the netlist stitches them. A chain that cannot be traced is still simulated, so that its
    # line says what came out.
    chains = {}
    for port in sorted(ports, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        try:
            end, flops, inverted, through = tracer.trace(args.top, port)
        except netlist.NetlistError as error:
            chains[port] = (None, None, [], str(error))
            continue
        if end != port.replace("scan_in", "scan_out"):
            chains[port] = (None, None, through, f"{port} reaches {end}")
            continue
        chains[port] = (flops, inverted, through, None)
    traced = [flops for flops, _, _, error in chains.values() if error is None]
    longest = max(traced, default=0)
    print(f"INFO {args.level} netlist: {len(ports)} chains, {sum(traced)} scan flops on the {len(traced)} that "
          f"reach their scan_out, the longest {longest}")
    if not traced:
        for port, (_, _, through, error) in chains.items():
            result(False, f"{label(port, through)}: {error}")
        finish()

    # Simulation
    cycles = longest + EXTRA_CYCLES
    trace = args.out / "shift_trace.txt"
    trace.unlink(missing_ok=True)
    defines = [f"+define+SHIFT_CHAINS={len(ports)}"] + (["+define+SHIFT_TOP"] if args.top != "scache_bank" else [])
    files = [str(path) for path in models + [Path(name) for name in args.memory + args.netlist] + [BENCH]]
    # Cell delays and timing checks are off, since the shift is checked for order and not for speed.
    (args.out / "files.f").write_text("\n".join(defines + files) + "\n")
    command = shlex.split(args.simulator) + [str(args.out / "files.f"), "shift_tb", "gates",
                                             f"+cycles={cycles}", f"+trace={trace}"]
    start = time.time()
    log = args.out / "simulation.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        result(False, f"simulation: no end after {args.timeout} s, see {log}")
        finish()
    seconds = time.time() - start
    if status != 0:
        result(False, f"simulation: exit status {status}, see {log}")
        finish()
    width = len(ports)
    rows = [line.split() for line in trace.read_text().splitlines()] if trace.exists() else []
    rows = [row for row in rows if len(row) == 2 and len(row[0]) == width and len(row[1]) == width]
    if len(rows) != cycles:
        result(False, f"simulation: {len(rows)} of {cycles} cycles readable in {trace}")
        finish()
    print(f"INFO {args.level} simulated {cycles} shift cycles of {', '.join(args.netlist)} in {seconds:.0f} s")

    # Each chain must give back its inputs after exactly its own length
    for port, (flops, inverted, through, error) in chains.items():
        bit = width - 1 - int(re.search(r"\[(\d+)\]", port).group(1))
        inputs = [row[0][bit] for row in rows]
        outputs = [row[1][bit] for row in rows]
        found = shifted_length(inputs, outputs, longest + EXTRA_CYCLES // 2)
        if found is None:
            seen = "the pattern never came out"
        else:
            seen = f"the pattern came out after {found[0]} shifts ({'inverted' if found[1] else 'true'})"
        if error is not None:
            result(False, f"{label(port, through)}: {error}; {seen}")
        elif found != (flops, inverted):
            result(False, f"{label(port, through)}: {flops} flops in the netlist "
                          f"({'inverted' if inverted else 'true'}), {seen}")
        else:
            result(True, f"{label(port, through)}: {flops} flops, {seen}")
    finish()


if __name__ == "__main__":
    main()
