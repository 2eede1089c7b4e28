r07 Inverter clock tree, electrical ECO and sign-off
=====================================================

This is the run that the flow at this commit rebuilds: RTL commit 332a4ab,
version E of the clk_core tree (r06), ``make finish`` on 8 threads, then the
hand-off views, the whole sign-off (``signoff run signoff/vitrel_dem.toml
--record``, 14 jobs) and the project's own checks. The views, sign-off and
checks were started side by side by hand, which is what ``make signoff`` runs
one after another. An electrical ECO stage was tried between detailed routing
and fill first, and taken out of the flow again (below).

Routing
-------

Global routing ended with no overflow after 15 extra iterations, and detailed
routing with 0 violations after three antenna rounds. Setup at ss was
+0.162 ns after routing on the flow's estimate (5% derates, three corners in
one session). The hold figures at tt and ff in that session (down to
-2.165 ns) are the clk_ts paths that OpenSTA times with the slow corner's
divider latency when several corners are loaded. Timed one corner at a time,
as sign-off does, they are met.

Electrical ECO
--------------

Version D's sign-off had failed electrical on 2,152 pins and clocks on 1,611
clock pins (r06). The ECO stage (``flow/eco.tcl``) reads the routed database
with its extracted parasitics at ss, releases the test ports from case
analysis so that repair_design treats their nets, gives each group of
distant tie loads its own tie cell, splits every gate clone whose registers
see more than 0.22 ns of clock slew at ss, and reroutes every touched net and
the nets of cells beside the changes. The first attempt stopped in the router
with ``[ERROR DRT-1231] Pin u_deinterleaver.current_tmcc_reg/RESET_B does not
have access point``, on a net that the ECO had not touched. Rerouting the
neighbours' nets too (6,468 nets in all) cured it.

