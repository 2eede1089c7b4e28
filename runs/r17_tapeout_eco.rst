r17 SRAM input drivers and spare cells as a tape-out ECO
========================================================

Run r17 is the release 1.3 candidate. It drives every switching SRAM input
from a buffer beside its pin (design review R31) and places groups of spare
cells over the rows (R32), in one all-layer ECO on release 1.2's final
database. Release 1.2's RTL, bench, flow and ECO are unchanged, so make still
builds release 1.2's layout as the start. The bench of release 1.3 adds the
reset-edge runs of run r16 as a patch in ``eco/release-1.3/``. No reset-edge
case failed on release 1.2's RTL, so release 1.3 changes no RTL, and its
``files.synth`` is release 1.2's patched synthesis.

How it was built
----------------

The start was built in this run's own build folder from an empty one, by
``make eco-func`` at commit 2659e01 with 12 threads: the base to release
1.1's final database and release 1.2's functional ECO on it, in 1 h 35 min.
The stage ``make eco2-tapeout`` (``eco/release-1.3/tapeout_eco.tcl``) then
ran on release 1.2's final database. It ran twice, as r17a at commit 638b915
and as r17 at commit 1749879, whose script no longer compares wire summaries
but writes the released nets for ``eco/release-1.3/rerouted_nets.py``. The
two DEF files are identical byte for byte, so r17a's sign-off, made on a copy
of its folder, judged the same layout.

