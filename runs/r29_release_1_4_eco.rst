Run r29: release 1.4's functional ECO on release 1.3's routed database
======================================================================

``make r14-func`` applies release 1.4's patch (``eco/cone_diff.py`` with the
options that ``eco/release-1.4/release.mk`` sets) to release 1.3's final
database with ``eco/func_eco.tcl``, 12 threads. Release 1.2's and 1.3's
stages were rebuilt from this checkout's scripts before the first trial;
release 1.2's ECO was rerun twice after ``eco/func_eco.tcl`` changed, and
release 1.3's stage did not rerun, since release 1.2's database came out the
same. Trials 4, 5 and 6 were started with ``-o
build/eco/final/inputs.sha256``, so that release 1.2's ECO, whose path
through the script none of the changes below touches, was not run a third
time. Trial 6 ran under ``make``; trials 7 to 9 ran the same command as
``make``'s recipe (the same settings, 12 threads) by hand in scratch
folders, from a separate checkout of the script under trial, so that the
stage folder of ``make`` stayed as trial 6 left it.

Edits
-----

Trials 1 to 8 made the same edits, and trial 9 the same with the new cells
spread (``ECO_NEW_CELL_PADDING=3``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - patch
     - 2,518 cells, 118 of them registers; 46 registers removed
   * - dead-logic sweep
     - 2,099 cells and 2,142 nets; 2,105 cells and 2,149 nets with
       ``ECO_DEEP_SWEEP``
   * - buffers ahead of start cells
     - 278 start cells on new drivers' nets may get one (273 with the
       deeper sweep), 470 nets of start drivers kept
   * - legalization
     - the farthest new cell 77.0 um from its centroid; 110.9 um in trial 9
   * - setup repair of the new paths
     - 28 buffers, with slack left unrepaired (RSZ-0062); 30 buffers and
       every path repaired, to +0.053 ns on estimated wires, in trial 9
   * - hold repair
     - none needed on estimated wires
   * - nets to reroute
     - 10,482; 10,504 with every net that lost a removed cell's pin; 10,496
       with the deeper sweep; 11,589 with the 1,093 nets whose wires on li1
       to met2 come within 2 um of a new cell (trial 8), 12,255 with 1,160
       such nets in trial 9

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Ended
     - Change for the next
   * - 1
     - signal 11 in ``updateDirtyRoutes`` at ``global_route
       -end_incremental``
     - ``ECO_LATE_INCREMENTAL``: incremental routing starts after the last
       edit, and each net to reroute is marked by taking one pin off and
       back
   * - 2
     - global routing passed; detailed routing stopped on DRT-0222 on six
       pins that no guide visited: ``load_slew2368/A``, a buffer between a
       removed register (``u_frame_sync.sync_i[13]_reg``) and the next scan
       input, which left the chain open, and the clock pins of five clock gate
       clones that clocked nothing
     - ``ECO_DEEP_SWEEP``: the next scan input is found behind buffers,
       which the sweep then removes with clock gates that clock nothing
   * - 3
     - detailed routing to 1 violation, then signal 11 in
       ``RepairAntennas::setDiodeLoc`` (17 nets, 25 pins). The same crash
       came in a fresh session on the routed database, with the patch's
       registers renamed to the escaped form too; ``repair_antennas
       -jumper_only`` did not crash, but the detailed routing after it
       stopped on DRT-1231 (``u_rrc_filter.rails[1].line[72]_reg/RESET_B``,
       the pin of runs r09 and r10), as did the detailed routing after own
       diodes in a fresh session
     - own diodes (``eco/antenna_diodes.tcl``) placed in the editing session,
       fill and views in a second session
   * - 4
     - 25 diodes placed, then ``check_placement`` failed on the padding of
       the new cells beside them (DPL-0011, 18 cells)
     - the new cells' padding taken off before the diodes, as the fill step
       does, and a site kept free beside tie and and2_0 cells
   * - 5
     - detailed routing to 1 violation; 25 diodes on the 17 nets, their
       reroute, and then 0 antenna violations; ``detail.odb`` written. The
       second session then failed its open-net check: 3,126 of 49,502
       connected nets have no wire and no guide in ``detail.odb``
     - the cause, found in a session of its own on ``edited.odb`` (written
       just before routing): incremental global routing, started after the
       edits, reports "rerouting 0 nets" (GRT-0009) however the nets are
       marked. The old nets kept release 1.3's guides, and the 3,126 nets of
       the new cells, one for each new cell's output, got none, so that
       detailed routing left them out without an error. The nets to reroute
       are now routed by ``global_route`` with each of them named by
       ``grt::add_net_to_route`` (the other nets' wires count as
       obstructions), and the diode nets keep their guides, which gain li1
       and met1 boxes over the gcells from the gate to the diode
   * - 6
     - all 10,496 nets to reroute got guides (overflow on 638 edges, at most
       4 on one); detailed routing began at 17,539 violations and had 8,417,
       7,652, 5,420 and 4,873 after the next four iterations; stopped. Its
       wire length after the third iteration was 2,655 mm, against 2,068 mm
       in trial 5 without the new cells' nets (whose half-perimeter alone is
       297 mm)
     - global routing of only the 3,596 nets without guides or with a pin on
       a new cell, while the other nets to reroute still hold their wires
   * - 7
     - overflow on 1,283 edges; detailed routing began at 20,552 and had
       12,801 and 12,206 after two iterations; stopped
     - back to trial 6's global routing, with the 1,093 nets (501 of them
       clock nets) whose wires on li1, met1 or met2 come within 2 um of a new
       cell also rerouted. (A first start of this trial destroyed their wires
       only after global routing, which then left them out, and was stopped.)
   * - 8
     - overflow on 313 edges; detailed routing began at 16,971 and had
       7,914, 6,914, 4,846, 4,435 and 4,335 after five iterations; stopped.
       Of the 4,335 violations in its report, 3,473 lie in x 0 to 200 um,
       y 1,100 to 1,200 um (the CORDIC of carrier recovery) and 725 in x 700
       to 800 um, y 900 to 1,000 um. There the new cells, legalized with one
       site of padding, had taken 25 um squares from 0.55 to 0.65 of their
       area in cells to as much as 0.93
     - ``ECO_NEW_CELL_PADDING=3``: three sites on each side of a new cell for
       its legalization, which took the same squares to 0.81 at most
   * - 9
     - overflow on 118 edges; detailed routing began at 14,733 and had 4,667,
       3,890, 1,837, 1,229 and 1,057 after five iterations, 195 after the
       thirteenth and the same after the sixteenth, 464 after the
       seventeenth (a full rip-up), and 51 after the twenty-sixth, when this
       record was written (the run goes on). Of the 195 in the report of the
       fifteenth, 99 lie in x 725 to 750 um, y 900 to 950 um (frame sync,
       where those 25 um squares hold 0.64 to 0.91 of their area in cells)
       and 95 in x 25 to 75 um, y 1,125 to 1,175 um, under the carrier
       recovery's symbol buffer
     - not made in this run: see below

