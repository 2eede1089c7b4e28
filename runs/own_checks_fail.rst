Own checks on bad inputs
========================

Each of the project's own checks was run once on a bad input and once on
the input of run r07, to show that it fails where it must. The bad inputs
are scratch copies under ``build/fail/``, made from the r07 final database,
netlist, chain definition and RTL, so no file of the repository was changed
to make them. The two checks added with the hand-off views (the SDC read-back
and the scan chain tracing) were treated the same way.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Bad input
     - On the bad input
     - On the r07 input
   * - floorplan (``make check-floorplan``)
     - M3 moved 20 um south, clk_core pin moved to met4
     - FAIL, 4 checks
     - pass, every check
   * - clock report (``scripts/clock_report.tcl``)
     - two dlygate4sd3_1 ahead of one adc flop's clock pin
     - FAIL, clk_adc skew 2.095 ns
     - FAIL on clk_core only (skew 2.035 ns, pending), clk_adc 0.191 ns
   * - clock report
     - SPEF file missing
     - FAIL, cannot run
     -
   * - hold share (``scripts/hold_share.tcl``)
     - 12,000 other cells added to the hold-buffer list
     - FAIL, 14.40%
     - pass, 0.67%
   * - scan shift (``scripts/scan_shift_check.py``)
     - one flop removed from chain 6, positions renumbered
     - FAIL, flop on no chain
     - pass, 8 chains in their exact lengths
   * - scan shift
     - two neighbours of chain 6 swapped
     - FAIL, 6 misplaced bits in chain 6
     - pass
   * - reset X (``tests/reset_x``), before the fix
     - reset of TS_VALID's register removed
     - **pass (miss)**
     - pass, 251 checks
   * - reset X, after the fix
     - the same
     - FAIL, 1 register without reset
     - pass
   * - reset X
     - reset of the clk_ts divider's phase counter removed
     - FAIL, 248 of 251 checks
     - pass
   * - hand-off SDC read-back (``flow/views.tcl``)
     - derates deleted from the written SDC
     - FAIL, slack differs at 3 corners
     - pass, same clocks and slack
   * - hand-off SDC read-back
     - the source SDC, which sources the sign-off helpers
     - FAIL
     - pass
   * - scan chain tracing (``flow/scan_trace.tcl``)
     - SCD of TS_VALID_reg disconnected
     - FAIL, chain 7 stops
     - pass, 8,653 flops, same order as at placement

Floorplan
---------

The bad database was written by OpenROAD from the r07 final database, with
survivor_odd (M3) moved 20 um south and the clk_core pin's shape moved to
met4. ``make -o`` keeps make from rebuilding the placement that the target
names::

    make -o build/fail/floorplan/bad.odb check-floorplan PLACED_ODB=build/fail/floorplan/bad.odb

    FAIL  M3 lies 120.26 um inside the north core edge
    FAIL  M3 at (1176.22, 1138.72) sits on the site and row grid
    FAIL  M3 halo of 10.0 um holds 8 rows and 1451 cells
    FAIL  2 pins on the west edge, met3, 1 to 3% clk_core (met4 at 55.4)
    check_floorplan: 4 checks failed

On the r07 final database every line was ``ok`` and the check ended with
``check_floorplan: all checks passed`` (starting utilization 44.06%).

The check was then rewritten for the fixed outline and the named macro places
of run r08 (each macro's place and orientation against the plan, channels
between every pair of macros). Run on the r07 placed database, whose macros
stand in the two rows of the earlier plan, it fails on every macro that
moved, for example::

    FAIL  M1 orientation R0 (planned MX)
    FAIL  M1 at (361.10, 100.64) from the core origin (planned 45.54, 1185.92)
    FAIL  M6 orientation R0 (planned MX)
    FAIL  M4 at (1912.68, 1098.88) from the core origin (planned 1952.70, 1093.44)

On the placed database of run r09 (floorplan L) it ends with
``check_floorplan: all checks passed`` (starting utilization 43.97%).

Clock report
------------

The check was run as ``make check-routed`` runs it, in func mode at
ss_100C_1v60::

    CHECK_ODB=... CHECK_SPEF=... CHECK_CORNER=ss_100C_1v60 CHECK_MODE=func \
    CHECK_REPORT=... VIEWS_DIR=build/vitrel_dem/views \
        openroad -exit -no_init -no_splash scripts/clock_report.tcl

