#!/usr/bin/env python3
"""Writes a copy of a routed netlist, SPEF or DEF with one fault, for the own sign-off checks to catch."""

import argparse
import re
import sys
from pathlib import Path


# Every capacitance of one net multiplied, which slows the paths through it
def spef_capacitance(text, net, factor):
    named = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    if not named:
        return text, 0
    key = named.group(1)
    start = re.search(rf"^\*D_NET \*{key} (\S+)$", text, re.M)
    if not start:
        return text, 0
    end = text.index("*END", start.end())
    block = text[start.start():end]
    head, caps = block.split("*CAP", 1)
    caps, rest = caps.split("*RES", 1) if "*RES" in caps else (caps, None)

    def scale(match):
        return f"{match.group(1)}{float(match.group(2)) * factor:.6g}"

    head = re.sub(r"^(\*D_NET \*\d+ )(\S+)", scale, head, flags=re.M)
    caps, count = re.subn(r"^(\d+ .* )(\S+)$", scale, caps, flags=re.M)
    block = head + "*CAP" + caps + ("*RES" + rest if rest is not None else "")
    return text[:start.start()] + block + text[end:], count


# The SI pin of the Nth scan flop in the file tied low, which cuts its chain there
def tie_scan_input(text, position):
    pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
    if len(pins) < position:
        return text, 0
    pin = pins[position - 1]
    return text[:pin.start()] + ".SI(1'b0)" + text[pin.end():], 1


# The first leaf buffer of the clock tree turned into the weakest delay cell, which makes its registers late
def slow_clock_leaf(text):
    return re.subn(r"^(\s*)BUF\w+(_ASAP7_75t_\w+)(\s+clkbuf_leaf_)", r"\1HB1xp67\2\3", text, count=1, flags=re.M)


# LVT logic cells renamed to their SLVT twins, in the order of the DEF, until the share reaches the target
def slvt_share(text, target):
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M).end()
    end = re.search(r"^END COMPONENTS", text, re.M).start()
    component = re.compile(r"^(\s*-\s+\S+\s+)(\w+)_ASAP7_75t_(L|SL|R)\b", re.M)
    masters = [match for match in component.finditer(text, start, end)
               if not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2))]
    needed = int(target * len(masters)) - sum(match.group(3) == "SL" for match in masters)
    chosen = [match for match in masters if match.group(3) == "L"][:max(needed, 0)]
    pieces = []
    last = 0
    for match in chosen:
        pieces.append(text[last:match.start()])
        pieces.append(f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL")
        last = match.end()
    pieces.append(text[last:])
    return "".join(pieces), len(chosen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["spef-capacitance", "tie-scan-input", "slow-clock-leaf", "slvt-share"])
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--net", default="req_valid")
    parser.add_argument("--factor", type=float, default=2000.0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--share", type=float, default=0.40)
    args = parser.parse_args()

    text = args.source.read_text()
    if args.fault == "spef-capacitance":
        text, count = spef_capacitance(text, args.net, args.factor)
    elif args.fault == "tie-scan-input":
        text, count = tie_scan_input(text, args.position)
    elif args.fault == "slow-clock-leaf":
        text, count = slow_clock_leaf(text)
    else:
        text, count = slvt_share(text, args.share)
    if count == 0:
        print(f"{args.fault}: nothing to change in {args.source}")
        sys.exit(1)
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text)
    print(f"{args.fault}: {count} changes in {args.copy}")


if __name__ == "__main__":
    main()
