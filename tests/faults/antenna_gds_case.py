# Writes a small GDS case for scripts/antenna_gds.py: a gate of 0.075 um2 whose poly ends in 100 um of
# li1. Case `bad` has no diffusion on the net, so its li1 ratio (about 268) is over the technology LEF's
# limit of 75; case `good` adds a contacted source-drain diffusion of 1.4 um2, which raises the limit to
# about 705, so it passes. The other layers get a small shape each, since the check fails on a layer
# that the GDS lacks. Usage: antenna_gds_case.py OUT.gds bad|good

import sys

import klayout.db as db


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def main():
    out, case = sys.argv[1], sys.argv[2]
    if case not in ("bad", "good"):
        raise SystemExit(f"unknown case {case}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vitrel_dem")
    box(top, layout, (65, 20), 0.0, 0.0, 0.42, 0.5)            # the gate's diffusion
    box(top, layout, (66, 20), 0.135, -0.2, 0.285, 1.2)        # poly across it: a gate of 0.15 x 0.5 um
    box(top, layout, (66, 20), 0.0, 1.0, 0.42, 1.4)            # poly pad
    box(top, layout, (66, 44), 0.125, 1.115, 0.295, 1.285)     # licon on the pad
    box(top, layout, (67, 20), 0.0, 1.03, 100.0, 1.37)         # 100 um of li1
    if case == "good":
        box(top, layout, (65, 20), 50.0, 0.0, 51.0, 1.4)       # source-drain diffusion under the li1
        box(top, layout, (66, 44), 50.4, 1.115, 50.57, 1.285)  # and its licon
    for layer in [(67, 44), (68, 20), (68, 44), (69, 20), (69, 44), (70, 20), (70, 44), (71, 20), (71, 44), (72, 20)]:
        box(top, layout, layer, 200.0, 200.0, 200.5, 200.5)
    layout.write(out)


if __name__ == "__main__":
    main()
