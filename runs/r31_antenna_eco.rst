r31 Release 1.3.2: antenna breaches in release 1.3.1's GDS and the antenna ECO
=============================================================================

A reading of release 1.3.1's GDS made outside this project found nets whose
metal side area over gate area lies above the technology LEF's limit, which
sign-off's antenna check passes. Run r31 wrote the project's own check on
the GDS (``scripts/antenna_gds.py``), found the cause, and made release
1.3.2's layout: release 1.3's with an antenna ECO
(``eco/release-1.3.2/antenna_eco.tcl``).

How it was run
--------------

The machine was new, so the build folder started empty. ``make
eco2-tapeout`` rebuilt release 1.1's layout, release 1.2's functional ECO
and release 1.3's tape-out ECO with the scripts of commit 5be3403 (about
1 h 30 min). The tape-out's DEF, netlist, three SPEF files (without their
``*DATE`` lines) and GDS (dates zeroed) have the six SHA-256 sums that the
integration notes list for release 1.3.1, so the layout read below is the
released one. The tape-out's output was then moved from ``build/eco2/final``
to ``build/eco2/tapeout``, where make now writes it, with its input
checksum unchanged, and::

    make antenna-gds                 # the tape-out's check, the antenna ECO, its GDS and its check
    make sram-views-update
    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12

The GDS check runs four layers at a time, two threads each, and took about
4 minutes a layout. The ECO stage took about 13 minutes on 12 threads.

The GDS check
-------------

For each of li1, mcon, met1, via, met2, via2, met3, via3, met4, via4 and
met5, the check extracts the nets that exist when that layer is made: poly,
the gate (poly over diffusion) and the source and drain diffusion
(diffusion less poly) joined by licon to li1, and the stack up to the layer,
pin shapes counted as metal. For each net with a gate it compares the
layer's side area (perimeter times the LEF thickness; area for a cut) over
the gate area with the LEF's PWL of the net's diffusion area. The cells' and
macros' own shapes take part, so the SRAM's input gates and the cells'
internal li1 count.

On the tape-out's GDS (release 1.3.1's layout) it found 18 nets over their
limit and 6 more above 90% of it; on release 1.1's final GDS, rebuilt in
the same run, the same 18 nets over their limit, with ratios within 1%::

    state layer     ratio    limit gate_um2 diff_um2 diodes  net
    over  met4     7563.8   5047.3   0.1590   6.1182     11  net572    write_data_q[5]_reg/D (packet_buffer_low)
    over  met4     7433.8   5047.3   0.1590   6.1182     11  net573    write_data_q[4]_reg/D
    over  met4     7383.4   5047.3   0.1590   6.1182     11  net571    write_data_q[6]_reg/D
    over  met4     7212.4   5047.3   0.1590   6.1182     11  net576    write_data_q[0]_reg/D
    over  met4     7121.4   5047.3   0.1590   6.1182     11  net570    write_data_q[7]_reg/D
    over  met3     3813.5   2773.9   0.1590   0.4347      1  net1272   u_acs_array.current_mark_info[4]_reg/D
    over  met4     6658.2   5047.3   0.1590   6.1182     11  net909    u_traceback.staged_word[2]_reg/D
    over  met4     5960.2   5047.3   0.1590   6.1182     11  net575    write_data_q[1]_reg/D
    over  met3     6663.0   5657.5   0.1590   7.6437     11  step_mark_info[7]
    over  met4     4008.5   3482.4   0.2850   2.2059      2  net911    _43991_/A1 _44024_/A1
    over  met4     3551.1   3130.3   0.3156   1.3257      1  decision_bits[35]
    over  met3     6403.7   5657.5   0.1590   7.6437     11  step_mark_kind[1]
    over  met4     4477.8   4004.0   0.1590   3.5100      5  net1191   decision_bits[25]_reg/D
    over  met4     5552.0   5047.3   0.1590   6.1182     11  net574    write_data_q[2]_reg/D
    over  met3     6181.5   5657.5   0.1590   7.6437     11  step_mark_info[1]
    over  met3     3635.8   3482.4   0.1590   2.2059      2  net1378   survivor_even.write_data_q[29]_reg/D
    over  met3     3730.7   3656.2   0.1590   2.6406      3  net1375   survivor_even.write_data_q[24]_reg/D
    over  met3     2788.8   2773.9   0.1590   0.4347      1  net1273   u_acs_array.current_mark_info[5]_reg/D
    near  met4     5533.9   5590.5   0.1590   7.4763      9  net1865   decision_bits[30]_reg/D (99.0%)

