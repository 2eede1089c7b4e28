# Vitrel-DEM: names the nets and pins of the GDS antenna check's breaches from the database
#
# Run with `openroad -python -exit scripts/antenna_gds_names.py`, with the environment ODB (the database
# that the GDS was streamed from), REPORT (the JSON of scripts/antenna_gds.py), OUT (a text table) and
# NAMED (the JSON again, with each breach's net and pins). The nets near their limit, which the check
# lists apart, are named the same way. A breach's net is the routed net that has a
# wire shape on the breach's layer (or, on a cut, a via) under one of its points. Its pins at risk are
# those of that net on the cells (or macros) that hold the breach's gate shapes. The script fails when a
# breach finds no net or no pin, since the table would then leave it out.

import json
import os
import sys

import odb

CUT_ABOVE = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}


def main():
    report = json.load(open(os.environ["REPORT"]))
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ODB"])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    breaches = report["breaches"] + report["near"]

    # Nets: a wire shape under a point of the breach
    wanted = {}
    for index, breach in enumerate(breaches):
        for x, y in breach["points"]:
            wanted.setdefault(breach["layer"], []).append((round(x * dbu), round(y * dbu), index))
    found = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                    layer = CUT_ABOVE.get(via.getBottomLayer().getName())
                else:
                    layer = shape.getTechLayer().getName()
                points = wanted.get(layer)
                if not points:
                    continue
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for x, y, index in points:
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        found.setdefault(index, set()).add(net.getName())

    # Pins: the cells that hold the gate shapes, on a 20 um grid
    grid = {}
    step = 20 * dbu
    for inst in block.getInsts():
        box = inst.getBBox()
        for gx in range(box.xMin() // step, box.xMax() // step + 1):
            for gy in range(box.yMin() // step, box.yMax() // step + 1):
                grid.setdefault((gx, gy), []).append(inst)

    def holders(x, y):
        x, y = round(x * dbu), round(y * dbu)
        result = []
        for inst in grid.get((x // step, y // step), []):
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                result.append(inst)
        return result

    missing = 0
    lines = []
    for index, breach in enumerate(breaches):
        nets = sorted(found.get(index, []))
        pins = set()
        diodes = 0
        for name in nets:
            net = block.findNet(name)
            diodes += sum(1 for iterm in net.getITerms()
                          if iterm.getMTerm().getMaster().getName().startswith("sky130_fd_sc_hd__diode"))
            for x, y in breach["gates"]:
                for inst in holders(x, y):
                    for iterm in inst.getITerms():
                        if iterm.getNet() is not None and iterm.getNet().getName() == name and iterm.isInputSignal():
                            pins.add(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        breach["nets"] = nets
        breach["pins"] = sorted(pins)
        breach["diodes"] = diodes
        if len(nets) != 1 or not pins:
            missing += 1
        state = "over" if breach["over"] else "near"
        lines.append(f"{state:5} {breach['layer']:5} {breach['ratio']:9.1f} {breach['limit']:8.1f} {breach['gate_um2']:8.4f} "
                     f"{breach['diff_um2']:8.4f} {diodes:6d}  {' '.join(nets) or '(no net)'}  "
                     f"{' '.join(sorted(pins)) or '(no pin)'}")
    with open(os.environ["OUT"], "w") as stream:
        stream.write("state layer     ratio    limit gate_um2 diff_um2 diodes  net  pins at risk\n")
        stream.write("\n".join(lines) + ("\n" if lines else ""))
    with open(os.environ["NAMED"], "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"antenna_gds_names: {len(report['breaches'])} breaches and {len(report['near'])} nets near their limit, "
          f"{missing} without one net and a pin, table {os.environ['OUT']}")
    return 1 if missing else 0


sys.exit(main())