.. list-table:: ECO stage
   :header-rows: 1

   * - Item
     - Value
   * - Slew and capacitance violations at ss, before and after
     - 2,142 and 929 (the flow's count, extracted)
   * - Tie cells added
     - 48
   * - Gate clones split
     - 301, and 1 leaf upsized
   * - Cells added
     - 534
   * - Router violations after three antenna rounds
     - 0

The count fell by 57%. Of the 929 left, 392 are SCE pins and 186 antenna
diodes on the same nets, and the worst are repeaters that repair_design put on
long nets (``wire2295/A`` at 2.96 ns), so the scan enable tree must be rebuilt
after the gate clones in the clock tree stage instead of being patched.

Sign-off was started on the filled ECO layout and stopped after its first
checks, which showed the ECO unusable as it stands::

    FAIL  parasitics   0 of 3 items passed
        fail ss_100C_1v60: 62 of 45215 loaded nets have no or partial parasitics
        (unrouted or open?): eco_tie_1_HI, eco_tie_3_HI, eco_tie_4_HI, ...
    FAIL  slack        43 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.12388 ns, u_acs_array.group[3].bank[18]_reg/Q
        to u_acs_array.quad_metric[7][6]_reg/D
        fail hold/func/tt_025C_1v80: -0.14241 ns, u_traceback.odd_read_address[1]_reg/Q
        to u_traceback.survivor_odd.macro/addr1[1]; 5 of 18885 endpoints miss

The new tie cells' nets had no wire at all in the database, so their loads
(SRAM write masks among them) were open. The script had started incremental
global routing after adding them. It now starts it ahead of every edit, but
that version has not been run. The split gate clones also moved clock
arrivals, which cost one setup path and a few hold paths into survivor_odd.
The ECO stage stays in the repository (``make eco``) but out of the path to
the final database, and the sign-off below is of the layout without it.

Clock trees
-----------

.. list-table:: Project clock script, func mode, extracted, no derates
   :header-rows: 1

   * - Tree
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core insertion (ns)
     - 3.247 to 5.282
     - 1.826 to 3.047
     - 1.234 to 2.033
   * - clk_core skew (ns)
     - 2.035
     - 1.221
     - 0.799
   * - clk_adc skew (ns)
     - 0.191
     - 0.121
     - 0.085
   * - clk_ring skew (ns)
     - 0.128
     - 0.070
     - 0.049
   * - clk_ts skew (ns)
     - 0.284
     - 0.116
     - 0.051

The tree's placement estimate was 3.238 to 3.774 ns (r06). Extracted, 8,202 of
the 8,252 core clock pins arrive between 3.2 and 3.9 ns at ss, and the mean
is about 3.5 ns, 0.5 ns less than version D's 4.016 ns. The tail is 50 pins
of the SRAM leaves, worst at survivor_odd::

    late 4.749 u_traceback.survivor_odd.write_address_q[7]_reg/CLK
    late 5.217 u_traceback.survivor_odd.macro/clk1
    late 5.282 u_traceback.survivor_odd.macro/clk0

An SRAM's clk0 and clk1 pins lie on opposite edges of the macro, and one
buffer drives both, so that buffer's wire runs around the macro. The macro
pins then arrive 0.5 ns after the write registers that feed them, which is
also the cause of the hold misses below. Both limits are missed even without
the SRAM leaves: the spread of 0.7 ns sits at the limit, and 3.9 ns is above
3.5 ns.

In shift mode the adc, ring and ts trees' means lie within 0.21 ns of the
core tree's at every corner (at most 0.3 ns, design review R10). The hold
buffers are 350 cells, 3,507 um2 or 0.67% of the standard-cell area.

Sign-off
--------

The whole sign-off ran in about 48 minutes with 14 jobs and ended::

    SIGNOFF FAIL vitrel_dem (not signed off): 24 passed; failed: rtl, drc, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Failing checks
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
   * - slack
     - ``hold/func/tt_025C_1v80: -0.25695 ns, u_traceback.survivor_odd.write_data_q[27]_reg/Q
       to u_traceback.survivor_odd.macro/din0[27]; 34 of 18584 endpoints miss``
       (14 at ss, 35 at ff, the same in shift)
     - survivor_odd's clock pins arrive about 0.5 ns after its write registers
       (clock section above). Setup is met everywhere, worst +0.415 ns.
   * - electrical
     - ``slew/func/ss_100C_1v60: 2131 pins over; worst
       u_carrier_recovery.symbol_buffer.macro/wmask0[0] 5.903 ns``
     - as in run r06: 1,259 SCE pins of gate clones, SRAM write masks on one
       tie cell, long unbuffered nets; one SRAM output at 28.5 fF against
       27.56 fF and scan_in[7] at 436.7 fF in shift
   * - clocks
     - ``slew/func/tt_025C_1v80: 243.62 ps (at most 150),
       u_deinterleaver.buffer[6].word[8]_reg/CLK; 1541 of 8653 pins over``
     - gate clones drive up to 16 registers over 150 um
   * - rtl
     - ``registers: 611 of 8567 registers' next states differ from the RTL``
     - 156 RTL registers have no partner in the flat synthesis (renamed
       history bits, merged registers); equiv against the synthesis netlist
       passes
   * - drc
     - ``rule/npc.2: 16 of 'npc.2 : min. npc spacing ...' at (689.16, 1078.63)``
     - the same places as in run r06, so older than the clock tree; not
       located

gatesim passed 4 of 4 with the testbench fix, crossings 10 of 10, lvs 12 of
12, routing 6 of 6 (0 router markers, no opens), antenna, grid, placement,
macros, power (75.8 mW) and ir (0.40%, 7.1 mV, an estimate that rests on 3 mW
for each SRAM). Coverage was 99.1% of lines and 98.5% of branches, mutants
26 of 30 and 17 of 20. The figures are in runs/signoff.csv.

The project's own checks on the same layout: starting utilization 44.06%
and every floorplan target met, the grid's feed points equal to the committed
ones, a shift through all eight chains of the routed netlist in their exact
lengths (8,653 flops), 251 checks with no unknown control output after reset,
and the clock and hold-buffer figures above. Every failing item stands in
signoff/pending. The verdict was taken before those rows were written, so it
reads FAIL rather than OPEN; the run was not repeated.

.. image:: routed.png

