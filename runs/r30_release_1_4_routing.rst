Run r30: release 1.4's ECO to the slew check, and a new layout
==============================================================

Release 1.4's functional ECO (``make r14-func``, 12 threads) continued from
run r29. Trial 9 of that run had ended its first detailed routing at 0
violations after 40 iterations and written ``routed_first.odb``; its diode
round did not end: the run was stopped with the machine it ran on. This run split the stage,
carried trial 9's database through the antenna diodes and the finish stage,
found it fails the slew check, traced the cause to global routing, ran trial
10 with lower routing adjustments, which did not route, and then ran the base
flow on release 1.4's RTL as a new layout.

Stages
------

``eco/func_eco.tcl`` (late path) now ends after the first detailed routing:
it checks that every rerouted net has a wire and writes ``routed_first.odb``
with ``routed_state.tcl`` (the release's fill cells and the new cells).
``eco/func_eco_diodes.tcl`` runs the diode rounds of
``eco/antenna_diodes.tcl`` on that database in a session of its own and
writes ``detail.odb``; ``eco/func_eco_resume.tcl`` follows as before. Each
stage has its own input stamp, which now also holds the stage's settings
(padding, prefix, threads): before, a change of ``ECO_NEW_CELL_PADDING`` in
``eco/release-1.4/release.mk`` would not have rerun the stage.

Trial 9's ``routed_first.odb`` was made by the script of commit 57b04b0, whose
steps up to that file are those of the split script. It was installed in
``build/release-1.4/final`` after the new stamp was written. Its
``routed_state.tcl`` was written by a one-off script outside the tree: the
fill cells of release 1.3's database in that database's order, as the stage
lists them, and the new cells as the cells of ``routed_first.odb`` that
release 1.3's database does not hold. That gave 3,128 cells, the 2,518 of the
patch, 580 slew and load buffers and 30 setup buffers of its log, and no name
of a removed cell came back.

Antenna diodes
--------------

``eco_diodes`` on trial 9's database: round 1 put 335 diodes on 296 nets,
the same count as trial 9's own cut-off round, and detailed routing went from
1,892 violations to 0 in 20 iterations (33 minutes). Round 2 put 3 diodes on 2
nets, 29 violations to 0 in 2 iterations, and round 3 found no violation. 338
diodes in all.

The finish stage's slew check
-----------------------------

``eco_finish`` then stopped on its electrical check: 3,801 pins over their
limit, 3,639 of slew and 162 of load, the worst 24.40 ns of slew against
0.75 ns. The corner slack it wrote before the check (``slack_after.rpt``):
setup -82.678 ns at ss, -45.618 at tt, -19.216 at ff; hold -1.516, -0.991 and
-2.073 ns.

The cause is in the wires. ``eco14_gate_476/Y`` drives a net of 3 pins whose
half-perimeter is 100 um and whose wire is 2,506 um long, with 150 guides. Of
the 12,255 rerouted nets, 171 had a wire longer than twice their pins'
half-perimeter plus 100 um, together 181.5 mm over it; 54 of them lie in x 0
to 100 um, y 1,100 to 1,200 um (carrier recovery, below the symbol buffer) and
42 in x 700 to 800 um, y 900 to 1,000 um (frame sync). The 3,801 pins lie on
905 nets, 146 of them detoured; the others are short nets that take the slew
of a detoured one at their driver's input.

The detours come from global routing: the guides already ran round them, and
detailed routing followed its guides. That routing (``global_route`` of the
named nets) takes every kept wire as an obstruction, and the flow's layer
adjustments (met1 0.45, met2 0.35, met3 and met4 0.1) came on top. In the
carrier recovery window (200 x 100 um), the wires of trial 9's routing held
22.1 mm on met1, 24.0 on met2, 18.5 on met3 and 11.7 on met4, against 58.8,
43.5, 29.4 and 21.7 mm of tracks; all 1,131 nets with wire there have a pin
there.

Repairs tried on the routed database
------------------------------------

A stage after the diodes took the 167 rerouted signal nets over the length
bound (in ``detail.odb``) and routed them again in detail:

- With guides over each net's pins' box, two gcells wider, on met1 to met4
  and between neighbouring layers, and li1 with a via to met1, detailed
  routing stopped at once: "DRT-0218 Guide is not connected to design for
  net net3033".
- With the planar guides alone it routed, from 14,399 violations to 10,251,
  9,842, 8,832 and 8,586 after five iterations of four to five minutes.
  Stopped.
- Judged at global routing only: the 167 nets routed globally again with
  every adjustment 0 (the other nets' wires as obstructions): overflow on 98
  edges and 172.9 mm for the 167 nets. The 167 nets and every other signal
  net with a pin in their boxes (15,506 nets) with the flow's adjustments:
  overflow on 116 edges, and 132 of the 167 still had guides more than 60 um
  beyond their pins' box, 1.85 mm at most. Neither was routed in detail.

That stage was not kept in the tree.

At global routing, on the edits
-------------------------------

Each trial below ran ``eco/func_eco.tcl`` with release.mk's settings up to
its global routing, in a scratch folder, with a copy that then measured how
far each rerouted signal net's guides reach beyond its pins' box and
stopped. The figure for trial 9 comes from the guides in its
``routed_first.odb``.

.. list-table::
   :header-rows: 1

   * - Placement, adjustments
     - Overflow (edges)
     - Wire length of the rerouted nets
     - Nets reaching over 60 um beyond their pins, the farthest
   * - three sites of padding, the flow's (trial 9)
     - 118
     - 1,602 mm
     - 366, 1,865 um
   * - five sites, the flow's
     - 2,738
     - 2,138 mm
     - 453, 2,220 um
   * - seven sites
     - not reached: setup repair left ``u_carrier_recovery.cordic_x[12]_reg/D``
       0.020 ns short, and the script stops on that
     -
     -
   * - three sites, adjustments 0
     - 0
     - 1,305 mm
     - 30, 208 um
   * - three sites, met1 0.2, met2 0.15, met3 and met4 0.05
     - 0
     - 1,342 mm
     - 102, 257 um

More padding spread the new cells over neighbours as full as their own and
lengthened their nets. Lower adjustments removed the detours: the kept wires
already hold the detailed router's margin on their tracks, and the flow's
adjustments counted it again on top. The halved adjustments keep part of the
margin for the new nets' pin access; ``eco/func_eco.tcl`` now uses them on its
late path (release 1.2's ECO keeps the flow's), and writes
``guide_reach.txt`` with the reach of every rerouted signal net.

Trial 10
--------

``make r14-func -o build/eco/final/inputs.sha256`` with the halved
adjustments and otherwise trial 9's settings: the edits came out as in trial
9 (2,518 cells added, 2,105 removed, 30 setup buffers, 12,255 nets to
reroute); global routing with no overflow, 1,342 mm, 102 nets with guides
more than 60 um beyond their pins, 257.17 um at most. Detailed routing began
at 25,186 violations and had 16,994, 15,524, 10,763, 9,461, 8,969 and 8,761
after the next six iterations, against trial 9's 14,733 and 1,057 after five.
Of the 8,969 in the report of the fifth, 5,865 are on met1 and 2,695 on met2,
and 3,710 lie in x 0 to 100 um, y 1,100 to 1,200 um (carrier recovery), 1,371
in x 100 to 200 um of the same rows and 3,088 in x 700 to 800 um, y 900 to
1,000 um (frame sync). Stopped. A third setting judged at global routing
(met1 0.45 and met2 0.35 as the flow has them, met3 and met4 0) routed with no
overflow, 1,463 mm, but 226 nets reached more than 60 um beyond their pins,
1,148 um at most; not routed.

Where the new cells go, the kept placement leaves too little room on the
lower layers for their pins and short connections: without detours the
windows do not route, with them the nets are too long, and more padding
pushes the new cells into neighbours as full.

A new layout
------------

The four mends may go in as a new layout of the block instead of the ECO.
The base flow's stages were run on release 1.4's RTL (``build/release-1.4/src``,
release 1.2's, 1.3's and this release's patches applied), in a folder of its
own, with the command that ``make r14-layout`` now runs::

    make finish FLOW_OUT=build/release-1.4/layout RTL_FILES="<the release's RTL files>"

It took 55 minutes on 12 threads, with nothing else running for most of it.
Figures at ss in func mode from each stage's summary (the flow's estimates
before extraction), with release 1.1's base layout in the same build folder
in parentheses:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4, new layout
     - Release 1.1's base
   * - synthesis
     - 40,955 cells
     - 40,732 cells
   * - floorplan
     - 44.08 % utilization
     - 43.97 %
   * - placement
     - setup -1.079 ns
     - +0.264 ns
   * - clock trees
     - setup +0.111 ns
     - +0.084 ns
   * - global routing
     - no overflow, 2,975 mm; setup -0.035 ns
     - no overflow, 2,877 mm; +0.097 ns
   * - detailed routing
     - 25,299 violations, 0 after 13 iterations; three antenna rounds (129,
       17 and 5 diodes), each routed back to 0; setup +0.051 ns
     - +0.173 ns
   * - electrical ECO
     - 47 drivers upsized, 52 cells added, 872 nets rerouted; 51 pins over
       their limit after it
     - 94 cells added, 0 pins over
   * - finished, extracted
     - setup +0.369 ns at ss, +3.737 at tt, +4.281 at ff; hold +0.291 ns at
       ss, and at tt and ff misses on clk_ts alone (-0.994 and -2.152 ns)
     - +0.241 / +4.007 / +4.465; hold +0.268 at ss, clk_ts alone misses at
       tt and ff (-0.870, -2.059)

The clk_ts misses are those of a session with several corners loaded, which
the open item on clk_ts latency describes; every other clock holds in the
same report (clk_core +0.051 ns, clk_adc +0.084, clk_ring +0.092). No
session of one corner was run on this layout.

The 51 pins over their limit, in the electrical ECO's report at ss with the
test ports released, lie on six nets, up to 0.81 ns of slew against 0.75:
two nets of 1.57 and 1.35 mm from buf_8 drivers with 7 and 11 antenna diodes,
a 849 um net from a mux4_4 with 11 diodes, a 673 um net from an sdfxtp_4
with 10, a 220 um net from an sdfxtp_1 and an SRAM output net of 109 um. The
electrical ECO's second upsizing pass upsized none of its 9 drivers, and it
split 5 other long nets. Release 1.1's layout has no such pin, and the flow's
scripts stay as release 1.1 built them, so a repair of these belongs to a
stage of this release's own. A second pass of ``flow/eco.tcl`` on the
electrical ECO's database, in a scratch folder with its own extraction,
found the same 51 pins, upsized 5 of 10 drivers, and stopped in its far-load
buffering on a Tcl error (``eco.tcl, 419 invalid command name "NULL"``); the
cause was not looked into.

Release 1.3's tape-out ECO (SRAM input buffers, spare groups, design review
R31 and R32) was tried once on the new layout's final database, with
``eco/release-1.3/tapeout_eco.tcl`` as release 1.3's make fragment runs it
(``BASE_DIR`` the new layout's final folder, the release 1.3 SRAM views, 8
threads), in a scratch folder. It added 284 SRAM input buffers and 57 spare
groups of 9 cells, legalized them at most 95.6 um from their starts, and then
stopped on its own check: after legalization every register lies within
207.1 um of a spare of each kind in the rows (412.4 um in the channels),
beyond the plan's 200 um. The script plans the groups with a reach of
170 um; on release 1.2's database it placed 55 groups, legalized them at most
109.1 um from their starts and came to 192.2 um (``build/eco2/final``'s log
in the same build folder). Two more tries with the planning reach changed in
a scratch copy of the script: at 160 um it needed 64 groups, more than the
plan's 60, and stopped; at 165 um it placed 57 groups again and came to
213.3 um after legalization. The groups move from their planned sites in
legalization far enough that a smaller planning reach does not bring the
registers within 200 um. Not run on the new layout: single-corner timing,
hand-off views, any sign-off check, the project's checks. No configuration signs it off yet. Its picture is
``runs/r30_release_1_4_layout.png``, from the finish stage's ``final.png``.
