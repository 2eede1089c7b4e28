Run r32: release 1.4 as a new layout, with the tape-out and antenna ECOs on it
=============================================================================

Release 1.4's four RTL mends (``eco/release-1.4/03`` to ``06``) go into the
block as a new layout: the base flow's stages on the patched RTL
(``make r14-layout``), a slew and load repair stage of the release's own
(``eco/release-1.4/slew_eco.tcl``, ``make r14-slew``), release 1.3's tape-out
ECO (``make r14-tapeout``) and release 1.3.2's antenna ECO
(``make r14-antenna``), signed off with ``signoff/vitrel_dem-1.4.toml``. The
build folder held release 1.3.2's layout from run r31; ``build/release-1.4``
started empty. Every stage ran with 12 threads.

Tests, seen to fail on release 1.3.2's RTL
------------------------------------------

Release 1.3.2's RTL is release 1.3.1's (``rtl/`` with release 1.2's patch).
A copy of it with the bench of this release (``rtl/`` and ``tb/`` with
``eco/01``, ``eco/02``, ``eco/release-1.3/02`` and
``eco/release-1.4/20_bench_acquisition.patch``, its ``rtl/`` byte for byte
``build/eco2/src/rtl``) was run by sign-off's bench check with a scratch
configuration that differs from ``signoff/vitrel_dem-1.4.toml`` only in its
name and design file (``signoff run ... --only bench -j 3``), and the unit
testbench ``ring_handshake`` ran on it (``tests/units/run.sh --src DIR
ring_handshake``). The same checks then ran on release 1.4's RTL
(``signoff run signoff/vitrel_dem-1.4.toml --only bench -j 3``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3.2's RTL
     - Release 1.4's RTL
   * - ``superframe_offsets``
     - fails: at 60 kHz, 1.0 rad, STATUS reads 0x01 where superframe lock
       (0x02) is due
     - passes
   * - ``superframe_offsets +esn0=8``
     - fails: at 50 kHz, 1.0 rad, Es/N0 8 dB, the same
     - passes
   * - ``lock_frame_tmcc``
     - fails: 0 kHz, 3.21 rad, from reset, TMCC byte 20 in error
     - passes
   * - ``lock_frame_tmcc +carrier_offsets``
     - fails: +40 kHz, 2.3 rad, from reset, 8 TMCC byte errors
     - passes
   * - ``sync_byte_miscorrection``
     - fails: a TS packet starts with 0x71
     - passes
   * - ``workload``, ``modes``, ``short_bursts``, ``reset_edges``
     - pass
     - pass
   * - unit ``ring_handshake`` (6 runs)
     - 4 fail (``ring_reset_skew``, ``core_reset``, ``core_reset_slow``,
       ``core_reset_skew``), for example a read of CONTROL answered 01
       carrying 00, a cleared value, where CONTROL holds 05
     - (CI, ``make unit-tests-r14``)

The bench check passed 10 of 15 items on release 1.3.2's RTL (its runs took
173 s) and 15 of 15 on release 1.4's (836 s).

The new layout
--------------

``make r14-layout`` ran the base flow's stages on release 1.4's RTL in
``build/release-1.4/layout`` (59 min). Every stage gave the figures of run
r30, which ran the same stages on the same RTL: 40,955 cells after
synthesis, 44.08 % starting utilization in release 1.1's outline, setup
-1.079 ns at ss after placement and +0.111 ns after the clock trees, global
routing with no overflow, detailed routing from 25,299 violations to 0 in
13 iterations with three antenna rounds (129, 17 and 5 diodes) each routed
back to 0, and, after extraction of the finished database, setup +0.369 ns
at ss, +3.737 ns at tt and +4.281 ns at ff. The flow's multi-corner summary
shows hold misses on clk_ts alone at tt and ff (-0.994 and -2.152 ns), those
of a session with several corners loaded; the sign-off below times one corner
a session.

The electrical ECO left 51 pins over their limit, as in run r30: at ss, 50
over the 0.75 ns slew limit (up to 0.81 ns) and one SRAM output,
u_ts_fifo.packet_buffer_high.macro/dout1[21], over its 0.03 pF load limit,
on six nets. Its log names the cause: the nets over the limit after driver
upsizing are looked up by the timing report's pin names, and a cell whose
name carries bus brackets (u_traceback.staged_word[7]_reg and the like) is
not found in the database, which escapes them, so those nets were neither
split nor buffered. Most of the pins are antenna diodes (7 to 11 a net) at
the far end of the same wires.

Slew and load repair
--------------------

``eco/release-1.4/slew_eco.tcl`` (``make r14-slew``, 5 min) read the
finished layout with its three SPEFs, found the same 51 pins on six nets
with the test ports released, and gave each net one buffer: a buf_8 half way
between the driver and the far pins for five nets (8 to 13 loads each, all
of them over the limit, so all moved), and a buf_4 beside the SRAM pin for
the SRAM output. Legalization among the locked start cells moved one buffer
198.1 um from its half-way point, which lay inside a macro; the
database's antenna rounds added no diode, and the stage's check found no pin
over its slew or load limit at any corner. Setup stayed +0.369 ns at ss.
(The figures here are those of the stage as it now stands, with the clock
leaf resize under "Clock pin slew at tt": 84 nets rerouted.)

Tape-out ECO
------------

Release 1.3's tape-out ECO (``make r14-tapeout``, 13 min with its GDS) ran
on the repaired layout with ``SPARE_FREE_SITES=1``. In trials on the
layout's finished database in a scratch folder, the script as release 1.3
ran it planned 57 groups and came to 207.1 um from a register to a spare of
some kind after legalization, beyond the plan's 200 um (as in run r30);
raising the free area a site must have (``group_room``, 164 to 400 um2)
changed nothing, since every site had that much. With free row spans (a
site needs spans for all nine cells of its group within 15 um and four rows;
each cell goes to the nearest span, two sites clear of every placed cell)
the first trial failed on rows that stand in several pieces at one height,
which the script then took into account. The stage then placed:

- 284 SRAM input buffers (buf_6), the farthest 43.0 um from its pin;
- 60 spare groups of 9 cells (540 cells), the plan's largest count, on
  2,383 candidate sites (280 without room); legalized at most 30.6 um from
  their starts; every register within 187.1 um of a spare of each kind in
  the rows and 420.2 um in the macro channels (plan: 200 and 450 um);
- 10 antenna diodes from the database's antenna rounds.

It released 2,589 nets, and the routing comparison found 2,268 nets with new
routing. SRAM inputs after extraction: setup +7.421 ns and hold +0.836 ns at
ss, +9.483 / +0.412 at tt, +10.254 / +0.260 at ff. Setup +0.366 ns at ss.

Antenna ECO
-----------

The GDS antenna check of the tape-out's GDS found 11 nets over their limit
(3 on met3, 8 on met4) and 4 above 90 % of it, all data nets; the worst was
net610 on met3 at 9,778.6 against 5,938.3, a long wire to one gate. Release
1.3.2's antenna ECO (``make r14-antenna``, 9 min with its GDS) put 15
buffers (10 buf_4, 4 buf_6, 1 buf_8) in front of the pins at risk of the 15
nets, legalized them at most 30.4 um from their starts, released 126 nets
(152 with new routing in the comparison), and its database antenna rounds
added 1 diode. No pin is over its slew or load limit. The buffered register
pins keep at least +1.400 ns of setup at ss and +0.362 ns of hold at ff;
three buffers drive gate inputs that are no timing endpoints. The GDS check
of the final layout (``make antenna-gds-r14``) found no net over its limit
and none above 90 % of it.

Clock pin slew at tt
--------------------

A first whole sign-off of this layout (``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12``, started 18:38) failed its clocks check: 8 of 8,470
register clock pins read 150.27 ps of slew at tt in both modes, against the
specification's 150 ps, all on clock_leaf_67_out (a clkbuf_4 that drives 8
carrier recovery registers, u_carrier_recovery.prbs[0]_reg among them).
Release 1.3's layout reached 137.4 ps. Every other check that had ended by
then passed (lock, rebuilt, design, size, structure, equiv, rtl, crossings,
electrical, corners, slack, frozen, bench, constrained, exceptions, sdc,
routing, drc, coverage, lvs); the run was stopped after the layout below was
made, with gatesim and mutants still running. OpenSTA's ``slew_max`` of that
pin in a session of tt alone on the stage's own SPEF gave 0.150273 ns, the
sign-off's figure.