The limits and nets agree with the outside reading, whose ratios were 0.2%
to 1.3% higher on the twelve nets that it listed, and which named 14 nets;
the difference was not traced. ``make antenna-gds-fault`` (in CI) shows the
check failing on one gate at the end of 100 um of li1 without diffusion
(ratio 267.6 against 75) and on a missing GDS, and passing the same gate
with 1.4 um2 of contacted diffusion.

Cause
-----

The flow repairs antennas with OpenROAD's ``repair_antennas``, and sign-off
checks them with ``check_antennas``, both on the database. The kit's LEF
gives sky130_fd_sc_hd__diode_2's pin an ANTENNAGATEAREA of 0.4347 um2 as
well as its ANTENNADIFFAREA, and the checker adds it to the gate area. On
net572, ``check_antennas -verbose -net net572`` on the tape-out's database
reads a met4 side-area ratio of 243.41 against 5,047.28; the GDS gives
7,563.8 against the same limit. The two differ by the gate area, 0.159 um2
against 0.159 + 11 x 0.4347 = 4.94 um2. Each diode thus lowered the
database's ratio by far more than it raised the limit, and the repair
stopped at 11 diodes, where the GDS needs about 15 more. The SRAM inputs
already carry 0.06 um2 each from the LEF copies that the flow reads
(``build/vitrel_dem/views/*.antenna.lef``); none of their nets is among the
breaches, and every input pin of the kit's cell LEF has a gate area.

The antenna ECO
---------------

The stage reads the tape-out's database and the check's named breaches. It
takes the nets over their limit and those at 90% of it or more, apart from
clock and port nets, and puts a buffer in front of their pins at risk (the
pins of the cells that hold the breach's gates), one for the pins of a net
within 30 um of each other. The buffer is the smallest of buf_2 to buf_16
whose input gate is at least 1.3 times the gate area that would bring the
ratio to its limit, so that the long wire ends at that gate. New cells are
legalized with every start cell locked; the touched nets and the data nets
of the cells within 2 um of a new cell are rerouted; the database's antenna
rounds, fill with the start's names, extraction and the electrical check
follow, as in the tape-out ECO. ``antenna_buffers.txt`` lists each buffer,
its net and pins, and ``antenna_buffers_slack.txt`` the setup and hold slack
of its pins at each corner after extraction.

The stage took the 18 breaches and the 6 nets above 90%, left out
clock_scan_1_out (the clk_scan net into the ts tree's delay cell, at 90.2%
of its met4 limit), and added 24 buffers on 23 nets (13 buf_4 and 11
buf_6; decision_bits[35] has two pins 30 um or more apart). Legalization
moved none farther than 14.5 um from its start, and no start cell moved. It
released 169 nets; the database's antenna rounds added 4 diodes in the
first round and found nothing in the second; 65 fill cells went and 68 new
ones filled the gaps. Against the tape-out's DEF, 186 nets have new
routing, 0 were removed (``build/eco2/final/rerouted_nets.rpt``). No pin is
over its slew or load limit at any corner.

The buffered pins keep at least +3.652 ns of setup slack at ss and +0.325 ns
of hold at ff on extracted wires; two buffers (on net911 and net1117) drive
pins that no timed path reaches. The stage's multi-corner summary reads
setup +0.226 ns at ss (the tape-out's: +0.225), and the same clk_ts hold
figures at tt and ff as the tape-out's, which are the several-corner
artifact that the README describes.

The stage's picture of the final layout, reduced, is
``runs/r31_antenna_eco.png``; at that scale it looks as release 1.3's does.

The GDS check of the final layout then found no net over its limit and one
above 90% of it, clock_scan_1_out at 90.2%::

    antenna_gds: met4: 0 nets over the limit, 1 above 90% of it (69 s)
    antenna_gds: the highest ratio under its limit is 5215.4 against 5785.0 on met4 (90.2%), at [74.98, 128.86]
    antenna_gds: PASS 0 breaches on 11 layers, report build/eco2/final/antenna_gds/antenna_gds.json

Release 1.3.2's hand-off (``make sram-views-update``) rewrote the six
timing models, whose values moved by a few hundredths of a picosecond, and
the functional SDC, whose reference register for the budgets that count
from the mean clock arrival changed; the LEF, the shift SDC and the chain
definition are unchanged. ``make handoff-checksums`` wrote::

    8e05da051ba1a8167a980aed7f9d8bceb65072839390af17e9230c926f7bf1b2  vitrel_dem.def
    de38781e44edd9421e019536fec8022125a033ba46a5aabfcbc9400dcaead79e  vitrel_dem.v
    78053306146b54bcf6a671f6f168910291aaba4fda46377d1d0b043d87158433  vitrel_dem_ss_100C_1v60.spef without *DATE
    69a9a5b8609fb623f5ccb33f38ee1401ea77c877a69e15fb3e213a6c88fe8bc4  vitrel_dem_tt_025C_1v80.spef without *DATE
    d1c4279b1552e43305b6f6ba89bdd353557a693d3ffff1fb6ef5fcceaae9fc11  vitrel_dem_ff_n40C_1v95.spef without *DATE
    e696a2b928513f693910d7c69cbf9c1d89d2a8ccd59d172599e63b8466ef3188  vitrel_dem.gds with its dates zeroed

Two earlier tries of the stage in this run are not the layout above. The
first took the breaches alone and added 19 buffers on 18 nets; its GDS had
no net over its limit (the nets above 90% were not listed yet). The second
also took the nets above 90% and put a buffer on clock_scan_1_out too (25
buffers); a buffer there changes the clk_scan path into the ts tree, so
clock and port nets were then left out.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` built release
1.3.2's hand-off (already made, so nothing ran again) and ran the whole
sign-off of ``signoff/vitrel_dem-eco2-sram.toml`` on release 1.3.2's layout
in about 62 min (its last check ended 3,725 s after the start). Every check that ran passed, and ``--record`` wrote the figures into
``runs/signoff.csv`` in place of run r23's::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  slack        48 of 48 items passed, 132 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  frozen       6 of 6 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  routing      6 of 6 items passed, 731 s
    PASS  lvs          12 of 12 items passed, 736 s
    PASS  drc          3 of 3 items passed, 1277 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vitrel_dem-eco2-sram: 31 passed; not applicable: levels, faults, record

Against release 1.2's final database, which ``[frozen]`` names as the
start, the two ECOs together added 803 cells (779 of the tape-out ECO and
the 24 buffers; the figure leaves out antenna diodes and fill, as run r21
found), removed, resized and moved none, and rerouted 2,353 nets, within
the goals of 924 cells and 8,000 nets. Figures that moved from run r23's
(release 1.3.1's layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r31
   * - setup slack, func, ss
     - +0.226 ns
     - +0.227 ns
   * - setup slack, func, tt and ff
     - +3.639 and +4.103 ns
     - +3.639 and +4.103 ns
   * - hold slack, func, ss / tt / ff
     - +0.257 / +0.138 / +0.057 ns
     - +0.257 / +0.137 / +0.057 ns
   * - hold slack, shift, ss
     - +0.311 ns
     - +0.312 ns
   * - cell area
     - 570,098 um2
     - 570,329 um2
   * - wire length
     - 2,059,500 um
     - 2,059,693 um
   * - power at tt
     - 87.589 mW
     - 87.589 mW
   * - static IR drop
     - 0.44% (7.94 mV)
     - 0.44% (7.94 mV)

The project's checks that ``make signoff`` runs after the sign-off then
passed on release 1.3.2's layout: the floorplan, the power feed points, the
clock insertion and skew of every tree at each corner in both modes, the
hold-buffer share (138 buffers, 0.24%), the scan shift through all eight
chains of the routed netlist (the antenna buffer on
u_acs_array.group[1].bank[54]_reg/SCD lies on chain data and shifts), the
reset X check, the timing models against flat timing, the spare groups and
the SRAM corner report (worst SRAM slack under the derate +0.232 ns), and
the GDS antenna check. ``make crosstalk-bound`` then failed as on release
1.3.1's layout (run r25), with the same paths worst: hold -1.000 ns at ss,
-0.784 ns at tt and -0.546 ns at ff in both modes (r25: -1.012, -0.786,
-0.550), SRAM inputs -0.478 ns at ss (r25: -0.499), and 277, 420 and 371
nets below zero to ground at ss, tt and ff (r25: 281 to 423); setup under
the bound -2.673 ns at ss in func mode. ``make signoff`` therefore ended
with status 2.

Left open
---------

- The flow's own antenna repair still reads the database, so release 1.1's
  and 1.2's layouts and the tape-out's keep the 18 breaches.
- clock_scan_1_out, the clk_scan net into the ts tree's delay cell, stands
  at 90.2% of its met4 limit and gets no buffer, which would change the
  tree.
