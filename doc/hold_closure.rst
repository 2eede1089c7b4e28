Hold closure
============

Vitrel-DEM is hardened as one flat level, so every hold path of the block is
timed in one layout: the clk_core tree that enters at the southwest corner
and serves most of its loads in the east, the clk_ts branch behind the
divider, the local clk_adc and clk_ring trees, the six SRAM macros, and
clk_scan through all four trees in shift mode. Hold must be met at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in both modes, with the 50 ps
hold uncertainty and the sign-off derates (5% on cells and nets, and on the
SRAMs, whose views are typical only, the corner derate of the specification's
"SRAM corner derate"), and the hold buffers must stay under 8% of the
standard-cell area.

This page gives the hold slack of one routed layout by class of path, the
hold buffers by class, and the figures behind each hold risk that the
specification names. Everything below the generated-part comment is written by
``scripts/hold_closure.tcl``, so regenerate it on a new layout instead of
editing it.

Making the report
-----------------

Run the report on the released layout with the label of the run that made
it, and point HOLD_DOC at this page to refresh it::

    make hold-closure-eco2 RUN_LABEL=r18 HOLD_DOC=doc/hold_closure.rst

The target reads release 1.3's final folder ``build/eco2/final``: the
database, the SPEF of each corner and the list of hold buffers, with release
1.3's SRAM views, and reads the SRAM corner derate
(``constraints/vitrel_dem_sram_derate.sdc``) after each mode's constraints,
as sign-off does. ``make hold-closure`` reads the base flow's final folder
instead, without the SRAM corner derate (set HOLD_FINAL, HOLD_VIEWS and
EXTRA_SDC for another layout). The report runs one OpenROAD session for each
mode and corner, at most four at once, each with one corner loaded as
sign-off does, and keeps the session files and logs in HOLD_DIR
(``build/release-1.3.1/hold_closure`` for release 1.3's layout). Without
HOLD_DOC the page is written there too. On release 1.3's layout the six
sessions took about 2 minutes in all (run r23).

Each SRAM input's launching register is measured at its clock pin, and the
registers are split by the macro port that they feed, so that port 0's
registers stand beside clk0 and port 1's beside clk1. Reports of run r13 and
earlier took the register's output instead, whose arrival includes the
clock-to-output delay (3.661 to 4.152 ns at ss in run r13, against 2.675 to
3.301 ns of insertion).

The report stops with a line that starts with ``FAIL`` whenever it can't be
made in full:

- a missing database, SPEF, hold buffer list or SRAM view,
- a loaded net without parasitics,
- a clock without the 50 ps hold uncertainty, or a derate that is missing or
  smaller than sign-off's,
- a register or clock gate that hangs on none of the four trees, or a macro
  that is not in the flow's macro plan,
- a hold path that fits no class, or a class that must have endpoints and has
  none,
- an SRAM input pin with neither a hold check nor a tie cell,
- a session file that is missing, from another run, cut short or holding a
  line that doesn't parse,
- a session that runs longer than HOLD_TIMEOUT (30 minutes).

Classes
-------

Each endpoint counts once, in the class of its worst hold path. Hold checks
and output hold checks count, and removal checks on the asynchronous resets
don't. A slack cell gives the worst slack in ns and, in parentheses, the
number of endpoints with less than 0.050 ns of slack, misses included.

.. list-table:: Classes of hold path
   :header-rows: 1

   * - Class
     - Mode
     - Paths
   * - core to core
     - func
     - launched and captured by clk_core, registers and clock gates
   * - core to ts, ts to core
     - func
     - between clk_core and clk_ts, the divider's branch (nothing in the
       design returns from clk_ts to clk_core, so the second may be empty)
   * - ts, adc and ring inside their domains
     - func
     - launched and captured by the same clock
   * - SRAM inputs
     - both
     - ending at an SRAM's address (addr0, addr1), data (din0), enable (csb0,
       csb1, web0) or mask (wmask0) pins; pins held by a tie cell are listed as
       tied
   * - input ports, output ports
     - both
     - starting at an input port or ending at an output port
   * - core, adc, ring and ts tree
     - shift
     - launched and captured by clk_scan through the same tree
   * - across trees
     - shift
     - launched on one tree and captured on another