``eco/release-1.4/clock_slew.tcl`` now lists, in a session of tt alone, the
register clock pins over a bound with their leaf drivers, and the slew stage
gives each listed driver the next larger clock buffer and releases its nets,
then checks the result the same way and fails on any pin over the bound. The
bound is 145 ps, 5 ps inside the specification's, so that the later ECOs'
rerouting has room: at 145 ps the list named clock_leaf_67 alone (the next
leaves read 144.2, 141.6 and 140.3 ps, behind clock gates that are
sdlclkp_4, the largest size). After the stage, clock_leaf_67 is a clkbuf_8,
84 nets were rerouted, and the worst register clock pin reads 144.0 ps at
tt. The tape-out and antenna ECOs then ran again on the new start; the figures
in the two sections above are those of this second run (the first had 11
tape-out diodes, 2,271 nets with new routing in the tape-out and 146 in the
antenna ECO, the same breaches, buffers and spare figures). On the final
layout the worst register clock pin reads 144.2 ps at tt.

Hand-off
--------

``make r14-views-update`` wrote the hand-off in
``build/release-1.4/handoff/`` (6 min) and copied its small views into
``views/``: the six timing models, both SDC files and the chains (8,470
flops on 8 chains, in the new placement's order) differ from release
1.3.2's, and the LEF is the same. Its checksums (SHA-256; SPEF without the
``*DATE`` line, GDS with its dates zeroed):

