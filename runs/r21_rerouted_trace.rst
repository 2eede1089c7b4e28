r21 Trace of the nets rerouted without release
===============================================

In release 1.3's tape-out ECO the detailed router moved 337 nets that the
stage had not released for rerouting, 49 of them in the clock class of the
rerouted-net comparison. Over the same ECO, setup at ss in func mode went
from +0.242 to +0.226 ns and the latest clk_core sink from 3.301 to 3.319 ns
(runs r17 and r18). Run r21 traces those nets on run r18's layout, whose DEF
is run r17's byte for byte, against release 1.2's final layout. The moved
clock nets' own wires changed their sinks' arrival by about 1 ps at most.
Both changes come mainly from the new wires of released nets, which add or
take away coupling capacitance on clock and data nets that kept their own
wires, and to a smaller part from moved data nets beside the same clock
wires. Every figure below is from this run unless a run is named.

How it was run
--------------

``eco/release-1.3/trace_rerouted.tcl`` times one layout in one OpenSTA run.
It writes the clock arrival at every register and SRAM clock pin, with and
without the SDC's derates, the worst path to every endpoint, split into
launch clock, data and capture clock pins, and the arrival at every clock
pin on those paths. Each layout is read with its own extracted parasitics,
the sky130hd cells of the corner, release 1.3's three SRAM views and
``constraints/vitrel_dem_func.sdc`` sourced after
``set ::clock_tree_built 1``, with the analysis settings of sign-off's
timing checks (on-chip variation, recovery and removal checks, clock gating
checks). Four such runs went two at a time, in run r18's build folder::

    FINAL_DIR=build/eco/final TRACE_MODE=func TRACE_CORNER=ss_100C_1v60 TRACE_SIDE=max \
        TRACE_OUTPUT=<trace>/before_setup.tsv VIEWS_DIR=build/eco2/views \
        sta -exit -no_init -no_splash eco/release-1.3/trace_rerouted.tcl

with ``build/eco2/final`` for the new layout and ``ff_n40C_1v95`` with
``TRACE_SIDE=min`` for hold. ``eco/release-1.3/trace_rerouted.py`` then
reads both DEF files, the stage's list of released nets, its log and
marker reports, both layouts' ss parasitics and the four timing files::

    python3 eco/release-1.3/trace_rerouted.py build/eco/final build/eco2/final \
        --lef <kit technology LEF> --lef <kit cell LEF> \
        --setup-before <trace>/before_setup.tsv --setup-after <trace>/after_setup.tsv \
        --hold-before <trace>/before_hold.tsv --hold-after <trace>/after_hold.tsv \
        --report <trace>/trace_rerouted.rpt

The whole trace takes under 1.5 minutes. With each layout's own parasitics
the worst setup slack reads +0.2406 ns before and +0.2245 ns after, against
+0.242 and +0.226 ns from sign-off, which extracts its own parasitics. The
latest clk_core sink without derates reads 3.301 and 3.319 ns at
``u_traceback.survivor_even.write_data_q[31]_reg/CLK``, the clock script's
figures of run r17.

Both scripts stop with a ``trace_rerouted: FAIL`` line and a non-zero exit
on a missing file or a line they cannot parse. They were seen failing once
each: the comparison on a copy of the after setup file with the tabs of
line 5 replaced by spaces ended ``trace_rerouted: FAIL unparsed line 5 in
<copy>/after_setup.tsv``, and the timing script on an empty folder ended
``trace_rerouted: FAIL no file <empty>/vitrel_dem.v``.

The moved nets
--------------

The comparison's clock class holds every net that touches a clock cell or a
clock pin. The trace splits it by the pins on the net. No moved net gained
or lost a pin.