With two delay cells in front of ``u_sample_fifo.words[8].word_data[1]_reg``
it printed::

    FAIL  clk_core insertion 3.247 to 5.282 ns, skew 2.035 ns (insertion at most 3.5, skew at most 0.7)
    FAIL  clk_adc insertion 1.762 to 3.856 ns, skew 2.095 ns (skew at most 0.5)
    clock_report: 2 checks failed in mode func at ss_100C_1v60

With the SPEF path pointing at a missing file::

    FAIL  clock_report: no file build/fail/clock/missing.spef

The r07 input is not clean for this check: clk_core misses both limits
there, as listed in ``signoff/pending``, while clk_adc (0.191 ns), clk_ring
(0.128 ns) and clk_ts (0.284 ns) pass. The adc tree's line is therefore the
before-and-after pair.

Hold share
----------

The inflated list is the r07 list (350 names) followed by 12,000 other
instance names of the final netlist::

    CHECK_ODB=.../final/vitrel_dem.odb HOLD_LIST=build/fail/hold/hold_buffers_inflated.txt \
    CHECK_REPORT=build/fail/hold/inflated.rpt openroad -exit -no_init -no_splash scripts/hold_share.tcl

    FAIL  12350 hold buffers, 75499.9 um2 of 524355.4 um2, 14.40% (at most 8.0%)

The r07 list gave ``ok    350 hold buffers, 3507.1 um2 of 524355.4 um2,
0.67% (at most 8.0%)``. A first inflated list took its names from the
Verilog netlist without the escapes that the database uses for brackets.
Those names were not found, and the check counted them as buffers removed by
a later stage and passed at 0.93%. An unknown name therefore never fails the
check. It only shows in the report's ``removed_later`` count.

Scan shift
----------

With one flop (``u_clock_reset.core_reset_in_ring.stage1_reg``, chain 6
position 50) removed and the chain renumbered, the check stopped before
simulating::

    python3 scripts/scan_shift_check.py .../final/vitrel_dem.v build/fail/scan/chains_one_removed.txt \
        --work build/fail/scan/work_removed

    scan: 8 chains, 8652 flops in build/fail/scan/chains_one_removed.txt
    scan: FAIL u_clock_reset.core_reset_in_ring.stage1_reg (sky130_fd_sc_hd__sdfrtp_1) is on no chain

With positions 40 and 41 of chain 6 swapped, the definition passed the
structural rules, and the shift in Icarus (370 s) found the two flops
holding each other's bits::

    scan: FAIL chain 6: load 0, position 40 (u_ring_interface.line_data[27]_reg) holds the wrong bit
    scan: FAIL chain 6: load 0, position 41 (u_ring_interface.line_data[26]_reg) holds the wrong bit
    scan: FAIL chain 6: 6 misplaced bits in all
    scan: FAIL 1 of 8 chains

On the r07 netlist and chain definition every chain printed ``shifts in
order`` and the check ended with ``scan: PASS 8 chains`` (369 s).

Reset X
-------

The check passed on the first bad input. There, TS_VALID's register in
``ts_output`` has no reset, and the check reported ``251 checks, 0 with an
unknown control output``. The register is clocked on the falling edge of
clk_ts. At the first clk_core edge in reset the divider goes from unknown to
0, and the simulator takes that step as a falling edge, so the register
loads the already reset TS_VALID of the FIFO and is never unknown. On
silicon it would hold a random value until the first real clk_ts edge, so
TS_VALID could be high during a core reset.

The check was therefore extended. After elaboration, Yosys flattens the
design and lists every register without a reset whose output reaches a
control output through logic alone, and the check fails on any. The same
bad input now gives::

    bash tests/reset_x/run.sh build/fail/reset_x/tree

    reset_x: no reset: vitrel_dem/$driver$u_ts_output.out_valid
    reset_x: FAIL: a register without reset drives a control output (1 found)

