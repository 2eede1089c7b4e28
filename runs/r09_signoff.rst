r09 Corrected RTL on the L floorplan, routed and signed off
=============================================================

This is the run that the flow at this commit rebuilds: the RTL of commit
a75a507 (stream memory packed below 19,968 words, 512 symbols in M1, the
carrier loop assertion) with register names kept through synthesis, the L
floorplan and the split-tap clk_core tree of run r08, 8 threads. Synthesis
gave 40,732 cells and 8,397 scan flops, 43.97% starting utilization in the
frozen outline. Placement ran 10 minutes, the clock trees 8, global routing
7 and detailed routing 77 (0 violations after three antenna rounds). The
whole sign-off ran with ``--record`` and 11 jobs, and the project's own
checks beside it.

Clock trees
-----------

The split tap held clk_core insertion under 3.5 ns at every pin once
extracted, as run r08 predicted, but the skew at ss misses::

    FAIL  clk_core insertion 2.459 to 3.311 ns, skew 0.852 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 1.392 to 1.878 ns, skew 0.486 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 0.950 to 1.268 ns, skew 0.318 ns (insertion at most 3.5, skew at most 0.7)

The late end is the SRAM write registers, whose leaves trail the register
tree by 0.15 to 0.40 ns already on the estimate. The early end is the
ungated registers that hang above the register tree's root, which the
balancing leaves as built. In shift mode the ts tree arrives 1.942 ns (ss),
1.110 ns (tt) and 0.697 ns (ff) after the core tree's mean, against 0.3 ns.
The shift balance only delays the adc, ring and ts roots, and here the ts
tree is the late one, so nothing moved it.

.. list-table:: clk_core and hold, r07 against r09 (extracted, no derates)
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - clk_core insertion at ss (ns)
     - 3.247 to 5.282
     - 2.459 to 3.311
   * - clk_core skew at ss / tt / ff (ns)
     - 2.035 / 1.221 / 0.799
     - 0.852 / 0.486 / 0.318
   * - Worst hold, sign-off (ns)
     - -0.257 (tt, into survivor_odd)
     - met at every corner in both modes; +0.049 (ff, core to core) in the hold-closure report
   * - SRAM input hold at ff (ns)
     - -0.180
     - +0.183 (M5 and M6 the lowest; M1 to M3 +0.209 to +0.217)
   * - Hold buffers
     - 350, 0.67%
     - 163, 0.30%

Each SRAM clock pin now has its own buffer, clk0 beside its write registers
and clk1 with the read registers, and the macro input hold has its margin at
every corner (hold-closure report). That report's column of launching
register arrivals reads 3.4 to 4.3 ns at ss, above the clock script's
3.311 ns for every register, so it appears to include more than the clock
arrival. It was not looked into, and its difference column is not quoted
here.

ECO stage
---------

The ECO stage ran on the routed database with all three corners' extracted
wires. Before it, the flow counted 709 slew and capacitance violations at
ss, led by the upper levels of the scan enable tree (up to 3.44 ns) and the
test mode net to the root multiplexers. repair_design fixed 143 nets with 26
buffers and 115 resizes, hold repair found nothing to do with clk_ts left
out, 3 tie cells and 1 gate split were added. Its detailed routing then
stopped each time with::

    [ERROR DRT-1231] Pin u_rrc_filter.rails\[1\].line\[72\]_reg/RESET_B does not have access point

Rerouting the neighbours of every cell on a rerouted net as well (15,428
nets) left incremental global routing running for more than 30 minutes, and
it was stopped. A retry that reroutes around the pin that the router names
did not see the pin's name in the captured messages, twice. The final
database is therefore filled from the routed one, and the ECO stage is out
of the path again.

DRC
---

The kit's deck still finds 14 npc.2 markers, although the tie cells are now
padded in the shift stage too. The three markers looked at sit where an
and2_0 abuts an o21ai_0 or o21ai_1 on its left, at (1105.92, 999.36),
(210.30, 1086.38) and (1409.52, 868.78), with no tie cell near. Padding the
and2_0 is the likely remedy and has not been tried.

Not done in this run: the release run from a clean checkout, and the sign-off
verdict with the pending list brought up to date before the run.
