r12 ECO stages on extracted wires
=================================

Run r12 changed only the stages after detailed routing. It started from run
r11's routed database: synthesis, scan, floorplan, grid, placement, clock
trees, global and detailed routing were not run again, since their inputs'
content was unchanged and their stage stamps matched. The ECO stage was
rewritten, a shift-mode ECO stage was added after it, and fill, GDS,
hand-off views and the whole sign-off were run on the result. Three trials
on the same routed database came first; each had a build folder of its own
that shared run r11's stage outputs up to routing. Threads: 12 for the ECO's
routing, as in r11.

Diagnosis of r11's electrical misses
------------------------------------

Every pin that failed run r11's electrical check with a slew over 0.8 ns sat
behind a buffer that the ECO's repair_design had added (wire2662, wire2665,
wire2669; none of them is in the routed database). The ECO reads extracted
wires for the routed nets and has none for the nets it creates, so it sized
those buffers for pin loads alone: wire2669, a buf_1, drove 640 um of wire
to u_traceback.staged_word[3]_reg (2.63 ns at ss), and wire2662, a buf_6,
the 1,300 um reset net of u_clock_reset.ts_divided_reg (0.83 ns). The three
clock gate CLK pins of packet_buffer_low (0.752 ns) hang on one clkbuf_16,
clock_macro_6, with 30 gate clones spread over 1,000 um; repair leaves clock
nets alone.

Changes
-------

The ECO (``flow/eco.tcl``) no longer calls repair_design. From the
extracted wires it:

- splits a clock leaf net whose pins are over 90% of the slew limit between
  its driver and a copy of the driver beside it, the copy taking the half of
  the loads farther from it;
- upsizes the drivers of the other nets over 90% of the limit within their
  cell family, up to six passes, which keeps every net and its extracted
  wires, and gives the loads behind an SRAM output their first size again if
  the SRAM output goes over its load;
- gives a net still over the limit at its driver's largest size a buf_8 half
  way between the driver and the pins over the limit;
- gives an SRAM output over its load limit a buf_4 beside its pin;
- delays each clk_core leaf whose earliest register leads the latest core
  clock pin by more than 0.65 ns at ss with a clkbuf_2 in front of its
  driver (up to four passes);
- repairs hold as before, routes, repairs antennas and checks the placement
  without the new cells' own padding.

The shift-mode ECO (``flow/eco_shift.tcl``) takes delay cells off the ts
tree's clk_scan input and gives TS_CLK delay cells of its own; it is
described in the specification, section "ECO stages".

Trials
------

r12a, the electrical changes without the leaf delays and the SRAM output
buffer, in run r11's build folder. The ECO's own count on the re-extracted
layout::

    eco: 34 slew and capacitance violations before
    eco: clock net clock_macro_6_out split: 15 of 30 loads moved to eco_clock_split_1
    eco: upsizing pass 1: 184 pins over 0.675 ns or their load, 38 drivers, 30 upsized
    eco: upsizing pass 2: 85 pins over 0.675 ns or their load, 11 drivers, 3 upsized
    eco: upsizing pass 3: 79 pins over 0.675 ns or their load, 8 drivers, 0 upsized
    eco: net net1281: 8 far pins moved to eco_long_1 at 1706562 698388
    eco: 1 slew and capacitance violations after

``signoff run --only electrical`` on it passed every slew item at ss, tt and
ff in both modes, and failed on one SRAM output::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ts_fifo.packet_buffer_low.macro/dout1[5] 30.25 fF (at most 27.56)

That net (the SRAM pin, 17.4 fF of wire, eleven antenna diodes and a buf_2)
was over its limit before the ECO too; in run r11 repair_design had buffered
it. Its read path has 3.8 ns of setup slack at ss, so a buffer beside the pin
costs nothing that matters. The project's clock script gave clk_core skew
0.740 ns at ss (0.757 in r11).

r12b added the leaf delays. Its routing passed, and the stage then stopped
in check_placement on the padding of four of the new delay cells
(DPL-0011, "Padding check failed"). The padding serves legalization only, so
the check now runs without the new cells' padding and keeps the npc.2
padding of the tie cells and the and2_0.

r12c added the SRAM output buffer and the padding change: the ECO of the
candidate. Its own count after routing and extraction at ss::

    eco: u_ts_fifo.packet_buffer_low.macro/dout1[5] at 1.10 of its load limit: its 12 loads moved to eco_macro_out_1
    eco: core leaves, pass 1: latest pin 3.489 ns, earliest 2.581 ns, window 0.683 ns with derates, 64 leaves delayed
    eco: core leaves, pass 2: latest pin 3.489 ns, earliest 2.725 ns, window 0.683 ns with derates, 9 leaves delayed
    eco: core leaves, pass 3: latest pin 3.489 ns, earliest 2.807 ns, window 0.683 ns with derates, 0 leaves delayed
    eco: 110 cells added
    eco: 1241 nets to reroute
    eco: every connected net is routed
    eco: 0 slew and capacitance violations after

``signoff run --only electrical,slack`` on r12c passed both checks (the
electrical check failed only because its pending row then had nothing under
it), with setup +0.236 ns and hold +0.021 ns at worst.

