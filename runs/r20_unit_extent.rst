r20 Unit extents on release 1.3's layout
========================================

The specification's "Units and pipeline" says that the ACS array is placed
as one compact region, but the placement stage sets no region for it or for
any other unit. Run r20 measures where every unit of the architecture ended
up on release 1.3's final layout (run r18, whose DEF is run r17's byte for
byte), and where the worst setup path at ss runs. The layout was only read.
Every figure below is from this run unless another run is named.

How it was run
--------------

``scripts/unit_extent.tcl`` reads the final database, sorts every placed
cell into a unit or a row of its own, and writes each row's box. It then
times the layout at ss_100C_1v60 in func mode (the sky130hd ss Liberty,
release 1.3's three SRAM views, the ss SPEF and
``constraints/vitrel_dem_func.sdc`` sourced after
``set ::clock_tree_built 1``, as in the SRAM report), places every cell of
the worst setup path, and saves a picture of the layout. It ran once from
the repository root, with run r18's build folder in place of ``build/``::

    QT_QPA_PLATFORM=offscreen FINAL_DIR=build/eco2/final REPORT_DIR=<work>/unit_extent \
        VIEWS_DIR=build/eco2/views openroad -threads 4 -no_init -no_splash -gui -exit scripts/unit_extent.tcl

It took about 40 s. Its output is ``unit_extent.rpt``, ``worst_path.rpt`` and
``unit_extent.png`` in the report folder, and ``runs/unit_extent.png`` is the
picture reduced to 900 pixels. Note that OpenROAD with the GUI ends with
status 0 whatever ``exit`` is given, so the script ends such a run with
an error after its ``FAIL`` line, which gives status 1.

Cells are sorted by instance name. A cell whose name starts with a unit
(``u_acs_array.``) belongs to it. Clock tree, hold buffers, spares, repair
buffers, the scan enable tree, SRAM input drivers, port buffers, tie cells,
antenna diodes, fill and taps have rows of their own. The script fails if a
placed cell fits no row, if the rows do not add up to the placed cells, or
if a unit gets no cell. Here 31 rows hold exactly the 353,321 placed cells
(267,741 fill and 34,890 taps among them) beside the 6 macros.

Names alone place little more than the registers and clock gates of a
unit, because the synthesis keeps no hierarchy. 32,057 logic cells carry
generated names (``_42563_``), and the 452 output registers of the units
carry the name of the top-level net that they drive
(``decision_bits[12]_reg``). The script therefore joins cells to units in
three steps:

#. An output register goes to the unit whose output port drives its net in
   ``rtl/vitrel_dem.sv`` (all 452 found one).
#. A logic cell (a generated name or one of the 48 gates of release 1.2's
   functional ECO) goes to the nearest unit cell that it feeds (29,294
   cells).
#. A logic cell that feeds no unit cell goes to the nearest unit cell that
   feeds it (2,743 cells). 68 cells were reached by neither.

Clock, scan and reset pins are not followed. 764 of the logic cells drive a
net that kept a unit name, and 756 of them were joined to that unit. No
cell of ``adc_capture`` or ``ts_output`` carries the unit's name, so both
consist of output registers and joined logic only.

Units
-----

Coordinates are in um from the core origin, as in the specification's
macro table. The box is the bounding box of the joined cells, and fill is
their cell area over the box area. The 90% box spans the 5th to the 95th
percentile of the cell centres in x and in y, which leaves out the few cells
that stretch a whole box across the core.

