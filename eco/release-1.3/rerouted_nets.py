#!/usr/bin/env python3
# Vitrel-DEM rerouted nets

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"rerouted_nets: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Return each net's pins and its routing as merged wire pieces, vias and patches, and each component's cell."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1)] = match.group(2)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (pins, routing_shapes(statement, name, path))
    return components, nets


def routing_shapes(statement, name, path):
    """Turn the ROUTED and NEW paths of a net into a set of merged segments, vias and patches."""
    pieces = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]
    segments = defaultdict(list)
    shapes = set()
    for piece in pieces:
        tokens = re.findall(r"\(|\)|[^\s()]+", piece)
        if not tokens:
            continue
        if "+" in tokens:
            tokens = tokens[:tokens.index("+")]
        layer = tokens[0]
        position = 1
        width = None
        if position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
            width = tokens[position]
            position += 1
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        elif position < len(tokens) and tokens[position] == "TAPERRULE":
            position += 2
        if position < len(tokens) and tokens[position] == "STYLE":
            position += 2
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) < 2:
                    fail(f"unparsed point {values} in net {name} of {path}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else None
                point = (x, y, extension)
                if last is not None:
                    if last[1] == y:
                        segments[(layer, width, "h", y)].append((min(last[0], x), max(last[0], x), last[2], extension))
                    elif last[0] == x:
                        segments[(layer, width, "v", x)].append((min(last[1], y), max(last[1], y), last[2], extension))
                    else:
                        fail(f"diagonal wire in net {name} of {path}")
                last = point
                position = end + 1
            elif token == "RECT":
                end = tokens.index(")", position)
                values = tokens[position + 2:end]
                if len(values) != 4 or last is None:
                    fail(f"unparsed patch in net {name} of {path}")
                shapes.add(("rect", layer, last[0], last[1], *map(int, values)))
                position = end + 1
            elif token == "VIRTUAL":
                position += 1
                last = None
            elif token == "MASK":
                position += 2
            else:
                if last is None:
                    fail(f"unparsed token {token} in net {name} of {path}")
                shapes.add(("via", token, last[0], last[1]))
                position += 1
    for key, spans in segments.items():
        spans.sort()
        merged = []
        for start, end, *_ in spans:
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            if start != end:
                shapes.add(("wire", *key, start, end))
    return frozenset(shapes)


def net_class(pins, components):
    """Class of a net for the record: tie, clock, reset, scan enable or data."""
    cells = [components.get(instance, "") for instance, pin in pins if instance != "PIN"]
    pin_names = [pin for instance, pin in pins]
    if any(cell.endswith("__conb_1") for cell in cells):
        return "tie"
    if any(re.search(r"__(clkbuf|clkinv|clkdlybuf|s?dlclkp)", cell) for cell in cells) or \
            any(pin in ("CLK", "CLK_N", "GCLK", "clk0", "clk1") for pin in pin_names):
        return "clock"
    if any(pin in ("RESET_B", "SET_B") for pin in pin_names):
        return "reset"
    if any(pin == "SCE" for pin in pin_names):
        return "scan_enable"
    return "data"


def main():
    parser = argparse.ArgumentParser(description="List the nets whose routing differs between two DEF files")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--released", required=True, help="the ECO's list of released nets and their classes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"rerouted_nets: reading {args.start}")
    _, start_nets = read_def(args.start)
    print(f"rerouted_nets: reading {args.final}")
    components, final_nets = read_def(args.final)
    released = {}
    try:
        for line in open(args.released):
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed line in {args.released}: {line.strip()}")
            released[fields[0]] = fields[1]
    except OSError as error:
        fail(f"cannot read {args.released}: {error}")
    print(f"rerouted_nets: {len(start_nets)} nets before, {len(final_nets)} after, {len(released)} released by the ECO")

    changed = []
    for name, (pins, shapes) in final_nets.items():
        if name in start_nets and start_nets[name][1] == shapes:
            continue
        reason = released.get(name.replace("\\", ""), "unreleased")
        if name not in start_nets:
            reason = released.get(name.replace("\\", ""), "new")
        changed.append((name, reason, net_class(pins, components)))
    removed = sorted(set(start_nets) - set(final_nets))

    counts = defaultdict(int)
    for name, reason, kind in changed:
        counts[(reason, kind)] += 1
    with open(args.report, "w") as out:
        out.write(f"{'net':60s} {'release':12s} class\n")
        for name, reason, kind in sorted(changed):
            out.write(f"{name:60s} {reason:12s} {kind}\n")
        for name in removed:
            out.write(f"{name:60s} {'removed':12s} -\n")
    for (reason, kind), count in sorted(counts.items()):
        print(f"rerouted_nets: {reason:12s} {kind:12s} {count:6d}")
    for name, reason, kind in sorted(changed):
        if kind in ("clock", "reset", "scan_enable"):
            print(f"rerouted_nets: {kind} net {name} ({reason})")
    print(f"rerouted_nets: {len(changed)} nets with new routing, {len(removed)} nets removed, listed in {args.report}")


if __name__ == "__main__":
    main()
