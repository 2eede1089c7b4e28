r11 Release candidate from an empty build folder
=================================================

This run was made in a fresh clone with ``build/`` linked to an empty
folder, so every stage from synthesis on was rebuilt. The clone was made at
commit fe3f468 and started with ``make place``. Before each later stage
began, the clone was moved forward to the commit that carried that stage's
change: the clock tree scripts (42da14b) before the tree stage, and the
ECO's restart and its narrower edits (deb29e4, e28c518) before the ECO
stage. None of those commits changed an input of a stage that had already
run, which the stage stamps confirm (each stage reran once, when its inputs
first changed). The candidate commit adds only the views, the pending list
and the notes on top of that flow, and ``make signoff
SIGNOFF_ARGS=--record`` was then run in the same clone. Synthesis gave the
same netlist as run r09 byte for byte, and placement the same figures as run
r10 (44.54% after repair, 76,927 instances).

Stage times, with run r10 sharing the machine until its routing ended:
synthesis 3 minutes, scan, floorplan and grid 2, placement 17, clock trees
12, global routing 14, detailed routing 74, extraction and ECO 40, fill and
GDS 3, hand-off views about 20.

Clock trees
-----------

The leaf delay pass now measures each leaf against the latest core clock
pin rather than the gated mean, and delays a leaf whose earliest register
leads that pin by more than 0.45 ns. The shift stage first takes off the
buf_8 chain that functional repair had laid on clk_scan toward the ts
multiplexer (four buffers), which had sent the ts repeaters across the block
and back, and then brings every tree up to the latest mean, holding the ts
tree 0.12 ns later at ss and ff for TS_CLK's output hold. From the project's
clock script on the extracted layout::

    FAIL  clk_core insertion 2.560 to 3.317 ns, skew 0.757 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 1.455 to 1.877 ns, skew 0.423 ns (insertion at most 3.5, skew at most 0.7)
    ok    clk_core insertion 0.989 to 1.266 ns, skew 0.277 ns (insertion at most 3.5, skew at most 0.7)
    FAIL  ts tree mean +0.635 ns from the core tree's (at most 0.3)
    ok    ts tree mean +0.287 ns from the core tree's (at most 0.3)
    ok    ts tree mean +0.155 ns from the core tree's (at most 0.3)

.. list-table:: Clock figures, r09 against r11 (extracted, no derates)
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - clk_core insertion at ss (ns)
     - 2.459 to 3.311
     - 2.560 to 3.317
   * - clk_core skew at ss / tt / ff (ns)
     - 0.852 / 0.486 / 0.318
     - 0.757 / 0.423 / 0.277
   * - clk_core skew on the tree stage's estimate, ss (ns)
     - 0.563
     - 0.450
   * - ts tree mean after the core tree's in shift mode, ss / tt / ff (ns)
     - +1.942 / +1.110 / +0.697
     - +0.635 / +0.287 / +0.155
   * - Port registers from the clk_scan mean, ss (ns, sign-off, at most 1.2)
     - 2.145
     - 0.648
   * - Clock pin slew at tt (ps, sign-off)
     - 133.5
     - 138.5
   * - Hold buffers
     - 163, 0.30%
     - 133, 0.24%

Extraction widened the clk_core spread by 0.31 ns, about as much as in run
r09, so the 0.45 ns window of the tree stage was not enough at ss. The
sign-off's port register window in shift mode passes now, so its pending row
was removed before the recorded run.

Electrical and ECO
------------------

Before the ECO the routed layout had 34 slew and load violations at ss; the
ECO's repair resized 32 cells and added 9 buffers, and its detailed routing
passed on the first attempt with 0 violations::

    eco: 34 slew and capacitance violations before
    eco: 41 cells added
    eco: 627 nets to reroute
    eco: every connected net is routed
    eco: 41 slew and capacitance violations after

