r15 Release 1.2 release run from an empty build folder
======================================================

Run r15 is the release run of release 1.2. A fresh clone of commit e2254a7
(run r14's candidate with its records), with ``build/`` linked to an empty
folder and the locked limits beside the clone, ran ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` without a break on a machine of 15
cores. Make built the base (release 1.1's layout) from synthesis on, applied
the functional ECO, wrote the views, ran the ECO's whole sign-off with
``--release`` and then the project's own checks. It ended with exit status 0
after 4 h 38 min 51 s (peak memory 7.4 GB).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Started
     - Time
   * - synthesis
     - 04:48:21
     - 1 min 43 s
   * - scan, floorplan, grid
     - 04:50:04
     - 43 s
   * - placement
     - 04:50:47
     - 11 min 45 s
   * - clock trees (func, then shift)
     - 05:02:32
     - 9 min 56 s
   * - global routing
     - 05:12:28
     - 12 min 8 s
   * - detailed routing with antenna rounds
     - 05:24:36
     - 66 min 53 s
   * - extraction and electrical ECO (one attempt)
     - 06:31:29
     - 54 min 34 s
   * - shift-mode ECO
     - 07:26:03
     - 8 min 32 s
   * - fill, extraction, GDS of the base
     - 07:34:35
     - 3 min 43 s
   * - synthesis of the patched RTL, cone comparison, scan trace
     - 07:38:18
     - 2 min 24 s
   * - functional ECO
     - 07:40:42
     - 17 min 5 s
   * - GDS and hand-off views of the ECO'd layout
     - 07:57:47
     - 10 min 50 s
   * - whole sign-off, 12 jobs
     - 08:08:37
     - 65 min 18 s
   * - project checks
     - 09:14:06
     - 13 min 6 s

Detailed routing and the electrical ECO together take 2 h 1 min of the
4 h 39 min, and the sign-off, whose gate-level bench ends last (3,914 s), a
further 65 min. The run fits in six hours, so no stage was made cheaper.

The base
--------

The base's final stage gave 561,840.1 um2 of standard cells, the figure of
run r13, and the ECO stage found 84,767 cells and 267,931 fill cells in it,
as in run r14. The sign-off's rebuilt check (10 of 10 items) compares the
views of this base with release 1.1's in ``views/release-1.1/``. The cone
comparison gave the same patch as run r14::

    cone_diff: 3943 endpoints differ in structure, 27 in function
    cone_diff: 27 endpoints changed, 3 added, 0 removed
    cone_diff: 1 registers added, 0 removed, 48 gates copied

and the functional ECO the same edits::

    eco_func: 49 cells added by the patch, 1 of them registers
    eco_func: 44 cells and 44 nets removed as dead logic, listed in build/eco/final/removed_cells.txt
    eco_func: 1 buffers added on the new cells' nets by slew and load repair
    eco_func: 0 hold delay cells added
    eco_func: 267847 fill cells kept, 84 removed, 124 new ones in the gaps beside new cells
    eco_func: no pin over its slew or load limit at any corner

The hand-off LEF written by this run is byte for byte the committed
``views/vitrel_dem.lef``.

Sign-off
--------

The tool's own lines (``build/eco/signoff_run.log``; notes left out)::

    signoff 1.6d: vitrel_dem-eco (block, sky130hd)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  crossings    10 of 10 items passed, 168 s
    PASS  antenna      1 of 1 items passed, 202 s
    PASS  bench        9 of 9 items passed, 250 s
    PASS  grid         7 of 7 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  placement    4 of 4 items passed, 278 s
    PASS  parasitics   3 of 3 items passed, 323 s
    PASS  electrical   19 of 19 items passed, 323 s
    PASS  slack        48 of 48 items passed, 330 s
    PASS  corners      12 of 12 items passed, 331 s
    PASS  frozen       6 of 6 items passed, 410 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  routing      6 of 6 items passed, 781 s
    PASS  exceptions   3 of 3 items passed, 946 s
    PASS  constrained  19 of 19 items passed, 946 s
    PASS  clocks       19 of 19 items passed, 946 s
    PASS  sdc          23 of 23 items passed, 947 s
    PASS  lvs          12 of 12 items passed, 1824 s
    PASS  rtl          7 of 7 items passed, 1979 s
    PASS  macros       15 of 15 items passed, 2255 s
    PASS  drc          3 of 3 items passed, 2524 s
    PASS  power        5 of 5 items passed, 3102 s
    PASS  mutants      2 of 2 items passed, 3252 s
    PASS  ir           2 of 2 items passed, 3265 s
    PASS  gatesim      6 of 6 items passed, 3914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_ts_mbps=52.171 synth_cells=40635 die_area_um2=4.1479e+06 core_area_um2=4.0619e+06 cell_area_um2=5.6188e+05 wire_length_um=2.0523e+06 power_mw=87.532 period_ns=12 setup_slack_ns=0.24207 hold_slack_ns=0.057046 timed_endpoints=41924 exceptions=14 excepted_endpoints=222 max_delays_ns=12
    SIGNOFF PASS vitrel_dem-eco: 32 passed; not applicable: levels, faults

The figures that it compared with ``runs/signoff.csv`` (record, 16 of 16
items) are those of run r14: setup +0.242 ns (func, ss), hold +0.258 /
+0.138 / +0.057 ns at ss / tt / ff in func mode and +0.308 / +0.138 /
+0.057 ns in shift mode, 561,875 um2 of standard cells, 87.53 mW, IR drop
0.44%, 50 cells added, 44 removed, none resized or moved, 199 nets rerouted.
The mutants check lists six survivors, the same as in run r14
(``runs/mutants.rst``). Slack through the SRAMs rests on their typical-only
views and is an estimate.

Project checks
--------------

From the same ``make signoff``::

    ok    floorplan L places 6 macros
    check_floorplan: all checks passed
    ok    flow/power_sources.toml matches the grid's feed points
    ok    clk_core insertion 2.675 to 3.301 ns, skew 0.626 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_ring insertion 1.343 to 1.420 ns, skew 0.078 ns (skew at most 0.5)
    clock_report: all checks passed in mode func at ss_100C_1v60
    clock_report: all checks passed in mode func at tt_025C_1v80
    clock_report: all checks passed in mode func at ff_n40C_1v95
    clock_report: all checks passed in mode shift at ss_100C_1v60
    clock_report: all checks passed in mode shift at tt_025C_1v80
    clock_report: all checks passed in mode shift at ff_n40C_1v95
    ok    138 hold buffers, 1381.3 um2 of 561875.1 um2, 0.25% (at most 8.0%)
    scan: chain 6 ring length 116 (0 falling) shifts in order
    scan: PASS 8 chains
    reset_x: 251 checks, 0 with an unknown control output
    reset_x: PASS
    check_models: every model agrees with flat timing

The model check's table (45 rows of port group, mode and corner) gives the
same figures as run r14's (``runs/r14_timing_models.rst``), at most 28 ps
between model and flat timing.
