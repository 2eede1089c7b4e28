Runs
====

Each row is one run of the flow. Figures are at ss_100C_1v60 in func mode
with the project SDC (5% OCV on cells and nets, 10% on the SRAMs, the locked
uncertainty). SRAM timing rests on the typical-only views, so every figure
that includes a macro path is an estimate. The records below the table keep
the runs that decided something.

The RTL was frozen at commit 332a4ab, the RTL of r04 to r08, and corrected
after freeze at commit a75a507, the RTL of r09. The outline
that the 44% starting utilization gives on that synthesis (445,156.9 um2 of
cells after scan replacement, 1,344,487.8 um2 of macros) is:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core, at (9.66, 10.88) um
     - 2,468.36
     - 1,645.60
     - 4,061,933
   * - Die
     - 2,487.68
     - 1,667.36
     - 4,147,858

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01 first synthesis
     - earlier snapshot, then c2175b3
     - synthesis
     -
     -
     -
     -
     -
     - 405,149 (34,635 cells); 426,069 after scan (37,239 cells)
   * - r02 placement
     - c2175b3
     - global placement, repair_design, legalized
     - -1.752
     - -36.795
     - 0.238 (ideal clocks)
     - not routed
     - not routed
     - 445,071
   * - r03 trial clock tree
     - c2175b3
     - trial clk_core tree
     - -2.050
     - -60.263
     - -2.162 (before hold repair)
     - not routed
     - not routed
     - 482,788

   * - r04 placement after the timing fixes
     - 332a4ab
     - global placement, repair_design, legalized, chains stitched
     - +0.345
     - 0
     - 0.136 (ideal clocks)
     - not routed
     - not routed
     - 467,616 (40,154 cells after synthesis)

   * - r05 trial route
     - RTL of r02 (before the timing fixes)
     - clock trees, repair at three corners, global and detailed route
     - -0.198
     - -2.429
     - -1.843 (ff_n40C_1v95)
     - extra iterations needed, none left
     - 0
     - 473,616

   * - r06 quadrant clock tree (version D), routed
     - 332a4ab
     - clock trees, repair, global and detailed route, fill, GDS, whole sign-off
     - +0.394 (sign-off)
     - 0
     - +0.007 (sign-off, all modes and corners)
     - 0
     - 0 router markers, 15 npc.2 in the kit's DRC
     - 523,867

   * - r07 inverter clock tree, ECO, sign-off
     - 332a4ab
     - clock trees, repair, global and detailed route, fill, GDS, views, whole sign-off (ECO tried, not kept)
     - +0.415 (sign-off)
     - 0
     - -0.257 (sign-off, tt, into survivor_odd)
     - 0
     - 0 router markers, 16 npc.2 in the kit's DRC
     - 524,355

   * - r08 floorplan candidates and split tap (L, east, grid)
     - 332a4ab
     - placement and clock trees of three floorplans, global route of L
     - +0.113 / +0.205 / +0.231 after the tree, +0.010 at global route (L); +0.231 with the split tap
     - 0
     - met after repair in each session of one corner
     - 0 (L)
     - not routed
     - 531,645 / 530,795 / 533,045 after the tree

   * - r09 corrected RTL on the L floorplan, routed, sign-off
     - a75a507
     - synthesis to GDS, views, whole sign-off (ECO tried, not kept)
     - +0.271 (sign-off)
     - 0
     - +0.048 (sign-off, ff)
     - 0
     - 0 router markers, 14 npc.2 in the kit's DRC
     - 542,683

   * - r10 port buffers, released test-port repair, ECO restart (trial)
     - a75a507
     - placement to routed database from r09's grid, ECO (stopped on DRT-1231), fill and GDS without the ECO, sign-off drc check only
     - +0.116 (routed, estimate)
     - 0
     - not read at sign-off
     - 0
     - 0 router markers, 0 in the kit's DRC
     - 558,128

   * - r11 release candidate, from an empty build folder
     - a75a507
     - synthesis to GDS with the ECO, views, whole sign-off with --record
     - +0.232 (sign-off)
     - 0
     - +0.037 (sign-off, ff)
     - 0
     - 0 router markers, 0 in the kit's DRC
     - 561,554

   * - r12a, r12b, r12c ECO trials on r11's routed database
     - a75a507
     - ECO, fill, GDS and views (r12a, r12c); sign-off electrical and slack checks only; r12b stopped in the ECO's placement check
     - +0.236 (r12c, sign-off)
     - 0
     - +0.021 (r12c, sign-off)
     - 0
     - not run
     - 561,918 (r12c)

   * - r12 ECO stages on r11's routed database
     - a75a507
     - ECO and shift-mode ECO from r11's routed database, fill, GDS, views; the first recorded sign-off was cut off, and that of the rebuild ended SIGNOFF FAIL on a gate-level simulation time-out (see the record)
     - +0.234 (flow, ss)
     - 0
     - +0.023 (project clock script, ff, both modes)
     - 0
     - not run
     - 561,908

   * - r13 release candidate, leaf delays before the clock split
     - a75a507
     - every stage from an empty build folder (routing shared with the r12 rebuild), ECO with the leaf delay pass first, shift-mode ECO, fill, GDS, views, whole sign-off with --record
     - +0.242 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff, both modes)
     - 0
     - clean (sign-off drc and lvs pass); SIGNOFF PASS
     - 561,840
   * - r14 release 1.2 candidate, functional ECO of the short-burst rule on r13's layout
     - a75a507 with ``eco/01_ring_short_burst.patch``
     - r13's stages to its final database unchanged, synthesis of the patched RTL, cone comparison, functional ECO (50 cells added, 44 removed), fill, GDS, views with the TS arcs, whole sign-off with --record (r14a failed electrical, r14b equiv and rtl, see the record)
     - +0.242 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff, both modes)
     - 0
     - clean (sign-off drc and lvs pass); recorded run cut off before its verdict
     - 561,875
   * - r15 release run of release 1.2
     - e2254a7
     - every stage from an empty build folder in a fresh clone: release 1.1's layout as the base, the functional ECO, views, whole sign-off with --release, project checks; 4 h 39 min
     - +0.242 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff, both modes)
     - 0
     - clean (sign-off drc and lvs pass); SIGNOFF PASS, 32 passed
     - 561,875
   * - r16 reset-edge ring runs on release 1.2's patched RTL
     - 2659e01 with ``eco/release-1.3/02_bench_reset_edges.patch``
     - bench, coverage and mutants of the patched copy (105 cases, all met); no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r17 release 1.3 candidate, SRAM input buffers and spare cells as a tape-out ECO on release 1.2's layout
     - 1749879
     - every stage to release 1.2's final database from an empty build folder, the tape-out ECO (779 cells added, 2,230 nets rerouted), GDS, views, whole sign-off with --record, project checks (r17a: the same layout, signed off from a copy of its folder)
     - +0.226 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff, both modes)
     - 0
     - clean (sign-off drc and lvs pass); see the record for the verdict
     - 570,098
   * - r18 release run of release 1.3
     - a61d0a2
     - every stage from an empty build folder in a fresh clone: release 1.1's layout as the base, release 1.2's functional ECO, the tape-out ECO, views, whole sign-off with --release, project checks; 2 h 29 min; every DEF byte for byte r17's
     - +0.226 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff, both modes)
     - 0
     - clean (sign-off drc and lvs pass); SIGNOFF PASS, 32 passed
     - 570,098
   * - r25 crosstalk bound on release 1.3.1's layout
     - 9b6e3e4
     - ``make crosstalk-bound`` on run r23's sign-off folder (the released layout and SPEFs): factor 1 equal to sign-off's reports, exposure by class, late and early SPEF copies timed in both modes at every corner; 2 min 34 s; what-if timings with chosen clock nets at factor 1
     - -2.682 under the bound (-2.710 credited at factor 1), +0.226 at factor 1
     - -356.1 under the bound, 0 at factor 1
     - -1.012 under the bound (ss, both modes; 419 endpoints in func mode), -0.550 at ff (1,395); +0.057 at factor 1
     - n/a (no routing)
     - unchanged layout; bar missed, 281 to 423 nets below zero to ground
     - 570,098
   * - r26 clock spacing trials under the crosstalk bound
     - 6d37f0c
     - three reroutes of release 1.3's layout with a double-spacing rule on clock nets (every clock net: did not route; 1,956 upper nets on met3 and met4; the 71 upper clk_core nets), each extracted as sign-off does and timed under the bound; no trial enters a release
     - -2.429 under the bound (best trial, ss), +0.205 at factor 1
     - not recorded
     - -0.637 under the bound (best trial, ss), -0.432 at ff; +0.024 at factor 1 at ff
     - 0 (full global route of the released nets)
     - 0 detailed-routing violations in trials 2 and 3; 2 and 1 antenna violations, not repaired; no DRC or LVS run
     - 570,098 (no cell changed)
   * - r27 release 1.4's RTL mends, their tests and ECO trials
     - this record's commit
     - four RTL patches and the bench patch on release 1.3.1's RTL; top-level and unit runs before and after; functional ECO trials on release 1.3's database, none to the end
     - n/a (no routed layout; every new endpoint met setup on estimated wires in the last trial)
     - n/a
     - n/a
     - n/a (no routing)
     - n/a; ``superframe_offsets`` at Es/N0 8 dB fails at -68 kHz
     - n/a
   * - r28 the carrier pull-in range at Es/N0 8 dB
     - this record's commit
     - a model of the carrier loop's acquisition in noise, and top-level acquisitions at +-50 and +-45 kHz at 8 dB over eight seeds; no layout
     - n/a
     - n/a
     - n/a
     - n/a (no routing)
     - n/a; every acquisition passed
     - n/a
   * - r29 release 1.4's functional ECO trials on release 1.3's database
     - this record's commit
     - five trials of ``make r14-func``; the last routed to 1 violation and 0 antenna violations, then 3,126 new nets were found without wires
     - n/a (not extracted)
     - n/a
     - n/a
     - n/a (incremental)
     - 1 detailed-routing violation before the antenna round; no DRC or LVS run
     - n/a
   * - r30 release 1.4: the ECO's antenna stage and slew failure, global routing trials, a new layout
     - this record's commit
     - trial 9's ECO database through antenna diodes (0 violations) to the finish stage, stopped on 3,801 pins over slew or load; trial 10 stopped in detailed routing; the base flow on release 1.4's RTL to the finished, extracted database
     - ECO trial 9: -82.678 (extracted); new layout: +0.369 (extracted)
     - ECO trial 9: -1,438.634; new layout: 0.000
     - ECO trial 9: -2.073 at ff; new layout: +0.291 at ss, clk_ts alone misses at tt and ff in the multi-corner session
     - ECO: 118 edges (trial 9), 0 (trial 10); new layout: 0
     - ECO trial 10: 8,761 after six iterations; new layout: 0 detailed-routing violations, 51 pins over their slew limit; no DRC or LVS run
     - new layout: 564,597 finished (flow summary)
   * - r32 release 1.4: the four mends as a new layout, with the slew stage and the tape-out and antenna ECOs on it
     - release 1.4's patches as at 5be3403; layout and ECOs at 2848159, sign-off at 5587c0d
     - the base flow on release 1.4's RTL, the slew stage (6 buffers, one clock leaf resized), the tape-out ECO (284 SRAM buffers, 60 spare groups), the antenna ECO (15 buffers), hand-off and the whole sign-off with ``--record``
     - +0.368 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - none at global routing
     - 0 in sign-off's drc, lvs and routing; GDS antenna check: 0 nets over their limit (11 after the tape-out ECO)
     - 573,451 (sign-off)
   * - r31 release 1.3.2: antenna breaches in release 1.3.1's GDS and the antenna ECO
     - 5be3403 (layout rebuilt), ECO at 54a4e17
     - release 1.3's layout rebuilt from an empty folder, the GDS antenna check, the antenna ECO (24 buffers), hand-off and the whole sign-off with ``--record``
     - +0.227 (sign-off)
     - 0.000
     - +0.057 at ff (sign-off)
     - n/a (incremental)
     - 0 in sign-off's drc, lvs and routing; GDS antenna check: 0 nets over their limit (18 before)
     - 570,329 (sign-off)
   * - r19 SRAM timing at the slow and fast corners on release 1.3's layout
     - b490611 (run r18's layout)
     - no new layout; SRAM read and input slack under four derates, the standard cells' corner ratios on three named paths, the small macro's corner views, the clock-to-dout multiple at zero slack
     - +2.550 (worst SRAM read path, ss, adopted derate)
     - n/a
     - +0.230 (SRAM inputs, ff, adopted derate)
     - n/a
     - n/a
     - 570,098 (no cell changed)
   * - r20 unit extents on release 1.3's layout
     - b490611 (run r18's layout)
     - no new layout; placed box of each unit, worst setup path at ss in func mode, picture of the ACS array
     - +0.2245 (this run; +0.226 at sign-off of r18)
     - not read
     - not timed
     - n/a
     - n/a
     - n/a
   * - r21 trace of the nets that release 1.3's router moved without release
     - b490611 (run r18's layout)
     - no new layout; release 1.2's and release 1.3's final layouts compared by routing, parasitics and timing at ss (setup) and ff (hold) in func mode
     - +0.2245 (stage's ss parasitics; +0.2406 on release 1.2's)
     - n/a
     - +0.057 (ff, func)
     - n/a
     - n/a
     - n/a
   * - r22 metal-only fix procedure on a scratch copy of release 1.3's layout
     - b490611
     - release 1.3's final layout with one spare input moved to its tie's high output (two tie nets rerouted on met1 and met2), GDS, sign-off frozen, equiv, structure, placement, grid, routing, antenna, drc and lvs checks, six faulted copies; nothing enters release 1.3
     - not timed
     - not timed
     - not timed
     - 0
     - clean (sign-off drc and lvs pass on the scratch layout)
     - 570,098 (no cell changed)
   * - r23 release 1.3.1 candidate, release 1.3's layout under the SRAM corner derate
     - 021640b
     - no new layout (every stage's inputs unchanged in the main build folder); hand-off with the derate, whole sign-off of vitrel_dem-eco2-sram with --record, project checks, hold-closure report; 67 min
     - +0.226 (sign-off, ss); +3.639 at tt on M4's read path
     - 0
     - +0.057 (sign-off, ff, both modes)
     - 0
     - clean (sign-off drc and lvs pass); SIGNOFF PASS, 31 passed
     - 570,098
   * - r24 release run of release 1.3.1
     - 1e931f0
     - every stage from an empty build folder in a fresh clone: release 1.1's layout as the base, release 1.2's functional ECO, release 1.3's tape-out ECO, release 1.3.1's hand-off, whole sign-off of vitrel_dem-eco2-sram with --release, project checks; 2 h 18 min; every DEF byte for byte r18's, checksums equal the notes'
     - +0.226 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff, both modes)
     - 0
     - clean (sign-off drc and lvs pass); SIGNOFF PASS, 32 passed
     - 570,098

Records
-------

.. toctree::

   r01_first_synthesis
   r02_placement
   r03_trial_clock_tree
   r04_placement_after_timing_fixes
   r05_trial_route
   r06_quadrant_clock_tree
   r07_signoff
   r08_floorplan
   r09_signoff
   r10_electrical_trial
   r11_release
   r12_eco
   r13_leaf_order
   r14_functional_eco
   r14_timing_models
   r15_release
   r16_reset_edges
   r17_tapeout_eco
   r18_release
   r19_sram_corners
   r20_unit_extent
   r21_rerouted_trace
   r22_metal_only_qualification
   r23_sram_derate_candidate
   r24_release
   r25_crosstalk_bound
   r26_clock_spacing_trials
   r27_release_1_4_mends
   r28_pull_in_in_noise
   r29_release_1_4_eco
   r30_release_1_4_routing
   r31_antenna_eco
   r32_release_1_4_layout
   own_checks_fail
   hold_closure_check
   mutants