Two of the added buffers made things worse. wire2669 is a buf_1 beside the
driver of decision_bits[35] whose far load, u_traceback.staged_word[3]_reg,
sits 640 um away, and it drives 143.6 fF with a 2.63 ns slew at ss; wire2665
drives the octant_stage_gate enable to its 12 clones at 1.09 ns. The likely
cause is that the ECO reads extracted parasitics for the routed nets and has
none for the nets it creates, so such a buffer can look fine to it; this was
not checked further. The sign-off's electrical check before the recorded
run::

    fail slew/func/ss_100C_1v60: 41 pins over; worst ANTENNA_115/DIODE 2.634 ns (at most 0.75), u_traceback.staged_word[3]_reg/D 2.634 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire2669/X 143.6 fF (at most 81.49)
    fail slew/func/tt_025C_1v80: 3 pins over; worst ANTENNA_115/DIODE 1.577 ns (at most 0.75)

Every port has a buffer now, fanout passes everywhere, and no SRAM output is
over its load (the worst, packet_buffer_low dout1[31], 23.76 fF against
27.56 at ff).

Worst paths
-----------

From the sign-off's timing reports of the final layout (5% derates on cells
and nets, 10% on the SRAMs, locked uncertainty):

.. list-table:: Worst setup and hold path at each corner, run r11
   :header-rows: 1

   * - Mode, corner, check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - func ss setup
     - u_branch_metric.read_pointer[0]_reg
     - u_acs_array.group[4].metric_gate.gate_cell_clone71
     - +0.232
   * - func ss hold
     - u_clock_reset.ring_reset.stage2_reg
     - request_write_reg (removal)
     - +0.268
   * - func tt setup
     - u_rs_decoder.codeword_buffer.macro
     - u_rs_decoder.byte_stored[6]_reg
     - +4.006
   * - func tt hold
     - u_ts_fifo.pack[1][1]_reg
     - u_ts_fifo.packet_buffer_low.write_data_q[9]_reg
     - +0.101
   * - func ff setup
     - u_rs_decoder.codeword_buffer.macro
     - u_rs_decoder.byte_stored[6]_reg
     - +4.464
   * - func ff hold
     - u_ts_fifo.pack[1][1]_reg
     - u_ts_fifo.packet_buffer_low.write_data_q[9]_reg
     - +0.036
   * - shift ss setup
     - rst_core_n
     - TS_DATA[4]_reg (recovery)
     - +3.931
   * - shift ss hold
     - response_data[7]_reg
     - u_ring_interface.read_data[7]_reg
     - +0.293
   * - shift tt hold
     - u_ts_fifo.pack[1][1]_reg
     - u_ts_fifo.packet_buffer_low.write_data_q[9]_reg
     - +0.101
   * - shift ff hold
     - u_ts_fifo.pack[1][1]_reg
     - u_ts_fifo.packet_buffer_low.write_data_q[9]_reg
     - +0.036

The paths through the SRAMs rest on their typical-only views and are
estimates.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` on the candidate
(commit 65cff4a) took 97 minutes for the sign-off, the gate-level bench the
last to end (5,717 s), then the project's own checks::

    PASS  drc          3 of 3 items passed, 2691 s
    PASS  clocks       19 of 19 items passed, 586 s
    PASS  slack        48 of 48 items passed, 356 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    OPEN  electrical   9 of 19 items passed, 348 s
    SIGNOFF OPEN vitrel_dem (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

Beside the figures above, the run measured 87.3 mW on the workload at tt
(40.0 mW of it the SRAMs at their stated figure), 0.44% of static IR drop
(7.9 mV), 99.1% of lines and 98.6% of branches covered, 27 of 30 and 17 of
20 mutants caught, 52.171 Mb/s of TS payload and 0 DRC markers. The
project's clock script failed on clk_core skew at ss and on the ts tree's
mean in shift mode at ss, as before the run; the floorplan, power feed,
hold-share, routed scan shift and reset X checks passed.