A hold buffer counts in the class of the worst functional hold path through
its input, or of the worst shift path where no functional path runs through
it. Its area and the standard-cell area (macros, taps and fill left out) are
summed as the project's hold-buffer check sums them.

Clock arrivals are measured without derates, as the insertion and skew
limits are stated. The clk_core registers are split into thirds of the
distance (Manhattan, to the clock pin) of the farthest one. The neighbours
of the clk_ts registers are the clk_core registers within 100 um of their
bounding box. An SRAM's launching registers are the startpoints of the worst
hold path to each of its input pins. Its read path is timed for setup
through dout1, which the macro drives after the falling clk1 edge, and the
ACS loop is the worst setup path that starts and ends in u_acs_array. Every
figure of a path into or out of a macro rests on the typical-only SRAM views,
so it is an estimate.

.. Generated by scripts/hold_closure.tcl from here to the end.

Run r18
-------

The figures below are from run r18. The hold uncertainty as read from the constraints is func mode clk_core 0.05, clk_ts 0.05, clk_ts_out 0.05, clk_adc 0.05, clk_ring 0.05, the 12 SRAM clock pins 0.075, and in shift mode clk_scan 0.05, the 12 SRAM clock pins 0.075 ns. Spare flops (instance names beginning with ``spare_``), which hang on no clock tree, are left out of the register counts, 55 in this layout.

.. list-table:: Derates as read from the constraints, run r18
   :header-rows: 1

   * - Mode
     - Cells
     - Cell delay early
     - Cell delay late
     - Cell check early
     - Cell check late
     - Net early
     - Net late
   * - both
     - design
     - 0.95
     - 1.05
     -
     -
     - 0.95
     - 1.05
   * - both
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 0.60
     - 2.05
     -
     - 2.05
     -
     -
   * - both
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 0.60
     - 2.05
     -
     - 2.05
     -
     -
   * - both
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 0.60
     - 2.05
     -
     - 2.05
     -
     -

Hold by class
~~~~~~~~~~~~~

.. list-table:: Worst hold slack by class, func mode, run r18
   :header-rows: 1

   * - Class
     - Endpoints
     - ss_100C_1v60 (ns, endpoints)
     - tt_025C_1v80 (ns, endpoints)
     - ff_n40C_1v95 (ns, endpoints)
   * - core to core
     - 17,626
     - +0.341 (0)
     - +0.139 (0)
     - +0.057 (0)
   * - core to ts
     - 10
     - +2.650 (0)
     - +1.334 (0)
     - +0.930 (0)
   * - ts to core
     - 0
     - no path
     - no path
     - no path
   * - ts inside its domain
     - 12
     - +0.692 (0)
     - +0.306 (0)
     - +0.166 (0)
   * - adc inside its domain
     - 617
     - +0.533 (0)
     - +0.245 (0)
     - +0.129 (0)
   * - ring inside its domain
     - 213
     - +0.668 (0)
     - +0.309 (0)
     - +0.162 (0)
   * - SRAM inputs
     - 284
     - +0.788 (0)
     - +0.380 (0)
     - +0.230 (0)
   * - input ports
     - 57
     - +0.649 (0)
     - +0.280 (0)
     - +0.077 (0)
   * - output ports
     - 83
     - +0.705 (0)
     - +0.327 (0)
     - +0.247 (0)