.. list-table:: Units on release 1.3's layout (run r20)
   :header-rows: 1

   * - Unit
     - Cells named / joined
     - Area (um2)
     - Box x
     - Box y
     - Fill (%)
     - 90% box x
     - 90% box y
   * - adc_capture
     - 0 / 17
     - 483
     - 0 to 41
     - 658 to 781
     - 9.5
     - 7 to 30
     - 703 to 779
   * - sample_fifo
     - 348 / 673
     - 11,517
     - 2 to 182
     - 658 to 789
     - 49.2
     - 20 to 164
     - 673 to 774
   * - rrc_filter
     - 755 / 2,923
     - 36,860
     - 43 to 410
     - 547 to 944
     - 25.3
     - 94 to 323
     - 564 to 923
   * - timing_recovery
     - 699 / 4,980
     - 47,596
     - 167 to 663
     - 677 to 952
     - 34.9
     - 221 to 610
     - 703 to 921
   * - frame_sync
     - 731 / 2,619
     - 32,676
     - 375 to 1,061
     - 857 to 1,172
     - 15.1
     - 519 to 974
     - 896 to 1,163
   * - carrier_recovery
     - 898 / 5,291
     - 56,223
     - 2 to 739
     - 955 to 1,618
     - 11.5
     - 31 to 497
     - 989 to 1,168
   * - branch_metric
     - 708 / 2,316
     - 29,309
     - 432 to 929
     - 947 to 1,113
     - 35.5
     - 470 to 871
     - 964 to 1,092
   * - acs_array
     - 1,095 / 11,661
     - 103,676
     - 685 to 1,494
     - 767 to 1,613
     - 15.1
     - 909 to 1,426
     - 804 to 1,117
   * - traceback
     - 2,184 / 4,258
     - 75,268
     - 719 to 1,766
     - 691 to 1,640
     - 7.6
     - 1,159 to 1,710
     - 741 to 1,598
   * - deinterleaver
     - 175 / 1,064
     - 12,698
     - 1,489 to 1,795
     - 1,352 to 1,646
     - 14.2
     - 1,508 to 1,769
     - 1,522 to 1,636
   * - descrambler
     - 22 / 91
     - 1,553
     - 1,668 to 1,800
     - 1,333 to 1,398
     - 18.0
     - 1,690 to 1,791
     - 1,342 to 1,386
   * - rs_decoder
     - 1,312 / 4,778
     - 60,195
     - 329 to 2,445
     - 120 to 1,401
     - 2.2
     - 1,535 to 1,913
     - 978 to 1,288
   * - ts_fifo
     - 654 / 1,162
     - 21,833
     - 849 to 2,467
     - 41 to 1,025
     - 1.4
     - 1,533 to 2,445
     - 488 to 1,005
   * - ts_output
     - 0 / 10
     - 313
     - 2,441 to 2,467
     - 612 to 642
     - 39.2
     - 2,447 to 2,462
     - 613 to 641
   * - ring_interface
     - 91 / 164
     - 3,510
     - 252 to 378
     - 0 to 101
     - 27.6
     - 268 to 362
     - 26 to 83
   * - registers
     - 30 / 164
     - 2,153
     - 267 to 415
     - 57 to 131
     - 19.9
     - 291 to 380
     - 88 to 124
   * - clock_reset
     - 21 / 41
     - 837
     - 11 to 2,465
     - 3 to 721
     - 0.0
     - 36 to 2,454
     - 42 to 657

The units hold 42,212 cells. The rest of the 50,690 cells that are neither
fill nor taps are spread over the whole core:

.. list-table:: Cells outside the units (run r20)
   :header-rows: 1

   * - Row
     - Cells
     - Area (um2)
   * - clock trees
     - 2,164
     - 21,262
   * - repair buffers
     - 2,523
     - 30,006
   * - antenna diodes
     - 1,966
     - 4,920
   * - scan enable tree
     - 665
     - 5,713
   * - spares
     - 495
     - 4,955
   * - SRAM input drivers
     - 284
     - 3,198
   * - port buffers
     - 153
     - 1,291
   * - hold buffers
     - 138
     - 1,381
   * - tie cells
     - 22
     - 83
   * - logic joined to no unit
     - 68
     - 588

The whole boxes of clock_reset, ts_fifo and rs_decoder cross most of the
core. clock_reset has cells at the clock pins in the west and south and
beside the TS port in the east, ts_fifo's cells run from the strip under M5
(y 41) west to x 849, and a few joined cells of rs_decoder sit beside the
register block in the south-west. Their 90% boxes are the better guide.

The ACS array
-------------

u_acs_array is the largest unit, 11,661 cells and 103,676 um2 with its
joined logic (1,095 cells by name). Its body is one compact region. Its
90% box lies between x 909 and 1,426 and y 804 and 1,117, 517 x 313 um
under M2 and M3, and holds 9,414 of its cells (81%). Cells fill 59.9% of
that box, and 85.7% of that cell area is the ACS array's own. Repair
buffers take 9.2%, the clock tree 1.6% and traceback 1.0%::

    u_acs_array 90% box 517 x 313 um holds 9414 of its 11661 cells, cells fill 59.9% of it, u_acs_array 85.7% of that cell area

Its whole box is 810 x 846 um (x 685 to 1,494, y 767 to 1,613) and only
15.1% full. Ten of the 64 decision_bits registers and five clones of the
decision clock gates sit in the north strip above M3 and the M2 to M3
channel, at y 1,594 to 1,610 (read from the DEF in this run), where the
survivor macros' write data pins are (din0 faces north in MX).
At the west end, joined logic reaches x 685, into branch_metric's 90% box.