Where it stands
---------------

Trial 9 was still in detailed routing when this record was written, in the
scratch folder it ran in, with the script of this commit and the settings of
``eco/release-1.4/release.mk``; ``make r14-func`` has not built
``build/release-1.4/final/detail.odb`` with them. No routed database of
release 1.4 exists, so no GDS, views, sign-off, project check or crosstalk
bound was run on it.

The new cells are placed where the patch puts them (each at the centroid of
the cells it connects to) and then legalized, so that they crowd the units
whose cones they replace, while rows below frame sync (y under 875 um) stand
almost empty. A trial placement in a session of its own on trial 9's
``edited.odb``, with every old cell locked and ``global_placement
-skip_initial_place -density 0.70`` on the 3,128 new cells, then
``detailed_placement`` with one site of padding, took the half-perimeter of
all nets from 2,104 mm to 1,864 mm, but packed some 25 um squares of the
carrier recovery to 0.94; its density target did not bind at this share of
movable cells (GPL-1004: a minimum feasible density of 0.02). It was not
routed or timed. Spreading the new cells into the free rows, with shorter
nets than the centroids give, is the next change to judge at global routing.

The frozen check
----------------

``signoff run signoff/vitrel_dem-1.4.toml --only frozen`` was run on trial
8's ``edited.odb`` in place of the final database (a link, removed after the
run). With brackets written as '?', the except list matched none of the
bracketed registers, the two antenna diodes that the sweep removes matched no
change, nor did ``spare_*_flop``. With the names as the check prints them and
those three left out (``eco/release-1.4/frozen_except.py``), it passed, 6 of 6
items. A copy of the configuration under another name, in ``signoff/`` or
elsewhere, stopped on "the layout holds macros with no [[macro]] entry",
although its [[macro]] tables were the same; the same happened to release
1.3.1's configuration with only its name changed. This was not looked into
further: the configuration under its own name reads its macros.
