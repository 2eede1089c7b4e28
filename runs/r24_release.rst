r24 Release 1.3.1 release run from an empty build folder
========================================================

Run r24 is the release run of release 1.3.1. A fresh clone of commit 1e931f0
(run r23's records commit 63b8768 with later changes to documents and to
the ``sram-report-derated`` target, which no part of ``make signoff``
reads), with ``build/`` linked to an empty folder and the locked limits
beside the clone, ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=12`` without a break on a machine of 15 cores, with no other
run beside it. Make built the base (release 1.1's layout) from synthesis
on, applied release 1.2's functional ECO, made release 1.3's tape-out ECO on
its final database, wrote release 1.3.1's hand-off, ran the whole sign-off
of ``vitrel_dem-eco2-sram`` with ``--release`` and then the project's own
checks. It started at 11:46:06 and its log was last written at 14:03:52,
2 h 17 min 46 s later. No failure line and no make error stand in the log.
The run was not wrapped in ``/usr/bin/time``, so neither its exit status
nor its peak memory was recorded by a timer; ``make handoff-checksums``,
run in the same clone afterwards, is not part of the timed run.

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
     - 11:46:07
     - 39 s
   * - scan, floorplan, grid
     - 11:46:46
     - 17 s
   * - placement
     - 11:47:03
     - 4 min 42 s
   * - clock trees (func, then shift)
     - 11:51:45
     - 4 min 3 s
   * - global routing
     - 11:55:48
     - 3 min 9 s
   * - detailed routing with antenna rounds
     - 11:58:57
     - 20 min 26 s
   * - extraction and electrical ECO (one attempt)
     - 12:19:23
     - 18 min 39 s
   * - shift-mode ECO
     - 12:38:02
     - 2 min 55 s
   * - fill, extraction, GDS of the base
     - 12:40:57
     - 1 min 26 s
   * - synthesis of the patched RTL, cone comparison, scan trace
     - 12:42:23
     - 55 s
   * - release 1.2's functional ECO
     - 12:43:18
     - 7 min 29 s
   * - tape-out ECO
     - 12:50:47
     - 9 min 52 s
   * - rerouted-net comparison and GDS
     - 13:00:39
     - 21 s
   * - release 1.3.1's hand-off (SDC and their read-back, six Liberty
       models, scan chains), one mode and corner a session
     - 13:01:00
     - 4 min 58 s
   * - whole sign-off, 12 jobs
     - 13:05:58
     - 50 min 48 s
   * - project checks, the SRAM corner report among them
     - 13:56:46
     - 7 min 6 s

Release 1.3's final database was reached 1 h 15 min after the start, and
the sign-off, whose gate-level runs of the modes test end last, took
51 min. Run r18, release 1.3's release run on the same machine, took
2 h 29 min; each stage here took about the same time or less, and the
difference was not looked into.

The layout
----------

The DEF files of the base, of release 1.2's ECO and of the tape-out ECO are
byte for byte those of release run r18 (compared with ``cmp`` against r18's
build folder on the same machine). ``make handoff-checksums`` in this
clone wrote the sums that the integration notes list, line for line::

    a02553b856a2df28d505b7444190d0c82b8e1407b6c2ecf7f16fc3eb8f20183a  vitrel_dem.def
    d7ac69929698b7ac36bca596149f28cb5fb23843e4ef497634d6b8a56af0ca90  vitrel_dem.v
    ac8fe88c1bbeff774f7f746309676aa6ec2fc650fd9ca11476b10b9647b5243e  vitrel_dem_ss_100C_1v60.spef without *DATE
    e5e49b17011c2149ec7e1194f50bb0e9dd961672b0b3d460659e2304fc00246b  vitrel_dem_tt_025C_1v80.spef without *DATE
    2d1a665526a7baf967f4b10a612360c0c1189d6647313eae060e1bb5019cce25  vitrel_dem_ff_n40C_1v95.spef without *DATE
    d3b8930574536d3d240c3ac335209fc3932226b4e2ff134cd9f92a66028d5c95  vitrel_dem.gds with its dates zeroed

The LEF, the six timing models, both SDC files and the chain definition
that the run wrote in ``build/release-1.3.1/handoff/`` are byte for byte the
committed ``views/``. The SRAM corner report's four tables, the model
check's table and the spare check's report are byte for byte those of
run r23. Every figure below therefore equals run r23's
(``runs/r23_sram_derate_candidate.rst``), and the ECO stages' own lines
equal release run r18's (``runs/r18_release.rst``).

