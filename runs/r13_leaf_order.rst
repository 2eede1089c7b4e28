r13 Leaf delays before the clock split
======================================

Run r13 is the fifth layout to be judged on clk_core skew at ss, and the
first to meet it. It changes one thing against run r12: the ECO's leaf delay
pass runs before the clock split and the other electrical edits instead of
after them (``flow/eco.tcl``).

How it was built
----------------

The machine that held run r12's build folder was replaced, so the flow was
built again from an empty build folder in a fresh clone of commit b1c4275
(run r12's flow), with 8 threads for placement and 12 for the later stages.
Synthesis, scan, floorplan, grid, placement, clock trees, global and
detailed routing gave the same figures as runs r10 to r12 (76,927 instances
after placement, setup +0.173 ns at ss after routing, 84,702 instances); the
detailed routing took 35 minutes on a machine with no other run. That
build's routed database, with every stage before the ECO, was copied into a
second build folder, and the ECO, the shift-mode ECO, fill, GDS and the
project's clock script were run there from a clone with the changed
``flow/eco.tcl``. The stage stamps hash content, so no stage before the ECO
ran again. The two ECOs ran side by side, 12 threads each.

Cause
-----

Run r12's record gives it: the clock split puts a copy of
``clock_macro_6`` beside it and moves half of its 30 gate clones onto a new
net, which has no extracted wire in the ECO's session. The leaf delay pass
ran after the split, read those gate clones' registers early on the new
net's pin loads, and delayed them too; routed, they arrived last (3.410 ns
at ss, skew 0.735 ns).

Fix
---

The leaf delay pass now runs first, while every clock net still has its
extracted wires, and the split, the upsizing and the buffers come after it.
The ECO's own lines (compare run r12's record, where the pass came last)::

    eco: core leaves, pass 1: latest pin 3.489 ns, earliest 2.688 ns, window 0.683 ns with derates, 53 leaves delayed
    eco: core leaves, pass 2: latest pin 3.489 ns, earliest 2.807 ns, window 0.683 ns with derates, 0 leaves delayed
    eco: clock net clock_macro_6_out split: 15 of 30 loads moved to eco_clock_split_1
    eco: 94 cells added
    eco: 1184 nets to reroute
    eco: every connected net is routed
    eco: 0 slew and capacitance violations after

53 leaves were delayed in place of 73, and the ECO added 94 cells in place
of 110. The shift-mode ECO then removed the same three delay cells from the
ts tree's clk_scan input and kept two clkbuf_2 on TS_CLK (one in run r12)::

    eco_shift: ff_n40C_1v95, 2 delay cells kept on TS_CLK: ts lag -0.024 ns, TS_CLK hold 0.130 ns, worst hold 0.057 ns
    eco_shift: 3 delay cells removed from the ts tree, 2 added on TS_CLK, 6 nets to reroute

Figures
-------

From the project's clock script (``make check-routed``) on run r13's final
layout, extracted, no derates; every check it makes passed::

    ok    clk_core insertion 2.675 to 3.301 ns, skew 0.626 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 1.507 to 1.867 ns, skew 0.360 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 1.023 to 1.259 ns, skew 0.236 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_scan/core insertion 2.840 to 3.466 ns, skew 0.626 ns (skew at most 0.7)
    ok    ts tree mean +0.154 ns from the core tree's (at most 0.3)
    ok    138 hold buffers, 1381.3 um2 of 561840.1 um2, 0.25% (at most 8.0%)

.. list-table:: Figures, r12 against r13
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - clk_core insertion at ss (ns)
     - 2.675 to 3.410
     - 2.675 to 3.301
   * - clk_core skew at ss / tt / ff (ns)
     - 0.735 / 0.401 / 0.252
     - 0.626 / 0.360 / 0.236
   * - Other trees' skew at ss: adc, ring, ts (ns)
     - 0.175, 0.077, 0.254
     - 0.175, 0.077, 0.254
   * - Tree means after the core tree's in shift mode at ss: adc, ring, ts (ns)
     - +0.112, -0.011, +0.153
     - +0.113, -0.010, +0.154
   * - Setup at ss, func / shift (ns)
     - +0.234 / +3.585
     - +0.241 / +3.588
   * - Hold at ss / tt / ff, func (ns)
     - not kept / not kept / +0.023
     - +0.268 / +0.138 / +0.057
   * - Hold at ss / tt / ff, shift (ns)
     - not kept / not kept / +0.023
     - +0.203 / +0.075 / +0.057
   * - TS_CLK's shift hold at ff, shift-mode ECO's session (ns)
     - +0.088 (one delay cell)
     - +0.130 (two delay cells)
   * - Hold buffers
     - 134, 0.24%
     - 138, 0.25%
   * - Standard-cell area (um2)
     - 561,908
     - 561,840

The slacks in this table come from the project's clock script, one corner a
session, with the SRAMs' typical-only views, so those that include a macro
path are estimates. Run r12's column gives only the figures that its record
kept. The latest clk_core pins were not listed by name in this run.

Sign-off
--------

The views of this layout were copied into ``views/`` and committed with the
empty pending list as the candidate, commit 383c541. The clone was moved to
it (no stage ran again; only the hand-off folder was copied anew), and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran the whole
sign-off and then the project's own checks, all of which passed. The
sign-off took 84 minutes, the gate-level bench the last to end (5,048 s),
while the r12 rebuild's own sign-off ran beside it at low priority::

    PASS  electrical   19 of 19 items passed, 329 s
    PASS  slack        48 of 48 items passed, 335 s
    PASS  clocks       19 of 19 items passed, 874 s
    PASS  lvs          12 of 12 items passed, 1629 s
    PASS  rtl          7 of 7 items passed, 2494 s
    PASS  drc          3 of 3 items passed, 2723 s
    PASS  gatesim      4 of 4 items passed, 5048 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vitrel_dem: 29 passed; not applicable: lock, frozen, levels, faults, record

Its items at the limits::

    setup/func/ss_100C_1v60   0.24206 ns, u_branch_metric.read_pointer[0]_reg/Q to u_acs_array.group[4].metric_gate.gate_cell_clone71/GATE
    hold/func/ff_n40C_1v95    0.057046 ns, u_traceback.octant_stage[14]_reg/Q to u_traceback.octant_bank[22].bank[14]_reg/D
    hold/func/tt_025C_1v80    0.1378 ns, u_traceback.octant_bank[29].bank[13]_reg/Q to u_traceback.octant_bank[28].bank[13]_reg/SCD
    slew/func/ss_100C_1v60    0 pins over; worst u_traceback.survivor_even.macro/addr1[6] 0.7341 ns (at most 0.75)
    capacitance/func/ss_100C_1v60  0 pins over; worst u_ts_fifo.packet_buffer_low.macro/dout1[31] 25.77 fF (at most 27.56)
    port_skew/shift/ss_100C_1v60/clk_scan  0.24888 ns (at most 1.2)
    slew/func/tt_025C_1v80 (clock pins)     138.48 ps (at most 150)

The lock check was not applicable in the clone, which had no locked limits
beside it to compare with; ``signoff run
signoff/vitrel_dem.toml --only lock`` in the project's checkout, with the
candidate's ``signoff/`` files, passed 2 of 2 items. The hold-closure report
(``doc/hold_closure.rst``) was written from this layout by ``make
hold-closure RUN_LABEL=r13``.
