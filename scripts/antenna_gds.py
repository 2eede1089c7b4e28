# Vitrel-DEM antenna check on the GDS
#
# The sign-off's antenna check reads the database with the LEF views, in which the kit's antenna
# diode gives its pin a gate area as well as a diffusion area, and an SRAM input has only the gate
# area that the project's LEF copy gives it. This check reads the streamed GDS instead, with every
# cell's and macro's own drawn layers: gate area is poly over diffusion, diffusion area is the
# source and drain diffusion (diffusion less poly) that a contact joins, and metal side area is
# the perimeter of a metal on the net times the technology LEF's thickness of that metal.
#
# For each metal (li1 to met5) and each cut (mcon to via4) it forms the nets that exist when that
# layer is made, joining only the layers up to it (the partial model of the technology LEF's
# ANTENNAMODEL OXIDE1), so a driver or diode counts only from the layer that joins it to the gate.
# A net breaks the rule when its ratio (metal side area, or cut area, over gate area) is above
# the technology LEF's ANTENNADIFFSIDEAREARATIO or ANTENNADIFFAREARATIO for its diffusion area.
#
# It writes every breach to the report, with a point on the layer, and exits 1 when there is
# any, 2 when it cannot read its inputs; names come from scripts/antenna_gds_names.py.

import argparse
import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

# GDS layer and datatype of the drawing shapes; the metals' pin shapes (datatype 16) count too
DRAWN = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}
PIN_DATATYPE = 16
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_rules(tlef):
    """Thickness and the PWL of each layer's antenna rule from the technology LEF."""
    rules = {}
    layer = None
    with open(tlef) as stream:
        for line in stream:
            words = line.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                rules.setdefault(layer, {})
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "THICKNESS":
                rules[layer]["thickness"] = float(words[1])
            elif layer and words[0] in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
                if words[1] != "PWL":
                    raise ValueError(f"{tlef}: {layer} {words[0]} is not a PWL")
                numbers = [float(word) for word in words[2:] if word != ";"]
                points = list(zip(numbers[0::2], numbers[1::2]))
                rules[layer]["kind"] = "side" if words[0] == "ANTENNADIFFSIDEAREARATIO" else "area"
                rules[layer]["pwl"] = points
    for name in STACK:
        rule = rules.get(name, {})
        if "pwl" not in rule:
            raise ValueError(f"{tlef}: no antenna rule for {name}")
        if name in METALS and (rule["kind"] != "side" or "thickness" not in rule):
            raise ValueError(f"{tlef}: {name} has no side-area rule with a thickness")
    return rules


def pwl_expression(points):
    """A KLayout expression of the PWL limit in the variable d (diffusion area, um2)."""
    # Beyond the last point the line goes on with the last slope, as the LEF reference says.
    terms = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        slope = (y1 - y0) / (x1 - x0) if x1 != x0 else 0.0
        terms.append((x1, f"({y0!r} + (d - {x0!r}) * {slope!r})"))
    text = terms[-1][1]
    for x1, term in reversed(terms[:-1]):
        text = f"(d < {x1!r} ? {term} : {text})"
    return text


def region(layout, top, name, with_pins):
    """A recursive shape iterator over the drawing (and pin) shapes of a layer."""
    layer, datatype = DRAWN[name]
    indexes = []
    for dt in ([datatype, PIN_DATATYPE] if with_pins else [datatype]):
        index = layout.find_layer(layer, dt)
        if index is not None:
            indexes.append(index)
    return indexes


def check_level(layout, top, rules, name, threads, near=1.0):
    """Nets as they stand when layer `name` is made, and those over their limit there."""
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, layout.cell(top), []))
    l2n.threads = threads
    l2n.name = name

    def make(key, with_pins=False):
        indexes = region(layout, top, key, with_pins)
        if not indexes:
            raise ValueError(f"the GDS has no shapes on {key} {DRAWN[key]}")
        if len(indexes) == 1:
            return l2n.make_layer(indexes[0], key)
        result = l2n.make_layer(indexes[0], key + "_drawn") + l2n.make_layer(indexes[1], key + "_pin")
        l2n.register(result, key)
        return result

    diff = make("diff")
    poly = make("poly")
    licon = make("licon")
    gate = poly & diff
    source_drain = diff - poly
    l2n.register(gate, "gate")
    l2n.register(source_drain, "sd")
    l2n.connect(gate)
    l2n.connect(poly)
    l2n.connect(source_drain)
    l2n.connect(licon)
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(source_drain, licon)
    below = licon
    layers = {}
    for key in STACK[: STACK.index(name) + 1]:
        shapes = make(key, with_pins=key in METALS)
        l2n.connect(shapes)
        l2n.connect(below, shapes)
        layers[key] = shapes
        below = shapes
    l2n.extract_netlist()

    rule = rules[name]
    limit = pwl_expression(rule["pwl"])

    def expression(metal):
        """Ratio and limit of a net, with `metal` the term for the layer's shapes on it."""
        measure = f"perimeter{metal} * {rule['thickness']!r}" if rule["kind"] == "side" else f"area{metal}"
        return (
            f"var g = area(gate); var d = area(sd); var m = {measure}; "
            f"var r = g > 0 ? m / g : 0; var lim = {limit}; "
            f"skip(g <= 0 || r <= lim * {near!r}); put('ratio', r); put('limit', lim); put('gate', g); "
            "put('diff', d); put('metal', m)"
        )

    # The layer's shapes of each net over its limit, and the same nets' gates, which name the cells at risk
    breaches = []
    for primary in ("metal", "gate"):
        if primary == "metal":
            shapes, secondary, text = layers[name], {"gate": gate, "sd": source_drain}, expression("")
        else:
            shapes, secondary, text = gate, {"gate": gate, "sd": source_drain, "metal": layers[name]}, expression("(metal)")
        result = l2n.evaluate_nets(shapes, secondary, text, {})
        for polygon in result.each():
            properties = polygon.properties()
            if not properties:
                continue
            box = polygon.bbox()
            # Points well inside the polygon: the centres of its three largest pieces, which lie on wire segments
            pieces = sorted(db.Region(polygon).decompose_trapezoids_to_region().each(), key=lambda p: -p.area())
            inside = [piece.bbox().center() for piece in pieces[:3]]
            breaches.append({
                "layer": name,
                "kind": primary,
                "over": properties["ratio"] > properties["limit"],
                "ratio": round(properties["ratio"], 1),
                "limit": round(properties["limit"], 1),
                "gate_um2": round(properties["gate"], 4),
                "diff_um2": round(properties["diff"], 4),
                "measure": round(properties["metal"], 3),
                "points": [[round(p.x * layout.dbu, 3), round(p.y * layout.dbu, 3)] for p in inside],
                "box": [round(v * layout.dbu, 3) for v in (box.left, box.bottom, box.right, box.top)],
            })
    return breaches


