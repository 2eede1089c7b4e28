#!/usr/bin/env python3
# Faulted copies of a metal-only DEF

import argparse
import re
import sys


def fail(message):
    print(f"fault_def: FAIL {message}")
    sys.exit(1)


def span(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def move_cell(lines):
    """Move the first placed logic cell one site east."""
    start, end = span(lines, "COMPONENTS")
    for index in range(start + 1, end):
        match = re.match(r"^(\s*-\s+(\S+)\s+sky130_fd_sc_hd__(\w+)\s+\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\).*)$", lines[index])
        if not match or re.match(r"(fill|tap|decap|diode|conb|s?df|s?dl|clk)", match.group(3)) or match.group(2).startswith("spare_"):
            continue
        x = int(match.group(4))
        lines[index] = f"{match.group(1)}{x + 460}{match.group(5)}"
        return f"cell {match.group(2)} ({match.group(3)}) moved from x {x / 1000:.2f} to {(x + 460) / 1000:.2f} um"
    fail("no placed logic cell")


def move_wire(lines, layer, skip, step):
    """Move the first straight piece of 2 um or more on a layer, outside the skipped nets, across its direction."""
    start, end = span(lines, "NETS")
    net = None
    for index in range(start + 1, end):
        head = re.match(r"^\s*-\s+(\S+)", lines[index])
        if head:
            net = head.group(1).replace("\\", "")
        if net is None or net in skip:
            continue
        match = re.match(rf"^(\s*(?:\+\s*ROUTED|NEW)\s+{layer}\s+\(\s*)(\d+)\s+(\d+)(\s*\)\s*\(\s*)(\S+)\s+(\S+)(\s*\).*)$", lines[index])
        if not match:
            continue
        x, y = int(match.group(2)), int(match.group(3))
        other = match.group(6) if match.group(5) == "*" else match.group(5)
        if other == "*" or abs(int(other) - (y if match.group(5) == "*" else x)) < 2000:
            continue
        if match.group(6) == "*":
            lines[index] = f"{match.group(1)}{x} {y + step}{match.group(4)}{match.group(5)} *{match.group(7)}"
            return f"net {net}: {layer} piece at y {y / 1000:.3f} um moved {step / 1000:.2f} um north"
        lines[index] = f"{match.group(1)}{x + step} {y}{match.group(4)}* {match.group(6)}{match.group(7)}"
        return f"net {net}: {layer} piece at x {x / 1000:.3f} um moved {step / 1000:.2f} um east"
    fail(f"no straight {layer} wire piece outside the changed nets")


def shorten_rail(lines):
    """Shorten the first met1 rail of the power grid by one site at its east end."""
    start, end = span(lines, "SPECIALNETS")
    for index in range(start + 1, end):
        match = re.match(r"^(\s*NEW\s+met1\s+\d+\s+\+\s+SHAPE\s+FOLLOWPIN\s+\(\s*\d+\s+(\d+)\s*\)\s*\(\s*)(\d+)(\s+\d+\s*\).*)$", lines[index])
        if not match:
            continue
        x = int(match.group(3))
        lines[index] = f"{match.group(1)}{x - 460}{match.group(4)}"
        return f"met1 rail at y {int(match.group(2)) / 1000:.2f} um now ends at x {(x - 460) / 1000:.2f} um, not {x / 1000:.2f}"
    fail("no met1 rail in the special nets")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one planted fault")
    parser.add_argument("fault", choices=["moved_cell", "frozen_layer", "held_wire", "grid_rail"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--changed", required=True, help="the changed nets, which the wire faults leave alone")
    parser.add_argument("--layer", default="met4", help="layer of the frozen_layer fault")
    parser.add_argument("--held-layer", default="met2", help="layer of the held_wire fault")
    args = parser.parse_args()

    skip = {line.split()[0] for line in open(args.changed) if line.strip()}
    lines = open(args.source).read().split("\n")
    if args.fault == "moved_cell":
        what = move_cell(lines)
    elif args.fault == "frozen_layer":
        what = move_wire(lines, args.layer, skip, 1380)
    elif args.fault == "held_wire":
        what = move_wire(lines, args.held_layer, skip, 460)
    else:
        what = shorten_rail(lines)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"fault_def: {args.fault}: {what}")


if __name__ == "__main__":
    main()