.. list-table:: Nets moved without release, by class
   :header-rows: 1

   * - Class
     - Nets
     - What they connect
   * - data
     - 286
     - logic only
   * - clock, carrying a clock
     - 29
     - clock gate outputs to their registers (23, among them
       ``u_carrier_recovery.output_clk`` and an RS locator clock), group and
       leaf nets of the clk_core tree (5), the adc leaf net
       clknet_1_0__leaf_adc_clk
   * - clock, gate enable
     - 8
     - the GATE pins of clock gates (net1141, net1194, net1260, net1356,
       net1555, net1562, packet_valid, ``u_sample_fifo.words[1].word_gate.enable``)
   * - clock, scan enable
     - 12
     - scan enable buffer outputs that reach the SCE pins of clock gates
   * - reset
     - 2
     - net480 and net490, reset buffers of the traceback and ACS registers
   * - all
     - 337
     -

The stage releases the data nets of start cells within 2 um of a new cell
and keeps every net that touches a clock pin, a clock cell or a port out of
that release, so the gate enable and scan enable nets beside new cells were
not released although they carry no clock.

Why the router moved them
-------------------------

The stage's log gives the markers after each iteration of its two detailed
routing passes, and the marker reports name nets only at iteration 5 of the
first pass (two spacing markers on ``_21226_``, one of the moved data
nets):

.. list-table:: Router markers after each iteration (``eco_tapeout.log``)
   :header-rows: 1

   * - Pass
     - Iterations 0, 1, 2, 3, ...
   * - 1, after the released nets lost their wires
     - 5,108, 903, 780, 73, 6, 2, 2, 0
   * - 2, after the antenna repair
     - 445, 34, 17, 0

Wires of nets that were not released changed, so the router's repair of
these markers reached old wires too, but the log names none of them. The
trace therefore looks at what stood next to each moved net's old wire in the
new layout. A net counts as displaced by a shape when the centre line of a
changed piece of its wire lies within one routing pitch of that shape on the
same layer (0.34 um on met1, 0.46 met2, 0.68 met3, 0.92 met4), or, for a new
cell, within one met1 pitch of the cell's outline on li1 or met1. The causes
are taken in the order of the table.

.. list-table:: Nets moved without release, by what stood within a track of the changed wire
   :header-rows: 1

   * - Cause
     - Clock
     - Gate enable
     - Scan enable
     - Data
     - Reset
     - All
   * - named in a router marker report
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - a new cell (buffer, spare or antenna diode)
     - 14
     - 5
     - 7
     - 25
     - 0
     - 51
   * - a released net's wire, before or after
     - 11
     - 3
     - 5
     - 188
     - 1
     - 208
   * - another moved net's new wire
     - 1
     - 0
     - 0
     - 28
     - 0
     - 29
   * - nothing within a track, a released net or new cell within 10 um
     - 3
     - 0
     - 0
     - 44
     - 1
     - 48

Every moved net lies within 10 um of a released net or a new cell. Some
examples:

* ``u_ts_fifo.packet_buffer_low.write_gate.gate_cell_clone1534_out`` ran
  over the site of the SRAM input buffer sram_drive_232 and was rerouted
  around it (43.7 um of new wire).
* ``u_frame_sync.header_gate.gate_cell_clone495_out`` and the gate enable
  net1562 crossed spare group sites (spare_23_nor2, spare_07_flop).
* net480 and scan_enable_288_out lay one track from the released nets
  net479 and net909, and ``u_traceback.staged_gate.gate_cell_clone1408_out``
  one track from net909 too.
* ``clock_core_group_293_out`` (0.5 um moved) and ``_12207_`` lay one track
  from other moved nets beside the antenna diodes ANTENNA_1947 and
  ANTENNA_1948 of the second pass.

Fill played no part, because the stage places it after routing. The final
layout holds 28 antenna diodes that release 1.2's does not (ANTENNA_1939 to
ANTENNA_1966, on 17 released nets), and the log reports ``[INFO GRT-0015]
Inserted 28 diodes``. Run r17's record says that the antenna repair added
no diode, and sign-off's frozen count of 779 added cells leaves these 28
out. Which rule of the frozen check leaves them out was not looked into.

How much wire changed
---------------------

Lengths are the merged centre lines of each net's wires in the two DEF
files, in um. Vias are counted by cut layer.