The second bad input takes the reset off the divider's phase counter, which
then stays unknown, and the simulation catches it::

    bash tests/reset_x/run.sh build/fail/reset_x/tree2

    432.0 ns, after reset: TS_VALID=0 TS_SYNC=0 TS_CLK=x SM_WR_EN=0 SM_RD_EN=0 RING_OUT_STROBE=0 scan_out=00000000
    reset_x: 251 checks, 248 with an unknown control output
    RESET X FAIL

The extended check passed on the repository's RTL (the RTL of r07)::

    reset_x: every register ahead of a control output has a reset
    reset_x: 251 checks, 0 with an unknown control output
    reset_x: PASS

A register without reset two or more stages ahead of an output is left to
the simulation, which can miss it in the same way when its clock is derived.

Hand-off SDC read-back
----------------------

``flow/views.tcl`` with ``VIEW=sdc_check`` reads a written SDC in a fresh
OpenSTA session on the final netlist and SPEF and compares clocks and slack
with the record of the source constraints. With the derate lines deleted::

    views: source   slack ss_100C_1v60 setup 0.415 0.000 hold -0.221 -1.358
    views: readback slack ss_100C_1v60 setup 0.971 0.000 hold -0.052 -0.100
    Error: views.tcl, 186 views: 3 lines of clocks and slack differ between build/fail/sdc/derate/vitrel_dem_func.sdc and its source