.. list-table:: Worst hold slack by class, shift mode, run r18
   :header-rows: 1

   * - Class
     - Endpoints
     - ss_100C_1v60 (ns, endpoints)
     - tt_025C_1v80 (ns, endpoints)
     - ff_n40C_1v95 (ns, endpoints)
   * - core tree
     - 17,598 to 17,609
     - +0.341 (0)
     - +0.139 (0)
     - +0.057 (0)
   * - adc tree
     - 617
     - +0.533 (0)
     - +0.245 (0)
     - +0.129 (0)
   * - ring tree
     - 213
     - +0.668 (0)
     - +0.309 (0)
     - +0.162 (0)
   * - ts tree
     - 12
     - +0.692 (0)
     - +0.306 (0)
     - +0.166 (0)
   * - across trees
     - 43 to 54
     - +0.364 (0)
     - +0.210 (0)
     - +0.129 (0)
   * - adc tree to core tree
     - 20 to 21
     - +1.183 (0)
     - +0.445 (0)
     - +0.207 (0)
   * - core tree to ring tree
     - 10
     - +0.364 (0)
     - +0.210 (0)
     - +0.129 (0)
   * - core tree to ts tree
     - 10
     - +24.121 (0)
     - +22.105 (0)
     - +21.450 (0)
   * - ring tree to core tree
     - 13 to 3
     - +1.009 (0)
     - +0.347 (0)
     - +0.149 (0)
   * - SRAM inputs
     - 284
     - +0.788 (0)
     - +0.380 (0)
     - +0.230 (0)
   * - input ports
     - 65
     - +0.286 (0)
     - +0.163 (0)
     - +0.104 (0)
   * - output ports
     - 92
     - +0.658 (0)
     - +0.308 (0)
     - +0.111 (0)

SRAM inputs
~~~~~~~~~~~

.. list-table:: Worst hold slack at the SRAM inputs (ns, endpoints within 0.050 ns), run r18
   :header-rows: 1

   * - Macro
     - Pins
     - Count
     - func ss_100C_1v60
     - func tt_025C_1v80
     - func ff_n40C_1v95
     - shift ss_100C_1v60
     - shift tt_025C_1v80
     - shift ff_n40C_1v95
   * - M1
     - address
     - 16
     - +0.855 (0)
     - +0.413 (0)
     - +0.254 (0)
     - +0.855 (0)
     - +0.413 (0)
     - +0.254 (0)
   * - M1
     - data
     - 32
     - +0.846 (0)
     - +0.409 (0)
     - +0.251 (0)
     - +0.846 (0)
     - +0.409 (0)
     - +0.251 (0)
   * - M1
     - enable
     - 3 (1 tied)
     - +1.047 (0)
     - +0.514 (0)
     - +0.314 (0)
     - +1.047 (0)
     - +0.514 (0)
     - +0.314 (0)
   * - M1
     - mask
     - 4 (4 tied)
     - tied
     - tied
     - tied
     - tied
     - tied
     - tied
   * - M2
     - address
     - 16
     - +0.923 (0)
     - +0.462 (0)
     - +0.280 (0)
     - +0.923 (0)
     - +0.462 (0)
     - +0.280 (0)
   * - M2
     - data
     - 32
     - +0.850 (0)
     - +0.411 (0)
     - +0.251 (0)
     - +0.850 (0)
     - +0.411 (0)
     - +0.251 (0)
   * - M2
     - enable
     - 3 (1 tied)
     - +1.124 (0)
     - +0.550 (0)
     - +0.324 (0)
     - +1.124 (0)
     - +0.550 (0)
     - +0.324 (0)
   * - M2
     - mask
     - 4 (4 tied)
     - tied
     - tied
     - tied
     - tied
     - tied
     - tied
   * - M3
     - address
     - 16
     - +0.878 (0)
     - +0.419 (0)
     - +0.255 (0)
     - +0.878 (0)
     - +0.419 (0)
     - +0.255 (0)
   * - M3
     - data
     - 32
     - +0.829 (0)
     - +0.398 (0)
     - +0.242 (0)
     - +0.829 (0)
     - +0.398 (0)
     - +0.242 (0)
   * - M3
     - enable
     - 3 (1 tied)
     - +0.881 (0)
     - +0.427 (0)
     - +0.259 (0)
     - +0.881 (0)
     - +0.427 (0)
     - +0.259 (0)
   * - M3
     - mask
     - 4 (4 tied)
     - tied
     - tied
     - tied
     - tied
     - tied
     - tied
   * - M4
     - address
     - 20
     - +0.877 (0)
     - +0.425 (0)
     - +0.260 (0)
     - +0.877 (0)
     - +0.425 (0)
     - +0.260 (0)
   * - M4
     - data
     - 8
     - +1.217 (0)
     - +0.607 (0)
     - +0.379 (0)
     - +1.217 (0)
     - +0.607 (0)
     - +0.379 (0)
   * - M4
     - enable
     - 3 (1 tied)
     - +1.085 (0)
     - +0.540 (0)
     - +0.333 (0)
     - +1.085 (0)
     - +0.540 (0)
     - +0.333 (0)
   * - M4
     - mask
     - 1 (1 tied)
     - tied
     - tied
     - tied
     - tied
     - tied
     - tied
   * - M5
     - address
     - 18
     - +0.874 (0)
     - +0.418 (0)
     - +0.258 (0)
     - +0.874 (0)
     - +0.418 (0)
     - +0.258 (0)
   * - M5
     - data
     - 32
     - +0.800 (0)
     - +0.388 (0)
     - +0.237 (0)
     - +0.800 (0)
     - +0.388 (0)
     - +0.237 (0)
   * - M5
     - enable
     - 3 (1 tied)
     - +0.788 (0)
     - +0.380 (0)
     - +0.230 (0)
     - +0.788 (0)
     - +0.380 (0)
     - +0.230 (0)
   * - M5
     - mask
     - 4 (4 tied)
     - tied
     - tied
     - tied
     - tied
     - tied
     - tied
   * - M6
     - address
     - 18
     - +0.836 (0)
     - +0.400 (0)
     - +0.244 (0)
     - +0.836 (0)
     - +0.400 (0)
     - +0.244 (0)
   * - M6
     - data
     - 32
     - +0.865 (0)
     - +0.419 (0)
     - +0.256 (0)
     - +0.865 (0)
     - +0.419 (0)
     - +0.256 (0)
   * - M6
     - enable
     - 3 (1 tied)
     - +0.914 (0)
     - +0.444 (0)
     - +0.270 (0)
     - +0.914 (0)
     - +0.444 (0)
     - +0.270 (0)
   * - M6
     - mask
     - 4 (4 tied)
     - tied
     - tied
     - tied
     - tied
     - tied
     - tied