.. list-table:: Wire of the 337 moved nets before and after (um)
   :header-rows: 1

   * - Class
     - Measure
     - met1
     - met2
     - met3
     - met4
     - Total
     - Vias (mcon, via, via2, via3)
   * - clock, 29 nets
     - before / after
     - 890.5 / 858.3
     - 700.1 / 760.8
     - 184.7 / 203.1
     - 192.7 / 151.0
     - 1,968.0 / 1,973.2
     - 377 / 394
   * -
     - added / removed
     - 225.9 / 258.1
     - 200.1 / 139.4
     - 53.4 / 34.9
     - 0.0 / 41.7
     - 479.4 / 474.1
     - 106 / 89
   * - gate enable, 8 nets
     - before / after
     - 929.4 / 917.7
     - 1,462.1 / 1,476.0
     - 1,184.9 / 1,202.6
     - 197.9 / 179.5
     - 3,774.2 / 3,775.8
     - 298 / 294
   * -
     - added / removed
     - 64.8 / 76.6
     - 58.2 / 44.3
     - 86.5 / 68.8
     - 6.1 / 24.5
     - 215.7 / 214.1
     - 23 / 27
   * - scan enable, 12 nets
     - before / after
     - 1,425.5 / 1,386.1
     - 828.7 / 846.3
     - 0.0 / 28.1
     - 0.0 / 0.0
     - 2,254.2 / 2,260.4
     - 439 / 451
   * -
     - added / removed
     - 399.0 / 438.4
     - 224.5 / 207.0
     - 28.1 / 0.0
     - 0.0 / 0.0
     - 651.6 / 645.4
     - 106 / 94
   * - data, 286 nets
     - before / after
     - 11,006.3 / 10,812.0
     - 13,142.4 / 13,247.5
     - 7,697.4 / 7,874.1
     - 2,536.5 / 2,487.8
     - 34,382.7 / 34,421.3
     - 4,489 / 4,593
   * -
     - added / removed
     - 1,649.6 / 1,844.0
     - 1,417.6 / 1,312.5
     - 725.5 / 548.9
     - 124.7 / 173.4
     - 3,917.4 / 3,878.7
     - 884 / 780
   * - reset, 2 nets
     - before / after
     - 346.9 / 340.6
     - 426.7 / 435.2
     - 8.7 / 8.7
     - 0.0 / 0.0
     - 782.4 / 784.6
     - 145 / 147
   * -
     - added / removed
     - 26.0 / 32.3
     - 57.6 / 49.1
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 83.5 / 81.4
     - 22 / 20
   * - all 337
     - before / after
     - 14,598.7 / 14,314.7
     - 16,560.1 / 16,765.8
     - 9,075.7 / 9,316.5
     - 2,927.1 / 2,818.3
     - 43,161.5 / 43,215.3
     - 5,748 / 5,879
   * -
     - added / removed
     - 2,365.3 / 2,649.3
     - 1,958.0 / 1,752.3
     - 893.4 / 652.6
     - 130.8 / 239.6
     - 5,347.6 / 5,293.7
     - 1,141 / 1,010

About an eighth of the moved nets' wire was redrawn, and their total length
grew by 53.8 um. Half of the nets changed by less than 14 um of wire
(added and removed together), the most, net844, by 461 um.

Clock arrival at the moved clock nets' sinks
--------------------------------------------

For each of the 29 moved nets that carry a clock, the trace follows the net
through buffers, inverters and clock gates to its register and SRAM clock
pins and compares their latest arrival at ss in func mode, with the SDC's
derates. It also compares the arrival at the net's own driver. The
difference between the two is what the net's new wire did.

