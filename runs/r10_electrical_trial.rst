r10 Port buffers, released test-port repair and the ECO restart, trial
=====================================================================

This run tried the electrical and DRC fixes on the layout of run r09 before
the release candidate. It started from run r09's synthesis, floorplan and
grid (their inputs were unchanged) and placed, built the trees and routed
with the flow of commit 17888da, on 8 threads for placement and 12 for the
later stages. The shift balance of the candidate was not in it. Placement
took 13 minutes, the clock trees 12, global routing 10 and detailed routing
about 90, on a machine shared with other runs.

Ports and test nets
-------------------

Run r09's electrical check failed on 708 slew pins at ss and on 94 ports
without a buffer. The slow pins were mostly the upper scan enable tree and
the test_mode net to the root multiplexers, which repair never saw because
both are under case analysis, and the ports were the SM\_, ring and TS outputs
that come straight from their registers and SM_RD_DATA, which meets a mux4.
Every data port now gets a buf_4 at its pin, and repair at the tree, global
route and ECO stages lifts the cases on scan_en, test_mode and the scan
inputs while it runs. Global routing repairs with a 20% slew and load margin,
since extraction reads higher than the global-route estimate::

    place: 141 data ports buffered
    [INFO RSZ-0034] Found 3480 slew violations.
    [INFO RSZ-0038] Inserted 862 buffers in 1387 nets.

.. list-table:: Electrical figures from the routed database's extracted wires, ss, both modes' limits
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Slew and load violations before the ECO
     - 709
     - 17 (0.76 to 0.84 ns against 0.75, and one SRAM output at its limit)
   * - Standard-cell area after global routing (um2)
     - 530,869 (after the tree stage)
     - 557,910
   * - Global-route overflow
     - 0
     - 0

ECO
---

The ECO stopped again on DRT-1231, on the same pin as in every attempt of
run r09, although it changed only 33 cells this time::

    eco: 17 slew and capacitance violations before
    eco: 33 cells added
    [ERROR DRT-1231] Pin u_rrc_filter.rails\[1\].line\[72\]_reg/RESET_B does not have access point

The retry of run r09 had never run, because it looked the instance up
without the escaped brackets that the router prints. With that mended, a
retry in the same session started from the router's half-finished wires and
reported 29,617 violations after its first pass. The stage therefore starts
again from the routed database (at most three attempts), with the blocked
register kept from repair and the nets of every cell within 5 um of it
rerouted. On run r09's routed database (4 threads) that second attempt
passed the point where the first had stopped and reached 0 violations,
and it was stopped in its first antenna round to free the cores. The cause
of the missing access point was not found. The ECO's one clock gate split
was u_frame_sync's reference gate here, not the blocked register's gate, so
it was not the cause either; it was dropped anyway, since clock pin slew
already meets the sign-off limit after the tree stage.

DRC
---

The and2_0 now gets one site of padding on its left before every
legalization. The routed database of this run, filled without the ECO, was
streamed and taken through the sign-off's drc check alone (``--only drc``,
2,371 s). The kit's deck found no marker, where run r09 had 14 npc.2
markers. The check failed only because the pending row for those markers no
longer failed::

    FAIL  drc          3 of 4 items passed, 2371 s
            fail pending/*: nothing fails under the pending row vitrel_dem:drc: remove the row

The row was removed.