.. list-table::
   :header-rows: 1

   * - File
     - Checksum
   * - ``vitrel_dem.def``
     - 173aee778bf1c790706c2141a6f0e57196ee88401fe660b2ca0ae39effc8168a
   * - ``vitrel_dem.v``
     - c58a3c89a1e50a98b54ed8d83fc837c88a3b04b605c13d5b1cdc1317842d8da5
   * - ``vitrel_dem_ss_100C_1v60.spef``
     - 42be17734b1fd9f8293dd2dca00ffd4e20867cc12fa18f697de1e4e794e1a2d2
   * - ``vitrel_dem_tt_025C_1v80.spef``
     - 073e9dc7256166aa55cc93a51b52970e826a4042b48bf1f1858c8ca01c65ee65
   * - ``vitrel_dem_ff_n40C_1v95.spef``
     - 227d646f9a462d2190149e146c1882e4a526e70426f5ccc5754c33234e4fd018
   * - ``vitrel_dem.gds``
     - 6b750eac1a86190a7ee3776eaf2d7fe05f06875e5d1ee295393ad4900bb05c37

Project checks
--------------

Each ran on the final layout in its own make call while the sign-off below
ran (about 17 minutes in all). After the sign-off, ``make signoff`` ran the
floorplan and power feed point checks again, which passed, and was then
stopped, so that the crosstalk bound could run at once in its own make call;
the other checks were not run a second time:

- floorplan: starting utilization 44.08 % (target 44 %), and the other
  floorplan targets; power feed points equal to the grid's;
- clocks (one corner a session, both modes): clk_core insertion 2.588 to
  3.191 ns at ss, 1.449 to 1.811 ns at tt, 0.980 to 1.226 ns at ff, skew
  0.603 / 0.362 / 0.246 ns; clk_adc, clk_ring and clk_ts skew at most 0.123,
  0.096 and 0.211 ns; in shift mode the adc, ring and ts tree means +0.044,
  +0.054 and +0.129 ns from the core tree's; every one of the 8,470
  registers on a tree, no spare flop on a clock net;
- hold buffers: 118, 0.21 % of the standard-cell area (limit 8 %);
- scan shift: 8 chains, 8,470 flops, each shifted at its exact length
  through the final netlist, the 60 spare flops left out by name;