.. list-table:: Moved clock nets, arrival change at their sinks (ps, ss_100C_1v60, func)
   :header-rows: 1

   * - Net
     - Sinks
     - Worst
     - Mean
     - At its driver
     - Below its driver
   * - ``u_ts_fifo.packet_buffer_low.write_gate.gate_cell_clone1534_out``
     - 5
     - -18.4
     - -18.2
     - -18.2
     - -0.0
   * - clock_core_group_293_out
     - 14
     - +17.4
     - +15.6
     - +15.5
     - +0.1
   * - ``u_acs_array.quarter[0].decision_gate.gate_cell_clone170_out``
     - 2
     - +16.6
     - +16.6
     - +16.5
     - +0.0
   * - ``u_frame_sync.header_gate.gate_cell_clone495_out``
     - 5
     - +16.4
     - +16.4
     - +16.3
     - +0.0
   * - ``u_traceback.staged_gate.gate_cell_clone1408_out``
     - 4
     - +14.9
     - +14.8
     - +14.8
     - +0.0
   * - ``u_branch_metric.entry[2].entry_gate.gate_cell_clone241_out``
     - 4
     - +13.2
     - +13.2
     - +13.2
     - +0.0
   * - ``u_branch_metric.entry[6].entry_gate.gate_cell_clone276_out``
     - 4
     - +11.4
     - +11.2
     - +11.8
     - -0.7
   * - clknet_1_0__leaf_adc_clk
     - 116
     - +6.2
     - +1.6
     - +0.6
     - +1.1
   * - clock_core_group_113_out
     - 25
     - +3.0
     - +2.8
     - +1.9
     - +0.9
   * - the other 20 nets
     - 2 to 36
     - -7.5 to +7.1
     -
     -
     - -0.1 to +0.3

No moved clock net changed the mean arrival at its own sinks by more than
1.1 ps, and none gained or lost more than 1.4 fF. The arrival changes come
from above them. 1,417 register and SRAM clock pins moved by more than 5 ps.
On the clock paths of 1,412 of them the net whose capacitance changed most
kept its wires, and on the other 5 it is a moved clock net. Two unmoved
nets carry most of it:

.. list-table:: Unmoved clock nets whose capacitance changed most, with the change split by what it couples to (fF at ss)
   :header-rows: 1

   * - Net
     - Before
     - After
     - Released nets
     - Nets moved without release
     - Unchanged nets
     - Ground
     - Pins below it moved by over 5 ps
   * - clock_core_west_north_b_out
     - 226.4
     - 237.3
     - +13.5
     - +4.5
     - -1.9
     - -5.2
     - 1,333, up to +28.8 ps
   * - eco_clock_split_1_out
     - 318.9
     - 304.0
     - -17.8
     - +0.4
     - -3.1
     - +5.7
     - 30, up to -29.3 ps

The largest single changes on clock_core_west_north_b_out are net910
(+7.5 fF, a released neighbour) and net617 and net622 (+3.7 and +3.0 fF,
released because they lost their SRAM pins), and on eco_clock_split_1_out
net2163 and net2164 (+22.1 and -22.1 fF, both lost their SRAM pins) and
net572 (+18.7 fF, a released neighbour).

clock_core_west_north_b_out feeds the seven region buffers
clock_core_region_339 to 345 below clock_tap_west_north, and the latest sink
hangs below it through clock_core_region_345 and clock_macro_3, which gained
1.2 and 3.2 fF. The latest sink's +18 ps (3.301 to 3.319 ns without derates)
comes from that coupling. The nets that now end at the new SRAM input
buffers (net617, net622, ``u_traceback.survivor_even.write_data_q[1]``) and
the rerouted neighbours run beside those clock wires.

Endpoints that moved
--------------------

Every setup endpoint at ss and every hold endpoint at ff in func mode was
compared by its worst path. A change is split into the capture clock, the
launch clock, the data path and the rest (setup or hold time and
pessimism removal), and the largest part is named by the net on it whose
capacitance changed most.

