r18 Release 1.3 release run from an empty build folder
======================================================

Run r18 is the release run of release 1.3. A fresh clone of commit a61d0a2
(run r17's candidate 1749879 with its records), with ``build/`` linked to an
empty folder and the locked limits beside the clone, ran ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` without a break on a machine of 15
cores, with no other run beside it. Make built the base (release 1.1's
layout) from synthesis on, applied release 1.2's functional ECO, made the
tape-out ECO on its final database, wrote release 1.3's views, ran the
whole sign-off of ``vitrel_dem-eco2`` with ``--release`` and then the
project's own checks. It ended with exit status 0 after 2 h 28 min 46 s
(peak resident memory 8,245,784 kB), timed by ``/usr/bin/time -v``.

Stage times
-----------

Each stage's start and end are the creation and last change of its log in
the build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Started
     - Time
   * - synthesis
     - 00:32:31
     - 53 s
   * - scan, floorplan, grid
     - 00:33:25
     - 20 s
   * - placement
     - 00:33:45
     - 5 min 57 s
   * - clock trees (func, then shift)
     - 00:39:43
     - 4 min 48 s
   * - global routing
     - 00:44:31
     - 4 min 12 s
   * - detailed routing with antenna rounds
     - 00:48:44
     - 23 min 28 s
   * - extraction and electrical ECO (one attempt)
     - 01:12:15
     - 23 min 9 s
   * - shift-mode ECO
     - 01:35:24
     - 3 min 16 s
   * - fill, extraction, GDS of the base
     - 01:38:42
     - 1 min 37 s
   * - synthesis of the patched RTL, cone comparison, scan trace
     - 01:40:20
     - 1 min 6 s
   * - release 1.2's functional ECO
     - 01:41:27
     - 7 min 23 s
   * - tape-out ECO
     - 01:48:54
     - 9 min 30 s
   * - rerouted-net comparison and GDS
     - 01:58:28
     - 22 s
   * - release 1.3's hand-off views (SDC and their read-back, six Liberty
       models, scan chains), one mode and corner a session
     - 01:58:50
     - 4 min 54 s
   * - whole sign-off, 12 jobs
     - 02:03:45
     - 51 min 14 s
   * - project checks
     - 02:55:00
     - 6 min 17 s

Release 1.2's final database was reached 1 h 16 min after the start. The
tape-out ECO took 9 min 30 s against the plan's 20 minutes, and the
sign-off, whose gate-level runs of the modes test end last, 51 min. The run
fits in six hours, so no stage was made cheaper. Release 1.2's views are not
built in this chain. Run r15, release 1.2's release run, took 4 h 39 min on
an earlier machine, and run r17 reached release 1.2's final database in
1 h 35 min beside other runs; the difference in time was not looked into.

The layout
----------

The DEF files of the base, of release 1.2's ECO and of the tape-out ECO are
byte for byte those of run r17 (compared with ``cmp`` against r17's build
folder on the same machine). The GDS of the tape-out ECO differs from r17's
at byte 16, in the header's date. The six Liberty models, the LEF, both SDC
files and the scan chain definition written by this run are byte for byte
the committed ``views/``, and the model check's table and the spare check's
report equal r17's. Every figure below therefore equals run r17's
(``runs/r17_tapeout_eco.rst``).

The ECO stages' own lines, from the same log::

    eco_func: 49 cells added by the patch, 1 of them registers
    eco_func: 44 cells and 44 nets removed as dead logic, listed in build/eco/final/removed_cells.txt
    eco_tapeout: 284 SRAM input buffers added, listed in build/eco2/final/sram_drivers.txt
    eco_tapeout: 55 spare groups of 9 cells, 495 cells, listed in build/eco2/final/spare_groups.txt
    eco_tapeout: 0 buffers added by slew and load repair
    eco_tapeout: new cells legalized, the farthest 109.1 um from its start
    eco_tapeout: every register within 192.2 um of a spare of each kind, 406.2 um in the channels
    eco_tapeout: 2572 nets released for rerouting, listed in build/eco2/final/released_nets.txt
    eco_tapeout: no pin over its slew or load limit at any corner, the tied wmask0 pins aside
    eco_tapeout: SRAM inputs at ss_100C_1v60, setup 7.682 hold 0.813
    eco_tapeout: SRAM inputs at tt_025C_1v80, setup 9.630 hold 0.405
    eco_tapeout: SRAM inputs at ff_n40C_1v95, setup 10.346 hold 0.255
    rerouted_nets: unreleased   clock            49
    rerouted_nets: unreleased   data            286
    rerouted_nets: unreleased   reset             2

Sign-off
--------

The tool's own lines (``build/eco2/signoff_run.log``; notes left out)::

    signoff 1.6d: vitrel_dem-eco2 (block, sky130hd)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  crossings    10 of 10 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  corners      12 of 12 items passed, 116 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  slack        48 of 48 items passed, 118 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  bench        10 of 10 items passed, 142 s
    PASS  frozen       6 of 6 items passed, 166 s
    PASS  clocks       19 of 19 items passed, 189 s
    PASS  constrained  19 of 19 items passed, 189 s
    PASS  sdc          23 of 23 items passed, 189 s
    PASS  exceptions   3 of 3 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  routing      6 of 6 items passed, 337 s
    PASS  rtl          7 of 7 items passed, 547 s
    PASS  lvs          12 of 12 items passed, 616 s
    PASS  macros       15 of 15 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  mutants      2 of 2 items passed, 1952 s
    PASS  power        5 of 5 items passed, 2001 s
    PASS  ir           2 of 2 items passed, 2088 s
    PASS  gatesim      8 of 8 items passed, 3072 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_ts_mbps=52.171 synth_cells=40635 die_area_um2=4.1479e+06 core_area_um2=4.0619e+06 cell_area_um2=5.701e+05 wire_length_um=2.0595e+06 power_mw=87.589 period_ns=12 setup_slack_ns=0.22577 hold_slack_ns=0.056752 timed_endpoints=41924 exceptions=14 excepted_endpoints=222 max_delays_ns=12
    SIGNOFF PASS vitrel_dem-eco2: 32 passed; not applicable: levels, faults

The record check (16 of 16 items) compared this run's figures with those
that run r17's recorded sign-off wrote into ``runs/signoff.csv``: setup
+0.226 ns (func, ss), hold +0.057 ns at ff, 570,098 um2 of standard cells,
87.59 mW, 779 cells added, none removed, resized or moved, 2,230 nets
rerouted. Slack through the SRAMs rests on their typical-only views and is
an estimate.

Project checks
--------------

From the same ``make signoff``::

    check_floorplan: all checks passed
    ok    flow/power_sources.toml matches the grid's feed points
    ok    8398 of 8398 registers found on the four trees
    ok    0 of 55 spare flops on a clock net or clocked in timing
    ok    clk_core insertion 2.675 to 3.319 ns, skew 0.644 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_adc insertion 1.734 to 1.910 ns, skew 0.176 ns (skew at most 0.5)
    ok    clk_ring insertion 1.343 to 1.422 ns, skew 0.078 ns (skew at most 0.5)
    ok    clk_ts insertion 4.419 to 4.673 ns, skew 0.254 ns (skew at most 0.5)
    clock_report: all checks passed in mode func at ss_100C_1v60
    clock_report: all checks passed in mode func at tt_025C_1v80
    clock_report: all checks passed in mode func at ff_n40C_1v95
    clock_report: all checks passed in mode shift at ss_100C_1v60
    clock_report: all checks passed in mode shift at tt_025C_1v80
    clock_report: all checks passed in mode shift at ff_n40C_1v95
    ok    138 hold buffers, 1381.3 um2 of 570098.0 um2, 0.24% (at most 8.0%)
    scan: left out 55 spare flops (instance names spare_*)
    scan: PASS 8 chains
    reset_x: 251 checks, 0 with an unknown control output
    reset_x: PASS
    check_models: every model agrees with flat timing
    ok    flop: 55 cells, worst 192.2 um from u_ts_fifo.write_pointer\[3\]_reg (at most 200.0)
    ok    nor2: worst 406.2 um from u_ts_fifo.low_word\[16\]_reg inside a channel (at most 450.0)
    ok    55 complete groups of 55 numbered (at least 45)
    check_spares: all checks passed, report in build/eco2/checks/spares.rpt

The lines above are the clock script's ss lines in func mode and the worst
lines of the spare check; the other corners, modes and kinds passed with the
figures of run r17.

Not checked
-----------

The layout picture was not drawn again, since the layout is r17's. No
gate-level scan run other than the project's shift check was made. The
causes of the 337 unreleased nets that the router moved (49 of them clock
nets) remain untraced, as in run r17.
