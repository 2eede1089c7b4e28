#!/usr/bin/env python3
"""Print the [frozen] except entries of release 1.4's sign-off configuration from the ECO's own lists.

Reads the stage folder of the functional ECO (build/release-1.4/final): eco_func.log for the registers that the
patch removed and added, removed_cells.txt for the cells that the dead-logic sweep removed. Names are written as the
sign-off's frozen check prints them, brackets unescaped: in run r29 the form with '?' for each bracket matched none of
them. The output replaces the generated part of signoff/vitrel_dem-1.4.toml by hand.
"""
import re
import sys


def pattern(name):
    return name.replace("\\", "")


def main():
    stage = sys.argv[1] if len(sys.argv) > 1 else "build/release-1.4/final"
    removed_registers, added_registers = [], []
    with open(stage + "/eco_func.log") as log:
        for line in log:
            found = re.match(r"eco_func: register (\S+) removed$", line)
            if found:
                removed_registers.append(found.group(1))
            found = re.match(r"eco_func: (\S+) added on \S+, in the scan chain", line)
            if found:
                added_registers.append(found.group(1))
    with open(stage + "/removed_cells.txt") as listing:
        # The frozen check leaves antenna diodes out of the placement it compares: listed, the two that the sweep
        # removed matched no change (run r29)
        removed_cells = [line.split()[0] for line in listing
                         if line.strip() and line.split()[1] != "sky130_fd_sc_hd__diode_2"]
    if not removed_registers or not added_registers or not removed_cells:
        sys.exit("frozen_except: a list is empty (%d removed registers, %d added, %d removed cells)"
                 % (len(removed_registers), len(added_registers), len(removed_cells)))
    for title, names in (("registers that the patch removes", removed_registers),
                         ("registers that the patch adds, on the clock trees", added_registers),
                         ("cells of the old cones that the dead-logic sweep removes", removed_cells)):
        print("    # %d %s" % (len(names), title))
        for name in names:
            print('    "%s",' % pattern(name))


if __name__ == "__main__":
    main()