.. list-table:: Stages of run r17
   :header-rows: 1

   * - Stage
     - Target
     - Time
   * - buffers, spares, legalization, routing, antennas, fill, extraction
     - ``make eco2-tapeout``
     - 12 min (r17a, alone on the machine); 16 min (r17, beside r17a's sign-off)
   * - rerouted-net comparison and GDS
     - ``make eco2-tapeout``
     - 30 s
   * - hand-off views, one session a mode and corner
     - ``make eco2-handoff``
     - 5 min
   * - whole sign-off with ``--record`` and the project's checks, 12 jobs
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``
     - see "Sign-off"

SRAM input drivers
------------------

The stage inserts a buf_6 between the net and each of the 284 switching SRAM
inputs (addr0, addr1, din0, csb0, csb1), starting it just outside the 10 um
halo level with its pin, and legalizes it among the locked start cells. The
farthest buffer stands 54.5 um from its pin. Slew and load repair on the
buffers' nets added no cell. The SRAM views that the stage and sign-off read
(``build/eco2/views/``, made from the kit's by ``eco/release-1.3/tapeout.mk``)
hold the buffered inputs to 0.10 ns. ``make sram-report`` gave, before on
release 1.2's layout and after on r17's:

.. list-table:: SRAM inputs, worst slew and slack (ns), func mode
   :header-rows: 1

   * - Corner
     - addr before
     - addr after
     - din after
     - csb after
     - clk0, clk1
     - setup before
     - setup after
     - hold before
     - hold after
   * - ss_100C_1v60
     - 0.734
     - 0.099
     - 0.087
     - 0.074
     - 0.091, 0.090
     - 7.883
     - 7.682
     - +0.622
     - +0.813
   * - tt_025C_1v80
     - 0.453
     - 0.058
     - 0.053
     - 0.045
     - 0.057, 0.056
     - 9.733
     - 9.630
     - +0.301
     - +0.405
   * - ff_n40C_1v95
     - 0.310
     - 0.042
     - 0.038
     - 0.034
     - 0.044, 0.043
     - 10.414
     - 10.346
     - +0.190
     - +0.255

Before, din0 reached 0.724 ns and csb 0.399 ns at ss. In shift mode the slews
are the same, setup into the SRAMs is 34.842 ns at ss (35.043 before) and
hold the same as in func mode. The clock pins were not changed, and their
slews are the same within 1 ps. Every slack that includes a macro path rests
on the typical-only SRAM views and is an estimate.

The guard was seen failing once: ``signoff run signoff/vitrel_dem-eco2.toml
--only electrical`` with ``eco2_dir`` pointing at a folder that holds release
1.3's SRAM views and release 1.2's final layout ended::

    FAIL  electrical   13 of 19 items passed, 254 s
            fail slew/func/ss_100C_1v60: 284 pins over; worst u_traceback.survivor_even.macro/addr1[6] 0.7341 ns (at most 0.1), u_ts_fifo.packet_buffer_low.macro/din0[16] 0.724 ns (at most 0.1)

Spare cells
-----------

The stage found 8,398 registers, 41 of them in the macro channels, and 2,663
candidate sites on the 30 um grid. The greedy cover needed 55 groups to reach
every register (170 um in the rows, 410 um in the channels), above the plan's
45, so none was added for spread. The 495 cells were legalized among the
locked start cells, the farthest 109.1 um from where the stage put it (a
dfrtp_2 in a crowded row). After legalization every register lay within
192.2 um of a spare of each kind in the rows and 406.2 um in the channels,
which the stage checks before routing and ``make check-spares`` checks on the
final database.

Routing
-------

The stage released 2,572 nets for rerouting: the 284 buffer outputs and 55
tie nets that are new, the 282 nets that lost their SRAM pins (two nets drive
two pins each), and the data nets of every start cell within 2 um of a new
cell. ``eco/release-1.3/rerouted_nets.py`` compares the routing of every net
of release 1.2's final DEF with r17's, as merged wire pieces, vias and
patches, and found 2,230 nets with new routing:

.. list-table:: Nets with new routing, by why they were released and by class
   :header-rows: 1

   * - Released as
     - Data
     - Clock
     - Reset
     - Scan enable
     - Tie
   * - new (buffer outputs, spare ties)
     - 284
     - 0
     - 0
     - 0
     - 55
   * - lost an SRAM pin
     - 282
     - 0
     - 0
     - 0
     - 0
   * - neighbour of a new cell
     - 1,237
     - 0
     - 18
     - 16
     - 1
   * - not released
     - 286
     - 49
     - 2
     - 0
     - 0

The router moved 337 nets that were not released, 49 of them clock nets
(among them clknet_1_0__leaf_adc_clk, clock_core_group_113_out and
clock_leaf_37_out). Of the released neighbours, 18 reset nets and 16 scan
enable nets were rerouted. Every such net is named in
``build/eco2/final/rerouted_nets.rpt`` and in the stage's log. The first
round of antenna checks found 9 nets over the ratio, and one round of repair
cleared them.

The stage's first attempt at this comparison summed each net's wire (length
and entry count) before and after, and found 48,525 nets changed, because
detailed routing writes every net's wire again in another encoding. That
figure was wrong and is not used.

Clock trees
-----------

The router moved 49 clock nets that the stage had not released, and the
clk_core tree's latest sink at ss moved from 3.301 to 3.319 ns. The project's
clock script, on release 1.2's layout (``make check-routed-eco``, run in this
build folder) and on r17's (``make check-routed-eco2``), gave the skew of
every tree in ns:

.. list-table:: Skew before and after, with the latest insertion of clk_core
   :header-rows: 1

   * - Mode, corner
     - clk_core
     - clk_core latest
     - clk_adc
     - clk_ring
     - clk_ts
   * - func, ss
     - 0.626 / 0.644
     - 3.301 / 3.319
     - 0.175 / 0.176
     - 0.078 / 0.078
     - 0.254 / 0.254
   * - func, tt
     - 0.360 / 0.369
     - 1.867 / 1.878
     - 0.086 / 0.086
     - 0.028 / 0.028
     - 0.098 / 0.098
   * - func, ff
     - 0.236 / 0.242
     - 1.259 / 1.266
     - 0.054 / 0.054
     - 0.030 / 0.029
     - 0.056 / 0.056
   * - shift, ss
     - 0.626 / 0.644
     - 3.466 / 3.484
     - 0.175 / 0.176
     - 0.078 / 0.078
     - 0.078 / 0.078
   * - shift, tt
     - 0.360 / 0.369
     - 1.962 / 1.973
     - 0.086 / 0.086
     - 0.028 / 0.028
     - 0.023 / 0.023
   * - shift, ff
     - 0.236 / 0.242
     - 1.323 / 1.330
     - 0.054 / 0.054
     - 0.030 / 0.029
     - 0.018 / 0.018

In shift mode the adc, ring and ts tree means lie +0.110, -0.002 and
+0.151 ns from the core tree's at ss (+0.113, +0.000 and +0.154 before).
Every figure is inside the specification's limits. Which of the moved clock
nets lengthened the clk_core branch was not traced.

Sign-off
--------

r17a's sign-off ran on a copy of its folder with ``signoff run
signoff/vitrel_dem-eco2.toml -D eco2_dir=<copy> -j 10`` before the views
existed, and ended ``SIGNOFF FAIL vitrel_dem-eco2: 30 passed; failed:
rebuilt, record``, the two checks that need the committed views and a
recorded row. Every other check passed, among them frozen (``clock_tree:
frozen.except allows 55 changes``), equiv, rtl, electrical and constrained.
The timer's setup check reports the 55 spare flops' clock pins as unclocked
register pins, and sign-off's constrained check passed with them.

r17's recorded sign-off, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12`` at commit 1749879, took 58 min beside r17a's last checks
and a CI run, and the project's checks after it 7 min::

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 150 s
            note: 21 listed macro pins are held to the SDC's limits in place of their own
    PASS  frozen       6 of 6 items passed, 232 s
            note: clock_tree: frozen.except allows 55 changes
    PASS  slack        48 of 48 items passed, 156 s
    PASS  gatesim      8 of 8 items passed, 3376 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vitrel_dem-eco2: 31 passed; not applicable: levels, faults, record

    ok    138 hold buffers, 1381.3 um2 of 570098.0 um2, 0.24% (at most 8.0%)
    scan: left out 55 spare flops (instance names spare_*)
    scan: PASS 8 chains
    reset_x: 251 checks, 0 with an unknown control output
    check_models: every model agrees with flat timing
    ok    flop: 55 cells, worst 192.2 um from u_ts_fifo.write_pointer\[3\]_reg (at most 200.0)
    ok    55 complete groups of 55 numbered (at least 45)
    check_spares: all checks passed, report in build/eco2/checks/spares.rpt

The frozen figures are 779 cells added (284 buffers and 495 spare cells; the
antenna repair added no diode), 0 removed, 0 resized, 0 moved and 2,230
nets rerouted, against goals of 924, 0, 0, 0 and 8,000. The model check
found 45 of 45 rows within 28 ps of flat timing.

.. list-table:: Worst slack (ns) from sign-off's slack check, release 1.2's layout (``signoff run signoff/vitrel_dem-eco.toml --only slack`` in this build folder) and r17
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, ss
     - +0.242
     - +0.226
     - +0.258
     - +0.257
   * - func, tt
     - +4.007
     - +3.990
     - +0.138
     - +0.138
   * - func, ff
     - +4.464
     - +4.454
     - +0.057
     - +0.057
   * - shift, ss
     - +3.475
     - +3.486
     - +0.308
     - +0.311
   * - shift, tt
     - +5.866
     - +5.872
     - +0.138
     - +0.138
   * - shift, ff
     - +6.831
     - +6.836
     - +0.057
     - +0.057

The worst setup path at ss runs from u_branch_metric.read_pointer[0]_reg
through a chain of slew buffers to the enable of the ACS clock gate clone
u_acs_array.group[4].metric_gate.gate_cell_clone71. Its launch clock passes
clock_tap_west_north and clock_leaf_99. The nets of that path that moved were
not traced.

Time budget of the release run
------------------------------

Release 1.3's release run builds the base and release 1.2's ECO (1 h 35 min
in this run), the tape-out ECO (12 min alone, one detailed routing pass and
one antenna round), the rerouted-net comparison and GDS (30 s), release
1.3's views (5 min), the whole sign-off (58 min here, partly shared) and the
project's checks (7 min), about 3 hours, and leaves out release 1.2's views.
The plan gives the tape-out ECO 20 minutes.

Not checked
-----------

Release 1.3's release run has not been made. The SRAM report is a report and judges nothing; the
guard it stands beside is sign-off's electrical check, seen failing above.
The rerouted-net comparison was seen failing on a DEF with a wire that is
neither level nor upright (``tests/faults/rerouted_nets.sh``, in CI). The spare flops were not simulated in a metal-only fix, and no
metal-only fix has been made on this layout. The clock nets that the router
moved were not traced to the 18 ps that clk_core's latest sink moved at ss.