.. list-table:: Endpoints whose slack moved by more than 10 ps, by the largest part of the change
   :header-rows: 1

   * - Largest part and its cause
     - Setup worse
     - Setup better
     - Hold worse
     - Hold better
   * - capture clock, an unmoved clock net's load
     - 42
     - 895
     - 9
     - 30
   * - launch clock, an unmoved clock net's load
     - 560
     - 51
     - 2
     - 1
   * - capture or launch clock, a moved clock net
     - 2
     - 2
     - 0
     - 0
   * - data path, a new SRAM input buffer (estimates)
     - 284
     - 0
     - 0
     - 284
   * - data path, a released net
     - 192
     - 450
     - 141
     - 25
   * - data path, a net moved without release
     - 23
     - 26
     - 2
     - 1
   * - data path, an unmoved net's load
     - 191
     - 52
     - 2
     - 25
   * - data path, no net changed by 0.5 fF
     - 32
     - 57
     - 17
     - 0
   * - setup or hold time and pessimism
     - 9
     - 0
     - 3
     - 2
   * - all
     - 1,335 of 20,963
     - 1,533
     - 176 of 20,912
     - 368

.. list-table:: Some of the setup endpoints that moved (ns, ss_100C_1v60, func)
   :header-rows: 1

   * - Endpoint
     - Before
     - After
     - Change
     - Largest part
     - Cause
   * - ``u_acs_array.group[4].metric_gate.gate_cell_clone71/GATE``, worst
       in both layouts
     - +0.241
     - +0.225
     - -0.016
     - launch clock -0.013 (data -0.003)
     - clock_core_west_north_b_out +10.8 fF, with net318 (moved without
       release) and three released neighbours on the data path
   * - ``u_traceback.buffer_entry[35].stored[1]_reg/D``
     - +0.986
     - +0.963
     - -0.023
     - launch clock -0.014 (data -0.009)
     - clock_core_west_north_b_out +10.8 fF
   * - ``u_carrier_recovery.product_qs[16]_reg/D``
     - +0.521
     - +0.507
     - -0.014
     - data -0.011
     - released neighbours ``_05426_`` and ``_05502_`` on the path, no net
       changed by 0.5 fF
   * - ``u_ts_fifo.packet_buffer_low.write_data_q[10]_reg/D``
     - +10.477
     - +10.420
     - -0.058
     - capture clock -0.026
     - eco_clock_split_1_out -14.8 fF
   * - ``u_traceback.staged_word[4]_reg/D``
     - +9.863
     - +9.814
     - -0.049
     - data -0.038
     - net2614, moved without release, +20.0 fF
   * - ``u_carrier_recovery.symbol_buffer.macro/addr1[0]``, estimate
     - +9.694
     - +9.270
     - -0.423
     - data -0.416
     - SRAM input buffer sram_drive_40
   * - ``u_carrier_recovery.write_pointer[1]_reg/SCD``
     - +9.626
     - +9.724
     - +0.098
     - data +0.064
     - ``u_carrier_recovery.symbol_buffer.write_address_q[0]``, released
       (lost its SRAM pin)

The worst setup path lost 16.1 ps. Its launch register
``u_branch_metric.read_pointer[0]_reg`` hangs below clock_core_west_north_b
(through clock_leaf_99) and its clock gate does not, so 13 ps of the loss is
the later launch clock. Worst hold at ff moved
from +0.0570 to +0.0571 ns. The largest hold loss at ff is 42 ps, at
``u_ts_fifo.packet_buffer_low.write_data_q[11]_reg/SCD`` (+0.385 to +0.343
ns), whose released input net553 lost 30.6 fF with its SRAM pin.

Conclusion
----------

The 337 nets were moved by the router's repair of the released nets' new
routes and by the new cells. The moved clock nets' own wires account for
about 1 ps of clock arrival at most. The setup and clock changes of release
1.3 come from coupling on clock nets that kept their wires, chiefly
clock_core_west_north_b_out, three quarters of whose added coupling is to
released nets and a quarter to nets moved without release. Every figure is
inside the specification's limits (runs r17 and r18), so no fix follows.

Not checked
-----------

Shift mode, the tt corner, hold at ss and setup at ff were not compared. The timer treats
coupling capacitance as grounded, so the trace says nothing about crosstalk
delay. The causes of the moved nets rest on geometry in the final layout,
because the router does not record which markers ripped up which wire, and
the routes of its intermediate iterations are not kept. Naming the part of a
slack change by the net whose capacitance changed most is a guide, not a
proof. Every slack through an SRAM rests on the typical-only SRAM views and
is an estimate.