Sign-off
--------

The tool's own lines (``build/release-1.3.1/signoff_run.log``; notes left
out)::

    signoff 1.6d: vitrel_dem-eco2-sram (block, sky130hd)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  crossings    10 of 10 items passed, 77 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  corners      12 of 12 items passed, 109 s
    PASS  slack        48 of 48 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 111 s
    PASS  bench        10 of 10 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  frozen       6 of 6 items passed, 172 s
    PASS  clocks       19 of 19 items passed, 238 s
    PASS  constrained  19 of 19 items passed, 241 s
    PASS  exceptions   3 of 3 items passed, 246 s
    PASS  sdc          23 of 23 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 327 s
    PASS  routing      6 of 6 items passed, 360 s
    PASS  macros       15 of 15 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 552 s
    PASS  lvs          12 of 12 items passed, 771 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  power        5 of 5 items passed, 2051 s
    PASS  ir           2 of 2 items passed, 2133 s
    PASS  gatesim      8 of 8 items passed, 3044 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_ts_mbps=52.171 synth_cells=40635 die_area_um2=4.1479e+06 core_area_um2=4.0619e+06 cell_area_um2=5.701e+05 wire_length_um=2.0595e+06 power_mw=87.589 period_ns=12 setup_slack_ns=0.22577 hold_slack_ns=0.056752 timed_endpoints=41924 exceptions=14 excepted_endpoints=222 max_delays_ns=12
    SIGNOFF PASS vitrel_dem-eco2-sram: 32 passed; not applicable: levels, faults

The record check (16 of 16 items) compared this run's figures with those
that run r23's recorded sign-off wrote into ``runs/signoff.csv`` under
``vitrel_dem-eco2-sram``: setup +0.226 ns (func, ss), hold +0.057 ns at ff,
570,098 um2 of standard cells, 87.59 mW. Slack through the SRAMs rests on
their typical-only views under the SRAM corner derate and is an estimate.

Project checks
--------------

From the same ``make signoff``::

    check_floorplan: all checks passed
    ok    flow/power_sources.toml matches the grid's feed points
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
    hold_share: passed
    scan: PASS 8 chains
    reset_x: PASS
    check_models: every model agrees with flat timing
    ok    flop: 55 cells, worst 192.2 um from u_ts_fifo.write_pointer\[3\]_reg (at most 200.0)
    ok    nor2: worst 406.2 um from u_ts_fifo.low_word\[16\]_reg inside a channel (at most 450.0)
    ok    55 complete groups of 55 numbered (at least 45)
    check_spares: all checks passed, report in build/eco2/checks/spares.rpt
    sram_corners: ok every SRAM path meets constraints/vitrel_dem_sram_derate.sdc, worst slack 0.230 ns

The clock lines are the clock script's ss lines in func mode, and the
spare lines the worst of each limit; the other corners, modes and kinds
passed with the figures of run r23. The SRAM corner report's four corner
sessions each ended ``ok``, with the clock-to-dout multiples at zero read
slack of run r19 (8.71 on M5 to 12.76 on M1).

Corrections found while writing this record
-------------------------------------------

The SRAM corner report names each macro by its instance. Its multiple of
8.71 belongs to ``u_ts_fifo.packet_buffer_low``, which the floorplan check
places as M5, and 9.48 to ``u_ts_fifo.packet_buffer_high`` (M6). Run r19's
two per-macro tables, the specification's table of read margins and design
review R34 had given M5 and M6 each other's figures, and run r23's record
put the derated SRAM report's worst input at M6's csb pins, where the
report names packet_buffer_low (M5). They were put right with this
record. No figure changed, only the macro that it is given to.

The tape-out ECO's log reads ``GRT-0015 Inserted 28 diodes``, where run
r17's record says that the antenna repair added none. The frozen check's
cell lists in this build (``frozen/start.txt`` and ``frozen/final.txt`` in
the sign-off folder) hold 1,938 diode_2 cells at the start and 1,966 at the
end, and 267,971 and 267,741 fill cells, while its figures read 779 cells
added and none removed: the figures leave out antenna diodes and fill. With
the diodes the ECO added 807 cells, under the goal of 924.

Not checked
-----------

The layout picture was not drawn again, since the layout is run r18's. No
gate-level scan run other than the project's shift check was made. The SRAM
corner report times func mode only, as in run r23. The open items of the
README stand as run r23 left them.