Hold buffers
~~~~~~~~~~~~

.. list-table:: Hold buffers by the class of their worst path, run r18
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share of standard-cell area (%)
   * - func: core to core
     - 56
     - 560.6
     - 0.10
   * - func: core to ts
     - 40
     - 400.4
     - 0.07
   * - func: input ports
     - 25
     - 250.2
     - 0.04
   * - func: removal at asynchronous resets
     - 1
     - 10.0
     - 0.00
   * - shift: across trees
     - 11
     - 110.1
     - 0.02
   * - shift: input ports
     - 2
     - 20.0
     - 0.00
   * - shift: removal at asynchronous resets
     - 3
     - 30.0
     - 0.01
   * - all
     - 138
     - 1,381.4
     - 0.24

The flow's list names 138 hold buffers, of which 138 are in the layout, and 0 cells with a hold buffer's name are missing from it. The standard-cell area is 570,098.0 um2, without macros, taps and fill, and the specification's limit for the hold buffers is 8% of it.

Known risks
~~~~~~~~~~~

Near and far clk_core insertion:

.. list-table:: clk_core arrival by distance from the clk_core pin, min / mean / max, func mode, run r18
   :header-rows: 1

   * - Registers
     - Count
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - near (0 to 1194 um)
     - 1,279
     - 2.675 / 2.822 / 3.135
     - 1.513 / 1.597 / 1.777
     - 1.030 / 1.083 / 1.203
   * - middle (1194 to 2389 um)
     - 4,085
     - 2.680 / 2.899 / 3.308
     - 1.508 / 1.638 / 1.874
     - 1.024 / 1.109 / 1.263
   * - far (2389 to 3583 um)
     - 2,619
     - 2.677 / 2.845 / 3.319
     - 1.524 / 1.614 / 1.878
     - 1.033 / 1.094 / 1.266

