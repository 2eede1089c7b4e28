Run r29: release 1.4's functional ECO on release 1.3's routed database
======================================================================

``make r14-func`` applies release 1.4's patch (``eco/cone_diff.py`` with the
options that ``eco/release-1.4/release.mk`` sets) to release 1.3's final
database with ``eco/func_eco.tcl``, 12 threads. Release 1.2's and 1.3's
stages were rebuilt from this checkout's scripts before the first trial;
release 1.2's ECO was rerun twice after ``eco/func_eco.tcl`` changed, and
release 1.3's stage did not rerun, since release 1.2's database came out the
same. The last two trials were started with ``-o
build/eco/final/inputs.sha256``, so that release 1.2's ECO, whose path
through the script none of the changes below touches, was not run a third
time.

Edits
-----

Every trial made the same edits:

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
     - the farthest new cell 77.0 um from its centroid
   * - setup repair of the new paths
     - 28 buffers
   * - hold repair
     - none needed on estimated wires
   * - nets to reroute
     - 10,482; 10,504 with every net that lost a removed cell's pin; 10,496
       with the deeper sweep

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
     - not made in this run

Where it stands
---------------

The fifth trial's 3,126 unrouted nets were counted on ``detail.odb`` and not
traced further. Their number equals that of the ECO's new cells, and the
detailed routing after the diodes began with 494 violations, where the
first one after the edits ended with 1, so the second round of incremental
global routing, for the 17 diode nets alone, is the first suspect: it may
have left the other new nets without guides, and the detailed routing may
then have taken their wires up. This is not shown. No routed database of
release 1.4 exists, so no GDS, views, sign-off, project check or crosstalk
bound was run on it, and the ``[frozen]`` list of
``signoff/vitrel_dem-1.4.toml`` has not been read by a sign-off run.
