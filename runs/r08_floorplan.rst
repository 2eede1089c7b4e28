r08 Floorplan candidates and the split tap
==========================================

Run r07 left 8,202 of the 8,252 clk_core pins between 3.2 and 3.9 ns at ss,
extracted, so the floorplan had to move (design review R8). Three macro
arrangements were placed on the r07 netlist (RTL 332a4ab) inside the frozen
outline, each with the same placement settings and the same clock tree
script, and judged after the clock tree stage on the wire estimate at
ss_100C_1v60 without derates. The winner was then taken on with two changes
to the tree. Every run used 4 threads. The pictures are in ``runs/r08/``.

Candidates
----------

``L``
  M1, M2 and M3 in a row along the north edge (MX), M5, M6 and M4 in a
  column along the east edge. The logic is free to use the south-west.
``east``
  The two rows of the earlier plan packed against the east edge.
``grid``
  All six macros in the east half, two columns by three rows, with the logic
  in the west half.

The placer did not take the empty south-west in any of them. The cells follow
the macro pins and the stream memory pins, so in ``L`` they form a band under
the north row, and the sinks' bounding box, whose centre is the tap, still
spans most of the core. In ``grid`` the macro clock pins pull the tap to the
macro block's west edge, and the trunk runs back west to the registers.

.. list-table:: Candidates after the clock tree stage (tree as in r07, gate clones of 8)
   :header-rows: 1

   * - Floorplan
     - Trunk to tap (um)
     - clk_core min / mean / max (ns)
     - Macro pins (ns)
     - Setup WNS at ss (ns)
     - Hold buffers
   * - L
     - 2,024 to (1,238, 862)
     - 3.319 / 3.509 / 3.831
     - 3.366 to 3.599
     - +0.113
     - 164
   * - east
     - 2,015 to (1,257, 834)
     - 3.355 / 3.558 / 3.934
     - 3.359 to 3.734
     - +0.205
     - 145
   * - grid
     - 2,076 to (1,302, 850)
     - 3.438 / 3.792 / 4.136
     - 3.501 to 3.914
     - +0.231
     - 189

``L`` gives the lowest insertion, and global routing of it ended with no
overflow (16% of the tracks used, setup +0.010 ns at ss with three corners
loaded). It is the floorplan from here on.

Stage budget of the slowest branch
----------------------------------

The stage delays of the ``L`` tree show where the time goes (ss, 5% late
derate, from ``report_checks -format full_clock_expanded``):

.. list-table:: Slowest branch, tree of r07 against the split tap (no derates for the split tap)
   :header-rows: 1

   * - Stage
     - r07 tree on L: load, delay
     - Split tap on L: load, delay
   * - Root mux
     - mux2_2, 0.043 pF, 0.544 ns
     - mux2_8, 0.043 pF, 0.352 ns
   * - Trunk inverter, 2 mm wire
     - 0.335 pF, 0.443 ns
     - 0.443 pF (four tap inputs), 0.378 ns
   * - Tap
     - one inverter, 4 quadrants, 0.494 pF, 0.619 ns
     - one inverter for the quadrant, 0.241 pF, 0.515 ns
   * - Quadrant or half
     - up to 16 regions, 0.861 pF, 0.860 ns
     - up to 8 regions, 0.404 pF, 0.482 ns
   * - Region
     - 0.165 pF, 0.446 ns
     - 0.126 pF, 0.306 ns
   * - Group
     - 0.064 pF, 0.378 ns
     - 0.046 pF, 0.310 ns
   * - Gate clone
     - 0.019 pF, 0.388 ns
     - 0.006 pF, 0.306 ns
   * - Clock pin
     - 3.572 ns (5% derate)
     - 2.689 ns

With one tap inverter for all eight halves (the intermediate step), the tap
drove 0.920 pF in 0.850 ns with a 0.887 ns slew, and the halves still took
0.76 to 0.80 ns. Four tap inverters side by side on the trunk wire each
drive two halves, so both stages see sharp edges.

.. list-table:: clk_core at ss on the ``L`` placement, wire estimate, no derates
   :header-rows: 1

   * - Tree
     - Min / mean / max (ns)
     - 99th percentile (ns)
     - Pins over 3.5 ns
     - Setup WNS at ss (ns)
   * - r07 tree, gate clones of 8
     - 3.319 / 3.509 / 3.831
     -
     -
     - +0.113
   * - mux2_8 and halves, one tap
     - 3.114 / 3.291 / 3.686
     - 3.487
     - 43
     - +0.219
   * - split tap
     - 2.534 / 2.699 / 3.103
     - 2.893
     - 0
     - +0.231

Runs r06 and r07 measured extracted insertion about 0.1 to 0.15 ns above the
estimate at ss, so the split tap should leave about 0.25 ns to the 3.5 ns
limit. The late tail is the write registers of M5 (packet_buffer_low), which
are spread over 800 um, so the SRAM leaf now sits at its loads' centroid
instead of at the write gate. The skew of 0.569 ns on the estimate leaves
little to the 0.7 ns limit once extracted.

Not checked here: the SM\_, TS and ring port budgets and macro input hold at
ff were judged only on the final layout, not for each candidate, and global
routing was run for ``L`` alone.