The divider's branch:

.. list-table:: Divider branch arrivals, min / mean / max, func mode, run r18
   :header-rows: 1

   * - Registers
     - Count
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - divider flop (clk_core leaf)
     - 1
     - 2.765 / 2.765 / 2.765
     - 1.578 / 1.578 / 1.578
     - 1.074 / 1.074 / 1.074
   * - clk_ts registers
     - 12
     - 4.419 / 4.622 / 4.673
     - 2.423 / 2.499 / 2.520
     - 1.614 / 1.657 / 1.670
   * - neighbouring clk_core registers
     - 50
     - 2.705 / 2.762 / 2.837
     - 1.528 / 1.571 / 1.619
     - 1.037 / 1.070 / 1.103
   * - clk_ts registers' mean less the neighbours' mean
     -
     - +1.860
     - +0.927
     - +0.587

The scan clock through four trees:

.. list-table:: clk_scan arrival by tree, min / mean / max (mean less the core tree's), shift mode, run r18
   :header-rows: 1

   * - Tree
     - Clock pins
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - core tree
     - 7,995
     - 2.841 / 3.034 / 3.484 (+0.000)
     - 1.604 / 1.719 / 1.973 (+0.000)
     - 1.087 / 1.163 / 1.330 (+0.000)
   * - adc tree
     - 287
     - 3.051 / 3.144 / 3.227 (+0.110)
     - 1.651 / 1.692 / 1.737 (-0.027)
     - 1.086 / 1.109 / 1.140 (-0.054)
   * - ring tree
     - 116
     - 3.004 / 3.032 / 3.082 (-0.002)
     - 1.620 / 1.637 / 1.648 (-0.082)
     - 1.064 / 1.083 / 1.093 (-0.080)
   * - ts tree
     - 12
     - 3.129 / 3.185 / 3.208 (+0.151)
     - 1.725 / 1.740 / 1.749 (+0.021)
     - 1.131 / 1.142 / 1.149 (-0.022)

SRAM clock pins, input hold and read paths:

.. list-table:: SRAM clock pins against their launching registers, func mode, run r18
   :header-rows: 1

   * - Macro
     - Corner
     - clk0 (ns)
     - Port 0 launching clock pins, min / mean / max (count)
     - clk0 less their mean (ns)
     - clk1 (ns)
     - Port 1 launching clock pins, min / mean / max (count)
     - clk1 less their mean (ns)
     - Input hold slack (ns)
     - dout1 setup slack (ns, endpoints)
   * - M1
     - ss_100C_1v60
     - 3.125
     - 3.077 / 3.224 / 3.241 (41)
     - -0.099
     - 2.839
     - 2.933 / 2.992 / 3.101 (9)
     - -0.153
     - +0.846
     - +4.236 (32)
   * - M1
     - tt_025C_1v80
     - 1.798
     - 1.770 / 1.834 / 1.842 (41)
     - -0.036
     - 1.621
     - 1.676 / 1.713 / 1.781 (9)
     - -0.092
     - +0.409
     - +4.548 (32)
   * - M1
     - ff_n40C_1v95
     - 1.224
     - 1.203 / 1.242 / 1.247 (41)
     - -0.018
     - 1.107
     - 1.145 / 1.169 / 1.214 (9)
     - -0.062
     - +0.251
     - +4.688 (32)
   * - M2
     - ss_100C_1v60
     - 3.186
     - 3.138 / 3.285 / 3.319 (41)
     - -0.099
     - 2.872
     - 2.767 / 2.806 / 2.811 (9)
     - +0.066
     - +0.850
     - +3.487 (32)
   * - M2
     - tt_025C_1v80
     - 1.826
     - 1.796 / 1.861 / 1.878 (41)
     - -0.035
     - 1.638
     - 1.588 / 1.590 / 1.591 (9)
     - +0.048
     - +0.411
     - +4.133 (32)
   * - M2
     - ff_n40C_1v95
     - 1.237
     - 1.215 / 1.254 / 1.266 (41)
     - -0.017
     - 1.113
     - 1.072 / 1.073 / 1.078 (9)
     - +0.040
     - +0.251
     - +4.425 (32)
   * - M3
     - ss_100C_1v60
     - 3.139
     - 3.090 / 3.244 / 3.280 (41)
     - -0.105
     - 2.857
     - 2.886 / 3.000 / 3.015 (9)
     - -0.143
     - +0.829
     - +3.450 (32)
   * - M3
     - tt_025C_1v80
     - 1.797
     - 1.768 / 1.835 / 1.853 (41)
     - -0.038
     - 1.635
     - 1.649 / 1.700 / 1.706 (9)
     - -0.065
     - +0.398
     - +4.138 (32)
   * - M3
     - ff_n40C_1v95
     - 1.221
     - 1.199 / 1.239 / 1.251 (41)
     - -0.019
     - 1.114
     - 1.116 / 1.152 / 1.156 (9)
     - -0.038
     - +0.242
     - +4.403 (32)
   * - M4
     - ss_100C_1v60
     - 2.720
     - 2.677 / 2.829 / 2.845 (19)
     - -0.110
     - 2.775
     - 2.731 / 2.909 / 2.937 (11)
     - -0.134
     - +0.877
     - +2.550 (8)
   * - M4
     - tt_025C_1v80
     - 1.561
     - 1.537 / 1.603 / 1.610 (19)
     - -0.042
     - 1.605
     - 1.573 / 1.662 / 1.677 (11)
     - -0.058
     - +0.425
     - +3.639 (8)
   * - M4
     - ff_n40C_1v95
     - 1.068
     - 1.052 / 1.090 / 1.094 (19)
     - -0.022
     - 1.094
     - 1.072 / 1.127 / 1.137 (11)
     - -0.033
     - +0.260
     - +4.103 (8)
   * - M5
     - ss_100C_1v60
     - 2.925
     - 2.700 / 2.922 / 3.050 (42)
     - +0.003
     - 2.711
     - 2.704 / 2.713 / 2.725 (10)
     - -0.001
     - +0.788
     - +3.218 (32)
   * - M5
     - tt_025C_1v80
     - 1.673
     - 1.528 / 1.654 / 1.726 (42)
     - +0.019
     - 1.558
     - 1.549 / 1.553 / 1.560 (10)
     - +0.004
     - +0.380
     - +3.921 (32)
   * - M5
     - ff_n40C_1v95
     - 1.131
     - 1.034 / 1.115 / 1.161 (42)
     - +0.017
     - 1.059
     - 1.058 / 1.061 / 1.065 (10)
     - -0.002
     - +0.230
     - +4.251 (32)
   * - M6
     - ss_100C_1v60
     - 2.818
     - 2.771 / 2.926 / 2.959 (42)
     - -0.108
     - 2.711
     - 2.704 / 2.713 / 2.725 (10)
     - -0.001
     - +0.836
     - +3.276 (32)
   * - M6
     - tt_025C_1v80
     - 1.627
     - 1.599 / 1.667 / 1.684 (42)
     - -0.040
     - 1.558
     - 1.549 / 1.553 / 1.560 (10)
     - +0.004
     - +0.400
     - +3.999 (32)
   * - M6
     - ff_n40C_1v95
     - 1.107
     - 1.087 / 1.128 / 1.139 (42)
     - -0.021
     - 1.059
     - 1.058 / 1.061 / 1.065 (10)
     - -0.002
     - +0.244
     - +4.307 (32)

The ACS array's one-cycle path-metric loop:

.. list-table:: ACS path-metric loop, func mode, run r18
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Worst setup slack inside u_acs_array (ns, endpoints, misses)
     - +0.718 (1852, 0)
     - +6.527 (1852, 0)
     - +8.752 (1852, 0)

The carrier loop's cycle count (burst phase error to derotator update, at most 8 core cycles) is held at exactly 2 cycles by an assertion in carrier_recovery that every simulation runs, not by this report.