With the source SDC in place of the written one (the path of the sign-off
command's own SDC helpers shortened here)::

    Error: views.tcl, 186 views: build/fail/sdc/sourcing/vitrel_dem_func.sdc sources another file: source .../sdc.tcl

On the written SDC of r07 every line read ``views: same`` in both modes, for
example ``slack ff_n40C_1v95 setup 4.174 0.000 hold -2.655 -27.155``.

Scan chain tracing
------------------

``flow/scan_trace.tcl`` on a copy with the SCD pin of TS_VALID_reg (the
first flop of chain 7) disconnected::

    Error: scan_trace.tcl, 147 scan: chain 7 forks or stops after 0 flops, at net scan_in[7] with 0 scan loads

On the r07 final database it traced 8,653 flops on 8 chains and printed
``scan: every chain has the order of .../scan_chains.txt``.

Spare flops and spare cells
---------------------------

Release 1.3 adds spare cell groups to the routed layout. Each group holds
one cell of each kind and a conb_1 whose LO net (``spare_NN_low``) ties
every input of the group, the flop's clock, data and reset included. The
spare flops (``spare_NN_flop``, dfrtp_2) are therefore on no scan chain and
on no clock tree, which the scan shift check, the clock script and the
hold-closure report would each fail (design review, release 1.3 plan).
The three checks now leave out exactly the flops whose instance names begin
with ``spare_``, print how many they left out, also when there are none, and
still fail when any other flop is off a chain or a tree, or when a spare
flop's clock pin is on a clock net.

A clock net is found from the netlist alone. Every clock pin of a
functional register, clock gate or SRAM is traced back through buffers,
inverters, clock gates and mux data inputs to its source, and every net
found is then followed forward through any cell that passes a clock, so a
tree branch that ends on a spare alone counts too. Nets driven by a tie
cell are never clock nets. The clock script and the hold-closure session
also fail when the timer finds a clock arrival at a spare flop's clock pin.
The Tcl procedures are in ``scripts/spares.tcl``, which the two Tcl scripts
and the spare cell check share, and ``scripts/scan_shift_check.py`` does
the same tracing on the Verilog netlist.

Before the change, the clock script and the hold-closure session counted
only scan flops (masters ``*__sdf*``). A copy of release 1.1's final
database with four spare groups, one of whose flops was named
``extra_00_flop``, passed both::

    ok    8397 of 8397 registers found on the four trees
    clock_report: all checks passed in mode func at ss_100C_1v60

    hold_closure: wrote 225 records to .../unnamed/hold_orig/func_ss_100C_1v60.txt

Both now count every flip-flop master (``df``, ``sdf``, ``edf`` and
``sedf``) and name the first flop that no tree reaches as a register. The
scan shift check already failed on such a flop.

The bad inputs are copies of release 1.1's final database as the flow
rebuilt it from commit 2659e01 (561,840.1 um2 of standard cells, as in run
r15), made in an OpenROAD session by ``tests/faults/spare_copy.tcl``. It
places a spare group at the register nearest the centre of each grid square
that holds a register, legalizes the new cells with every other cell
locked, and writes star parasitics for the new tie nets, which the fault
scripts append to each corner's SPEF. The clock script and the hold-closure
session ran in func mode at ss_100C_1v60 only.

.. list-table:: Spare flops, on copies of release 1.1's final database
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - scan shift
     - one spare group, tied
     - pass, 1 spare flop left out, 8 chains in their exact lengths
   * - scan shift
     - spare_00_flop/CLK on clock_leaf_9_out
     - FAIL, spare flop on a clock net
   * - scan shift
     - the tied flop named extra_00_flop
     - FAIL, flop on no chain
   * - scan shift
     - spare_00_flop as an sdfrtp_2 appended to chain 7
     - FAIL, spare flop on a chain
   * - clock script, hold-closure session
     - four spare groups, tied
     - pass, 4 spare flops left out
   * - clock script, hold-closure session
     - spare_00_flop/CLK on clock_leaf_6_out
     - FAIL, 1 of 4 spare flops on a clock net
   * - clock script, hold-closure session
     - the tied flop named extra_00_flop
     - FAIL, 8,397 of 8,398 registers on the trees
   * - clock script, hold-closure session
     - RING_OUT_STROBE_reg/CLK on a new tie net
     - FAIL, 8,396 of 8,397 registers on the trees

The fault scripts make the copies, run the checks and compare what they
print with what they must print. ``WORK`` below is a scratch folder under
``build/``::

    bash tests/faults/spare_scan.sh build/vitrel_dem/final/vitrel_dem.v \
        views/release-1.1/vitrel_dem_scan_chains.txt $WORK/scan
    VIEWS_DIR=build/vitrel_dem/views bash tests/faults/spare_clock.sh build/vitrel_dem/final $WORK/clock

The scan shift check printed::

    scan: FAIL 1 of 1 spare flops on a clock net, first spare_00_flop/CLK is on the clock net clock_leaf_9_out
    scan: FAIL extra_00_flop (sky130_fd_sc_hd__dfrtp_2) is on no chain
    scan: FAIL the spare flop spare_00_flop is on a chain
    scan: left out 1 spare flops (instance names spare_*)
    scan: PASS 8 chains

The clock script and the hold-closure session printed, on the clocked,
unnamed and tied copies::

    FAIL  1 of 4 spare flops on a clock net or clocked in timing
    FAIL  spare_00_flop/CLK is on the clock net clock_leaf_6_out
    FAIL  hold_closure: 1 of 4 spare flops on a clock net or clocked in timing, first spare_00_flop/CLK is on the clock net clock_leaf_6_out
    FAIL  8397 of 8398 registers found on the four trees
    FAIL  1 flops hang on no tree as registers, for example extra_00_flop (sky130_fd_sc_hd__dfrtp_2)
    FAIL  hold_closure: 8397 of 8398 registers found on the four clock trees, for example extra_00_flop (sky130_fd_sc_hd__dfrtp_2)
    FAIL  8396 of 8397 registers found on the four trees
    FAIL  hold_closure: 8396 of 8397 registers found on the four clock trees, for example RING_OUT_STROBE_reg (sky130_fd_sc_hd__sdfrtp_1)

On the good copy the clock script ended with ``ok    0 of 4 spare flops on
a clock net or clocked in timing`` and ``clock_report: all checks passed``,
and the session wrote its records. In every bad copy the clock pin was found
on a clock net before the timer was asked. The timer's rule was seen alone
in a scratch session on the clocked copy, with the net rule replaced by an
empty list: it reported ``spare_00_flop/CLK sees clk_core at 2.968 ns``, and
nothing on the good copy.

The hold-closure session now checks the register count and the spare flops
before the parasitics, because a clock pin moved onto a routed net has no
parasitics there, and the session would otherwise stop on that first.

Layouts without spares
~~~~~~~~~~~~~~~~~~~~~~

The changed and the previous scripts were run side by side on release 1.1's
final database and on release 1.2's (``build/eco/final``), both rebuilt
from commit 2659e01: the clock script in both modes at the three corners,
the six hold-closure sessions and the write step, and the scan shift check
on each final netlist with that release's chain definition. Every verdict,
figure and record was the same. The changed scripts add only
a line ``left out 0 spare flops`` to each log and clock report, a record
``spares 0`` to each session file, and one sentence to the hold-closure
report that gives the count. The clock figures were those of run r15, for
example ``clk_core insertion 2.675 to 3.301 ns, skew 0.626 ns`` at
ss_100C_1v60 in both layouts, with 8,397 registers on the trees in release
1.1 and 8,398 in release 1.2.

The copy of release 1.1's database with 97 spare groups on a 160 um pitch gave the
same clock figures in both modes at ss_100C_1v60 with ``left out 97 spare
flops``, the same hold slack in every class, mode and corner, and the scan
shift check passed all eight chains with 97 spare flops left out. Only the
standard-cell area moved (561,840.1 to 570,578.5 um2, hold buffers 0.25 to
0.24%).

Spare cell check
~~~~~~~~~~~~~~~~

``scripts/check_spares.tcl`` reads a final database and counts as
functional registers every flip-flop without the spare prefix (8,397 on
release 1.1's layout). Clock-gate latches (1,773), other latches and the
SRAMs are not counted. For each register and each spare kind it measures
the Manhattan distance, cell centre to cell centre, to the nearest spare of
that kind. It fails when a distance exceeds 200 um, or 450 um for a register
inside a macro channel (a placement blockage, 41 registers in 4 channels),
when fewer than 45 groups are complete, when a kind is missing, when a spare
input is not on its group's ``spare_NN_low``, when a spare output drives
anything, or when no spare is found. Limits given in
``SPARE_MAX_DISTANCE``, ``SPARE_MAX_CHANNEL_DISTANCE`` and
``SPARE_MIN_GROUPS`` may only be tighter than the plan's. The fault script
gives it a copy with 97 groups, then bad inputs::

    bash tests/faults/spare_groups.sh build/vitrel_dem/final/vitrel_dem.odb $WORK/groups

.. list-table:: Spare cell check, on release 1.1's final database and copies
   :header-rows: 1

   * - Input
     - Result
   * - 97 groups, plan limits
     - pass, worst 182.1 um (flop), 97 complete groups
   * - release 1.1's database, no spares
     - FAIL, no spare cells
   * - 97 groups, at least 98 groups asked
     - FAIL, 97 complete groups
   * - 97 groups, at most 100 um asked
     - FAIL, every kind (158.4 to 182.1 um)
   * - 97 groups, at most 100 um asked inside the channels
     - FAIL, every kind (154.7 to 165.4 um)
   * - 97 groups, at most 250 um asked
     - FAIL, looser than the plan
   * - the 8 groups within 320 um of one register removed
     - FAIL, every kind (314.1 to 340.9 um)
   * - spare_00_flop/CLK on a register's clock net
     - FAIL, input not on a tie net
   * - spare_00_inv/Y driving spare_00_buf/A
     - FAIL, output drives a net, input not on a tie net
   * - four groups on a 400 um pitch
     - FAIL, every kind in the rows (2,399.6 to 2,419.1 um) and in the
       channels (2,227.2 to 2,248.6 um), 4 complete groups

The last row is a copy made alone, with ``SPARE_PITCH=400 SPARE_LIMIT=4
SPARE_FAULT=none`` given to ``tests/faults/spare_copy.tcl``, and checked
with ``CHECK_ODB=$WORK/few/vitrel_dem.odb CHECK_REPORT=$WORK/few.rpt
openroad -exit -no_init -no_splash scripts/check_spares.tcl``. Some lines
from the good copy and from the copy with groups removed::

    check_spares: 41 of them inside the 4 macro channels
    ok    flop: 97 cells, worst 182.1 um from u_traceback.octant_bank\[18\].bank\[17\]_reg (at most 200.0)
    ok    flop: worst 154.7 um from u_ts_fifo.low_word\[5\]_reg inside a channel (at most 450.0)
    ok    97 complete groups of 97 numbered (at least 45)
    ok    0 faults in the spare cells' names, ties and outputs
    FAIL  aoi: 89 cells, worst 340.9 um from u_timing_recovery.rails\[1\].cubic_sum\[0\]_reg (at most 200.0)

Release 1.3 tape-out ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The four checks were also run on the first final database of the release
1.3 tape-out ECO (``build/eco2/final``, 55 spare groups), the clock script
in both modes at ss_100C_1v60 only, the hold-closure report in all six
sessions with its write step, and the scan shift check with release 1.2's
chain definition. All four passed:

.. list-table:: Release 1.3 tape-out ECO's final database
   :header-rows: 1

   * - Check
     - Result
   * - spare cell check
     - 55 complete groups, worst 192.2 um (flop) in the rows and 406.2 um
       (nor2) in the channels, no fault
   * - clock script
     - 8,398 registers on the trees, 0 of 55 spare flops on a clock net,
       clk_core insertion 2.675 to 3.319 ns and skew 0.644 ns at ss
   * - hold-closure report
     - 55 spare flops left out in every session, report written
   * - scan shift
     - 8 chains in their exact lengths, 55 spare flops left out

The spare check's worst distances equal those that the ECO script printed
for its own legalized groups (``every register within 192.2 um of a spare
of each kind, 406.2 um in the channels``).

Left unchecked
~~~~~~~~~~~~~~

The spare copies are placed but not routed, and their tie nets carry made-up
star parasitics, so no sign-off check was run on them. The clock script saw
the bad copies in func mode at ss_100C_1v60 only, and the 97-group copy and
the tape-out ECO's database at ss_100C_1v60 in both modes only. The
hold-closure session saw the bad copies in func mode at ss_100C_1v60 only.
No bad copy was made of release 1.2's layout. A spare flop with a clock
arrival on a net that the tracing misses was not built as a layout, and the
timer's rule was only tried by emptying the net rule. The Verilog check
follows the pin names of the sky130hd cells and the SRAMs and would miss a
clock passing through any other macro.

Not checked
-----------

The floorplan check was run on the r07 final database, since the r07 copy
holds no placed database. The clock report was run in func mode at
ss_100C_1v60 only. The hold share check still passes a list whose names are
unknown to the database, and the reset X check still leaves registers deeper
than one stage to the simulation.

Rerouted-net comparison
-----------------------

``eco/release-1.3/rerouted_nets.py`` compares the routing of every net of
two DEF files as merged wire pieces, vias and patches, and fails on a line
that it cannot read. ``tests/faults/rerouted_nets.sh`` runs it on the small
DEF files in ``tests/cases/rerouted_nets/``, one net of one wire and a via,
and printed::

    rerouted_nets_fault: ok   same: exit 0, rerouted_nets: 0 nets with new routing, 0 nets removed, ...
    rerouted_nets_fault: ok   moved: exit 0, rerouted_nets: 1 nets with new routing, 0 nets removed, ...
    rerouted_nets_fault: ok   diagonal: exit 1, rerouted_nets: FAIL diagonal wire in net n1 of .../diagonal.def

A file without a COMPONENTS section (``/dev/null``) also failed, with
``rerouted_nets: FAIL no COMPONENTS section in /dev/null``. The script is in
``make ci`` as ``make rerouted-nets-fault``.

SRAM corner report and GDS checksum
-----------------------------------

``make sram-corners`` fails when any SRAM path misses under the derate file
that sign-off reads. ``make sram-corners-fault`` runs it on a copy of
``constraints/vitrel_dem_sram_derate.sdc`` with 16.3 late on clock-to-dout,
on release 1.3's layout (run r23), and printed::

    sram_corners: FAIL an SRAM path misses by 2.903 ns under build/release-1.3.1/sram_derate_fault.sdc
    sram_corners: FAIL an SRAM path misses by 3.771 ns under build/release-1.3.1/sram_derate_fault.sdc
    ...
    ok    sram-corners-fault: the check failed as it must

``eco/release-1.3.1/sram_views.py`` stopped with ``sram_views: FAIL no
minimum pulse width on clk1`` on its first run, on a pattern that missed the
quoted timing type, and ``eco/release-1.3.1/gds_checksum.py`` on the first
1,000 bytes of the released GDS printed ``gds_checksum: FAIL
/tmp/bad.gds: record of length 6 at byte 996 runs past the end``. The unit
extent report, the rerouted-net trace and the metal-only qualification give
their own failing cases in runs r20, r21 and r22.