def merge_net_polygons(breaches):
    """One entry per net and layer: evaluate_nets gives each merged polygon of a net, on the layer and on its gates."""
    merged = {}
    gates = {}
    for breach in breaches:
        key = (breach["layer"], breach["ratio"], breach["limit"], breach["gate_um2"], breach["diff_um2"])
        if breach["kind"] == "gate":
            gates.setdefault(key, []).extend(breach["points"][:1])
            continue
        if key in merged:
            entry = merged[key]
            entry["box"] = [min(entry["box"][0], breach["box"][0]), min(entry["box"][1], breach["box"][1]),
                            max(entry["box"][2], breach["box"][2]), max(entry["box"][3], breach["box"][3])]
            entry["points"].extend(breach["points"])
        else:
            entry = dict(breach)
            del entry["kind"]
            merged[key] = entry
    for key, entry in merged.items():
        entry["gates"] = gates.pop(key, [])
        if not entry["gates"]:
            raise ValueError(f"a breach on {key[0]} at {entry['points'][0]} has no gate shapes")
    if gates:
        raise ValueError(f"{len(gates)} gate groups over their limit match no metal of their layer")
    return list(merged.values())


# The layout that the worker processes inherit when they fork
SHARED = {}


def run_level(name):
    """One layer's check in a worker: (name, breaches or the error's text, seconds)."""
    start = time.time()
    try:
        breaches = merge_net_polygons(check_level(SHARED["layout"], SHARED["top"], SHARED["rules"], name, SHARED["threads"],
                                                  SHARED["near"]))
    except (ValueError, RuntimeError) as error:
        return name, str(error), time.time() - start
    return name, breaches, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--top", default="vitrel_dem")
    parser.add_argument("--layers", default=",".join(STACK))
    parser.add_argument("--threads", type=int, default=4, help="threads of each layer's extraction")
    parser.add_argument("--jobs", type=int, default=1, help="layers checked at once, each in a process of its own")
    parser.add_argument("--near", type=float, default=0.9,
                        help="also list, apart from the breaches, nets whose ratio is above this share of their limit")
    parser.add_argument("--out", required=True, help="JSON report")
    args = parser.parse_args()

    try:
        rules = read_rules(args.tlef)
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise ValueError(f"{args.gds} has no cell {args.top}")
        names = args.layers.split(",")
        for name in names:
            if name not in STACK:
                raise ValueError(f"unknown layer {name}")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"antenna_gds: FAIL cannot read the inputs: {error}")
        return 2

    report = {"gds": os.path.abspath(args.gds), "tlef": args.tlef, "layers": {}, "breaches": []}
    SHARED.update(layout=layout, top=top.cell_index(), rules=rules, threads=args.threads, near=args.near)
    report["near"] = []
    if args.jobs > 1:
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            results = pool.imap(run_level, names)
            outcomes = []
            for name, breaches, seconds in results:
                outcomes.append((name, breaches, seconds))
    else:
        outcomes = [run_level(name) for name in names]
    for name, breaches, seconds in outcomes:
        if isinstance(breaches, str):
            print(f"antenna_gds: FAIL the check of {name} stopped: {breaches}")
            return 2
        near = [entry for entry in breaches if not entry["over"]]
        breaches = [entry for entry in breaches if entry["over"]]
        report["layers"][name] = {"breaches": len(breaches), "near": len(near), "seconds": round(seconds, 1)}
        report["breaches"].extend(breaches)
        report["near"].extend(near)
        print(f"antenna_gds: {name}: {len(breaches)} nets over the limit, {len(near)} above {args.near:.0%} of it "
              f"({seconds:.0f} s)", flush=True)
    report["breaches"].sort(key=lambda b: -b["ratio"] / b["limit"])
    report["near"].sort(key=lambda b: -b["ratio"] / b["limit"])
    if report["near"]:
        worst = report["near"][0]
        print(f"antenna_gds: the highest ratio under its limit is {worst['ratio']} against {worst['limit']} on "
              f"{worst['layer']} ({worst['ratio'] / worst['limit']:.1%}), at {worst['points'][0]}")
    with open(args.out, "w") as stream:
        json.dump(report, stream, indent=1)
    count = len(report["breaches"])
    print(f"antenna_gds: {'FAIL' if count else 'PASS'} {count} breaches on {len(names)} layers, report {args.out}")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