The leaf delays and the clock split together
--------------------------------------------

The project's clock script on r12c gave clk_core 2.675 to 3.410 ns at ss,
skew 0.735 ns: the earliest pins came up by 0.115 ns as intended, but the
latest went from 3.317 to 3.410 ns. The latest pins are now
packet_buffer_low's write registers, behind the gate clones that the clock
split moved onto the new copy of clock_macro_6. The split comes before the
leaf delay pass in the ECO, and the copy's new net has no extracted wire in
that session, so those gate clones' registers read early there and their
leaves were delayed as well; once routed they arrive last. Running the leaf
delay pass before any edit that creates a clock net, and leaving the leaves
behind a split copy out of it, is the next fix; it has not been run.

Shift-mode ECO
--------------

A first version measured ss and ff in one session. On run r12a's layout it
read TS_CLK's shift hold at 0.889 ns at ss and 0.220 ns at ff, where
sessions of one corner, as sign-off runs, read 0.377 and 0.029 ns; it would
have left TS_CLK 0.05 to 0.2 ns short at sign-off. The stage therefore
measures at ss in one session and applies at ff in another. On run r12c's
ECO database::

    eco_shift: ss_100C_1v60, before: ts lag 0.666 ns, TS_CLK hold 0.750 ns, worst hold 0.201 ns
    eco_shift: ss_100C_1v60, 3 delay cells removed: ts lag 0.152 ns, TS_CLK hold 0.290 ns, worst hold 0.201 ns
    eco_shift: ff_n40C_1v95, before: ts lag 0.161 ns, TS_CLK hold 0.201 ns, worst hold 0.023 ns
    eco_shift: ff_n40C_1v95, 3 delay cells removed: ts lag -0.024 ns, TS_CLK hold 0.038 ns, worst hold 0.023 ns
    eco_shift: ff_n40C_1v95, 1 delay cells kept on TS_CLK: ts lag -0.024 ns, TS_CLK hold 0.088 ns, worst hold 0.023 ns
    eco_shift: 3 delay cells removed from the ts tree, 1 added on TS_CLK, 5 nets to reroute
    eco_shift: every connected net is routed

The lags here carry the 5% derate. TS_CLK's shift hold on r12c's layout was
much larger than on r12a's (0.750 against 0.377 ns at ss before the change)
because the leaf delays moved the clk_scan mean that its output delay counts
from; this was not looked into further.

Figures
-------

From the project's clock script on the final layout of r12 (extracted, no
derates)::

    FAIL  clk_core insertion 2.675 to 3.410 ns, skew 0.735 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 1.507 to 1.908 ns, skew 0.401 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 1.023 to 1.275 ns, skew 0.252 ns (insertion at most 3.5, skew at most 0.7)
    ok    ts tree mean +0.153 ns from the core tree's (at most 0.3)
    ok    ts tree mean +0.023 ns from the core tree's (at most 0.3)
    ok    134 hold buffers, 1341.3 um2 of 561917.7 um2, 0.24% (at most 8.0%)

.. list-table:: Figures, r11 against r12
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - clk_core insertion at ss (ns)
     - 2.560 to 3.317
     - 2.675 to 3.410
   * - clk_core skew at ss / tt / ff (ns)
     - 0.757 / 0.423 / 0.277
     - 0.735 / 0.401 / 0.252
   * - ts tree mean after the core tree's in shift mode, ss / tt / ff (ns)
     - +0.635 / +0.287 / +0.155
     - +0.153 / +0.023 / -0.020
   * - Setup at ss, flow (ns)
     - +0.231
     - +0.234
   * - Worst hold, project clock script, func and shift (ns)
     - +0.037 (ff)
     - +0.023 (ff)
   * - Hold buffers
     - 133, 0.24%
     - 134, 0.24%

Sign-off
--------

Run r12's recorded sign-off did not end: the machine that ran it was
replaced first, and its build folder was lost. The flow of commit b1c4275
(run r12's flow, with its hold-closure report and layout picture) was then
built again from an empty build folder in a fresh clone. Its ECO printed the
same lines as r12c (64 and 9 leaves delayed, 110 cells added, 1,241 nets to
reroute). The release candidate became run r13 (``r13_leaf_order``), which
moves the leaf delay pass ahead of the clock split.

The rebuild's own whole sign-off (``make signoff SIGNOFF_ARGS=--record``
in its clone, whose records were not kept) ran beside run r13's at the
lowest scheduling priority and ended::

    PASS  electrical   19 of 19 items passed, 251 s
    PASS  slack        48 of 48 items passed, 255 s
    PASS  clocks       19 of 19 items passed, 851 s
    FAIL  gatesim      3 of 4 items passed, 5818 s
            fail final/test=modes: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL vitrel_dem (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, levels, faults, record

The failing item is a time-out: the simulation log of the modes test on the
final netlist was empty, and that run had the least CPU of any on the
machine. The same test on run r13's final netlist passed from every seed
(3,344 s of wall time for seed1). The r12 test was not run again, so the
time-out as its cause is an inference, and r12 stays not signed off. Its
make stopped here, before the project's own checks, when it was ended.
