#!/usr/bin/env python3
# Metal-only wiring splice

import argparse
import re
import sys


def fail(message):
    print(f"splice_nets: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(lines, name, path):
    """Return the first and last line numbers of a DEF section."""
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section in {path}")
    return start, end


def net_statements(lines, names, path):
    """Return the line span of each named net's statement in the NETS section."""
    start, end = section(lines, "NETS", path)
    spans = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"unterminated statement of net {match.group(1)} in {path}")
        name = match.group(1).replace("\\", "")
        if name in names:
            if name in spans:
                fail(f"net {name} appears twice in {path}")
            spans[name] = (first, index + 1)
        index += 1
    missing = sorted(set(names) - set(spans))
    if missing:
        fail(f"nets {' '.join(missing)} are not in {path}")
    return spans


def pins(text):
    head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|USE)\b", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Put the routed wiring of the changed nets into the patched DEF")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("--changed", required=True, help="the patch's list of changed nets and their classes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = []
    for line in read_lines(args.changed):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            fail(f"unparsed line in {args.changed}: {line.strip()}")
        names.append(fields[0])
    if not names:
        fail(f"no changed nets in {args.changed}")

    print(f"splice_nets: reading {args.patched}")
    patched = read_lines(args.patched)
    print(f"splice_nets: reading {args.routed}")
    routed = read_lines(args.routed)

    # Require the same via definitions, so that every via of the new wiring is defined in the result
    patched_vias = section(patched, "VIAS", args.patched)
    routed_vias = section(routed, "VIAS", args.routed)
    if patched[patched_vias[0]:patched_vias[1] + 1] != routed[routed_vias[0]:routed_vias[1] + 1]:
        fail("the router wrote via definitions that the patched DEF lacks")

    patched_spans = net_statements(patched, set(names), args.patched)
    routed_spans = net_statements(routed, set(names), args.routed)

    # Check each changed net's pins and wiring on both sides
    replacements = []
    for name in names:
        old = "\n".join(patched[slice(*patched_spans[name])])
        new = "\n".join(routed[slice(*routed_spans[name])])
        if pins(old) != pins(new):
            fail(f"net {name} has other pins in {args.routed} than in {args.patched}")
        if re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", old):
            fail(f"net {name} still has wiring in {args.patched}")
        if not re.search(r"\+\s*ROUTED\b", new):
            fail(f"net {name} has no wiring in {args.routed}")
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", new)))
        vias = sorted(set(re.findall(r"\)\s+([A-Za-z]\w*)\s*(?=\n|;|$)", new)))
        print(f"splice_nets: {name}: {len(pins(new))} pins, paths on {' '.join(layers)}, vias {' '.join(vias)}")
        replacements.append((patched_spans[name], routed[slice(*routed_spans[name])]))

    # Replace the statements from the last one up, so that earlier spans stay valid
    for (first, end), statement in sorted(replacements, reverse=True):
        patched[first:end] = statement
    with open(args.output, "w") as out:
        out.write("\n".join(patched))
    print(f"splice_nets: {len(names)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