- reset X (release 1.4's RTL): 251 checks, no unknown control output; unit
  testbenches: 21 passed (in the CI trials);
- timing models against flat timing: every port group, mode and corner
  within its bound;
- spare groups: 60 complete groups, every register within 187.1 um of each
  kind in the rows and 420.2 um in the channels;
- SRAM corner report under the derate: worst SRAM slack +0.236 ns (SRAM
  input hold at ff), worst read setup +2.024 ns at ss on
  u_rs_decoder.codeword_buffer, whose read slack reaches zero at 7.04 times
  the typical clock-to-dout (the other macros 9.21 to 12.59); the SRAM report
  gives the buffered inputs' slew as 0.092 ns at ss, 0.056 ns at tt and
  0.040 ns at ff, none over the 0.10 ns target;
- GDS antenna check: no net over its limit and none above 90 %.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` on the final layout
(commit 2848159's make chain; the views of commit 2848159 in ``views/``),
started 19:37, ended after 2 h 46 min, at 22:23::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 134 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  crossings    10 of 10 items passed, 147 s
    PASS  frozen       6 of 6 items passed, 186 s
    PASS  grid         7 of 7 items passed, 445 s
    PASS  bench        15 of 15 items passed, 458 s
    PASS  electrical   19 of 19 items passed, 497 s
    PASS  parasitics   3 of 3 items passed, 498 s
    PASS  corners      12 of 12 items passed, 498 s
    PASS  slack        48 of 48 items passed, 498 s
    PASS  exceptions   3 of 3 items passed, 796 s
    PASS  clocks       19 of 19 items passed, 797 s
    PASS  constrained  19 of 19 items passed, 797 s
    PASS  sdc          23 of 23 items passed, 797 s
    PASS  routing      6 of 6 items passed, 805 s
    PASS  lvs          12 of 12 items passed, 917 s
    PASS  coverage     3 of 3 items passed, 1384 s
    PASS  power        5 of 5 items passed, 2296 s
    PASS  rtl          7 of 7 items passed, 2480 s
    PASS  drc          3 of 3 items passed, 2589 s
    PASS  ir           2 of 2 items passed, 3306 s
    PASS  macros       15 of 15 items passed, 3908 s
    PASS  mutants      2 of 2 items passed, 9400 s
    PASS  gatesim      18 of 18 items passed, 9978 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vitrel_dem-1.4: 31 passed; not applicable: levels, faults, record

The figures were written to ``runs/signoff.csv`` (``--record``), so the
record check had nothing to compare. The gate-level runs of the final
netlist took most of the time: ``superframe_offsets`` ran at about 28 us of
simulated time a second on the final netlist against about 270 on the
synthesised one, about 80 minutes a run.

Crosstalk bound
---------------

``make crosstalk-bound`` on this sign-off's run folder failed, as on release
1.3.1's layout (run r25) and release 1.3.2's (run r31): hold under the bound -0.941 ns at ss, -0.762 ns at tt and -0.548 ns at ff in func mode, -0.962, -0.777 and -0.558 ns in shift mode (524, 1,170 and 1,473 failing endpoints in func mode), all at u_traceback.survivor_odd.write_data_q[27]_reg/D; 307, 474 and 449 nets below zero to ground at ss, tt and ff; 12 failures in all. The SRAM inputs meet it (+0.367 ns at ss, +0.094 at tt, +0.037 at ff), where release 1.3.1's missed by 0.499 ns. Setup under the bound, reported and not a bar, is -2.308 ns at ss in func mode, and clk_core reaches 3.942 ns with 1.782 ns of skew at ss. Its
six sessions had also been run, with the same scripts, into a scratch folder
while the sign-off's gate-level runs were still going, and gave the same
worst hold figures.

Left open
---------

- The crosstalk bound (``signoff/pending``, ``own:crosstalk_hold``), so
  release 1.4 is not released.
- The stage stamps hold no settings (README, "Open items").
- The flow's electrical ECO still passes over cells with bus brackets in
  their names; the slew stage covers it on this layout.
- The slew stage's legalization moved one buffer 198.1 um from its half-way
  point, inside a macro.
- 60 spare groups, the plan's largest count.
- The metal-only fix procedure (run r22) was not run on this layout.
