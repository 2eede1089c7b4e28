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

Not checked
-----------

The floorplan check was run on the r07 final database, since the r07 copy
holds no placed database. The clock report was run in func mode at
ss_100C_1v60 only. The hold share check still passes a list whose names are
unknown to the database, and the reset X check still leaves registers deeper
than one stage to the simulation.
