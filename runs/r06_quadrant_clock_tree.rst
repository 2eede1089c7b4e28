r06 Quadrant clock tree for clk_core
====================================

The back end was run on the r04 placement (RTL commit 332a4ab, unchanged
since) with ``make cts``, 8 threads. Four versions of the clk_core tree were
built one after another, each from the same placed database, and timed at
ss_100C_1v60 without derates on the placement's wire estimate (the kit flow's
correlated layer values). The insertion is read from the clock port to every
register and SRAM clock pin of the core tree.

.. list-table:: clk_core tree versions, placement estimate, ss_100C_1v60
   :header-rows: 1

   * - Version
     - Structure below the root mux
     - Gated mean (ns)
     - Insertion (ns)
     - Skew (ns)
   * - A (as in r05)
     - two-buffer trunk, tree builder below the tap, gate, leaf
     - 4.062
     - 3.715 to 4.389
     - 0.674
   * - B
     - three-buffer trunk, three levels grouped by location, gate only
     - 4.465
     - 4.316 to 5.306
     - 0.990
   * - C
     - strongest mux driving the trunk wire, halves, quadrants, two levels
     - 4.094
     - 3.778 to 5.007
     - 1.230
   * - D
     - one trunk buffer, tap, quadrants, two levels, gate only
     - 3.852
     - 3.702 to 4.326
     - 0.624
   * - E (kept)
     - as D, with clkinv_16 for trunk, tap, quadrant and region stages
     - 3.391
     - 3.238 to 3.774
     - 0.536

The tool's own lines of version A's slowest branch show where the time went::

    0.540    0.869 ^ clock_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)        0.299 pF
    0.727    2.756 ^ clkbuf_2_2_0_clock_trunk_1_out/X (clkbuf_16)        0.472 pF, slew 0.710
    0.603    3.359 ^ clkbuf_leaf_34_clock_trunk_1_out/X (clkbuf_16)
    0.374    3.733 ^ u_ts_fifo.map[1].map_gate.gate_cell/GCLK (sdlclkp_4)
    0.321    4.055 ^ clock_leaf_563/X (sky130_fd_sc_hd__clkbuf_8)

The tree builder had put eleven branches on one buffer, and the slow edge cost
the next stage too. A leaf behind every gate added a stage. Version B took
the leaves away, with gates cloned for each group of up to 16 registers within
150 um, but its top buffer drove 17 branches (1.056 pF, 1.364 ns). Version C
let the mux drive the trunk wire and put halves above the quadrants, and the
mux's slow edge (0.692 ns) cost more than the buffer it saved.

Version D has the root mux, one clkbuf_16 beside it driving the trunk wire to
the tap at the centre of the sinks' box (1,964 um), the tap buffer, one
buffer for each quadrant, and two levels grouped by location (at most 8
gates or leaves within 400 um, then at most 12 groups within 1,100 um). The
SRAM leaves join at the upper level, and behind each of them the write gate
and a buffer for clk0 and clk1 stand level with the other gates. Its slowest
branch::

    0.312    0.336 ^ u_clock_reset.core_root.mux_cell/X (mux2_2)
    0.540    0.876 ^ clock_trunk/X (clkbuf_16)             0.297 pF
    0.847    1.723 ^ clock_tap/X (clkbuf_16)               0.407 pF
    0.827    2.549 ^ clock_core_east_north/X (clkbuf_16)   0.347 pF
    0.510    3.060 ^ clock_core_region_190/X (clkbuf_16)
    0.295    3.355 ^ clock_core_group_137/X (clkbuf_16)
    0.355    3.709 ^ ...octant_stage_gate.gate_cell_clone727/GCLK (sdlclkp_4)

Every stage of a clkbuf_16 costs at least 0.27 ns at ss, and the tap and
quadrant buffers, which drive the long wires to the quadrants and the regions,
take 0.85 ns each. Splitting them further adds a stage for each split and
gains less than 0.1 ns by the same arithmetic. A clkbuf_16 is two inverters,
and the first of them adds its own delay at every stage, so version E makes
the four stages from the trunk to the regions clkinv_16. Every path passes
exactly four of them, and the group buffers, gates, SRAM leaves and leaves
stay as they were. That took 0.46 ns off the gated mean.

Version D was routed and taken through sign-off first, while version E was
built. Version E is the one in the flow.

Version D routed and signed off
-------------------------------

Version D was taken through global routing (0 overflow), detailed routing
(0 violations after the antenna rounds), fill and GDS on 8 threads, and the
whole sign-off was run on it (``make signoff`` in a copy of this commit).
The verdict was ``SIGNOFF FAIL``: 23 checks passed and 7 failed.

.. list-table:: Sign-off of version D
   :header-rows: 1

   * - Check
     - Result
     - Cause found
   * - crossings
     - 636 crossings with no entry
     - no ``[[crossing]]`` entries yet; they were added, and the check then
       passed 10 of 10 items on this layout
   * - electrical
     - 2,152 pins over the 0.75 ns slew limit at ss, SRAM dout1 at 72 fF
       against 27.56 fF
     - 1,284 are SCE pins: the gate clones were hung on the scan enable
       leaves after that tree was built, and the placer leaves the net alone
       because it is under case analysis. The SRAM write masks hang on one
       shared tie cell (5.9 ns). The reset ports and two SRAM outputs drive
       long nets unbuffered.
   * - clocks
     - clock pin slew 249.7 ps at tt against 150, 1,611 of 8,653 pins
     - gate clones with up to 16 registers over 150 um
   * - drc
     - 15 npc.2 markers
     - not located in this run; the likely cause is a tie cell legalized
       without its padding in the shift-mode stage, which sets none
   * - gatesim
     - two runs of the final netlist from random state (seed2) fail at 0 ns
     - the testbench's TS receiver checked setup at a TS_CLK edge that the
       random start state made during reset
   * - rtl
     - 611 of 8,567 registers differ or have no partner
     - the flat synthesis renames the deinterleaver's history bits and merges
       equal registers, so the check could not pair them (not solved)
   * - record
     - no row in runs/signoff.csv yet
     - a first recorded run is needed

Setup slack was +0.394 ns and hold slack +0.007 ns over all modes and corners
(sign-off's figures), and power 75.5 mW. The project's clock script measured
the clk_core tree at 3.737 to 4.864 ns with a skew of 1.126 ns at ss and
2.069 to 2.752 ns with 0.683 ns at tt, extracted. The slow gate clones that
broke the clock slew limit are also the late end of the insertion.