Worst setup path
----------------

The worst setup path at ss in func mode is the one that sign-off reported
for run r18:

.. list-table:: Worst setup path, func mode, ss_100C_1v60 (run r20)
   :header-rows: 1

   * - Item
     - Value
   * - Start
     - ``u_branch_metric.read_pointer[0]_reg/Q`` at (702.9, 1,075.8)
   * - End
     - ``u_acs_array.group[4].metric_gate.gate_cell_clone71/GATE`` at (1,215.8, 795.6)
   * - Slack
     - +0.2245 ns (sign-off of run r18: +0.2258 ns)
   * - Cells
     - 26, with 1,283 um from cell to cell and 793 um from start to end

Sign-off reads the SPEF again after the SDC and sets its own analysis
options. The 1.3 ps between the two slacks was not looked into. The path
starts at the step FIFO's read pointer and ends at the enable of one of the
ACS array's metric clock gates. Its stages (arrival at the stage's last
pin, launch clock arriving at 3.039 ns):

.. list-table:: Stages of the worst path (run r20)
   :header-rows: 1

   * - Stage
     - Cells
     - Placed at (um)
     - Arrival (ns)
   * - read pointer, clock to Q
     - sdfrtp_4
     - (703, 1,076)
     - 4.242
   * - step FIFO read logic in branch_metric
     - buf_12 and six gates
     - x 679 to 729, y 1,056 to 1,076
     - 6.897
   * - chain of slew buffers east along the array's north side
     - buf_8 and ten buf_6
     - from (805, 1,054) to (1,247, 1,098)
     - 10.886
   * - gate enable of group[0] in the ACS array
     - or2_4
     - (1,275, 1,111)
     - 11.250
   * - chain of slew buffers back west and south
     - four buf_8 and a buf_12
     - from (1,251, 1,103) to (1,179, 902)
     - 13.411
   * - clock gate clone, GATE pin
     - sdlclkp_4
     - (1,216, 796)
     - 13.429

Of the 9.187 ns from Q to the clock gate, the 17 buffers take 6.552 ns. Each
buffer of the two chains drives 7 to 17 loads and the next buffer, so the
enable reaches the array's clock gates one stage after another.

Picture
-------

``runs/unit_extent.png`` shows the cells without fill, taps and wires. The
ACS array's joined cells are green, its 90% box is yellow and its whole box
dashed yellow. Every other unit's 90% box is outlined in white, except
clock_reset's. The worst path is drawn in red from cell to cell, with a dot
at the read pointer. The GUI draws the cells and the labels, and the boxes
and the path are drawn over its image with ImageMagick, because the GUI has
no rectangle or line that does not print its length. The green region is
one dense block under M2 and M3,
with a thin tail into the north strip. The red line runs from branch_metric
in the west across the top of the block to its east third, and then down to
the clock gate near the block's south edge.

What it means for the specification
-----------------------------------

The body of the ACS array is compact, but only because the placer put it
so. No region holds it, and its outputs leave the body for the survivor
write pins. The worst path is not made long by a spread of the array. It
travels from the step FIFO, 206 um west of the array's 90% box, to clock
gates across the whole body, through two serial chains of buffers. A
region around the present body would not shorten it, and it would pull the
decision registers away from the survivor write pins. Moving the step
FIFO's read side to the west edge of the body, and fanning the gate enable
out from there, would shorten the distance that the enable travels. That is a proposal for the next
revision, to be tried and measured, and this run does not show by how much
it would help.

Not run
-------

No placement with a region or a moved step FIFO was tried, and the layout
was not changed. Only setup at ss in func mode was timed. Hold, the other
corners and shift mode were not. The join of logic to units follows
connections, not the RTL hierarchy, which the netlist no longer holds. It
was compared only with the 764 nets that kept a unit name. The figures
through the SRAMs rest on typical-only views and are estimates, although
the worst path touches no SRAM. No make target runs the script yet.

The script was seen to fail, with status 1, on a final folder without a
database, on a unit list without u_descrambler and on a unit list with a
unit that has no cells (``UNITS`` in the environment)::

    unit_extent: FAIL no file build/eco/synth/vitrel_dem.odb
    unit_extent: FAIL 22 placed cells fit no unit and no row, such as u_descrambler.input_gate.gate_cell ...
    unit_extent: FAIL no cells for u_viterbi
