r22 Metal-only fix procedure on a scratch copy of release 1.3
=============================================================

Run r22 makes the metal-only fix of the integration notes ("Spare cells and
metal-only fixes") once, on a scratch copy of release 1.3's final layout as
release run r18 left it, to find out whether the procedure works and whether
its guards catch what they must. The change leaves the function as it is:
the input A of spare_27_inv moves from its group's tie-low net spare_27_low
to the HI output of the group's own conb_1, spare_27_tie, which was open and
now drives a new net spare_27_high. The inverter's output stays open. Group
27 stands at (1097.7, 1095.9) um.

The procedure worked from the DEF as the notes give it, and its guards
needed three corrections. li1 can't be named under ``layers``, because the
frozen check counts the li1 square of every new pin via, though the li1
mask does not change. An empty ``layers`` list passes the frozen check, so
the script requires a comparison of every layer above the routing layers.
The routing comparison reads no special net, so the script also compares
the power grid's SPECIALNETS section with the release's. The integration
notes give the corrected procedure.

Nothing of this run enters release 1.3. Its layout, databases and logs stay
in the work folder, which the script takes as its third argument.

How it was run
--------------

The run used commit b490611 with the files of ``eco/metal-only/`` as this
record's commit holds them, and release run r18's build folder in place of
``build/``:

.. code-block:: sh

   eco/metal-only/qualify.sh build/eco2/final build/vitrel_dem/views build/metal_only

The script runs each step of the procedure as one tool run, prints each
tool's own lines, and then plants the faults below. It took 9 min 17 s in
all, the largest process at 2.6 GB, with four threads. A second run, made
after the last edit of the scripts' comments and beside the layout sign-off
below, took 10 min 52 s and wrote the same DEF byte for byte.

.. list-table:: Steps of run r22
   :header-rows: 1

   * - Step
     - Script
     - Time
   * - move the input on the final database, release both nets, patched DEF
     - ``spare_patch.tcl``
     - 3 s
   * - scratch OpenROAD run from the patched DEF: 48,693 nets held as special
       wires (388,157 wire pieces, 400,730 vias, 7 s), global and detailed
       routing of the two nets on met1 and met2
     - ``route_changed.tcl``
     - 30 s
   * - splice of the two nets' wiring into the patched DEF
     - ``splice_nets.py``
     - 2 s
   * - database from the spliced DEF, its DEF written back
     - ``build_db.tcl``
     - 6 s
   * - GDS
     - ``flow/stream.py``
     - 6 s
   * - routing comparison with the release and its special nets
     - ``eco/release-1.3/rerouted_nets.py``
     - 15 s
   * - sign-off frozen check
     - ``signoff run ... --only frozen``
     - 66 s
   * - six faulted copies and their checks
     -
     - 7 min 9 s

The router's first detailed pass left 2 violations, and the next one
cleared them. The DEF written back from the new database is the spliced DEF
byte for byte. Both changed nets are on met1 and met2 with L1M1 and M1M2
vias:

.. list-table:: Changed nets before and after
   :header-rows: 1

   * - Net
     - Pins before
     - Pins after
     - met1 (um)
     - met2 (um)
     - Vias
   * - spare_27_low
     - 18
     - 17
     - 29.67 / 29.52
     - 11.90 / 10.54
     - 24 / 24
   * - spare_27_high
     - none
     - 2
     - 2.30
     - 0
     - 2

An earlier run of the routing step with the flow's routing layers (met1 to
met4) wrote the same wiring, line for line.

The guards on the good layout
-----------------------------

The routing comparison found the two released nets and no other, and the
script found the SPECIALNETS section equal to the release's::

    rerouted_nets: 48694 nets before, 48695 after, 2 released by the ECO
    rerouted_nets: lost_pin     tie               1
    rerouted_nets: new          tie               1
    rerouted_nets: 2 nets with new routing, 0 nets removed, listed in .../rerouted_nets.rpt
    rerouted_nets: only released nets rerouted, special nets unchanged

The configuration ``eco/metal-only/vitrel_dem-metal-only.toml`` is release
1.3's with its own name, layout, goals and ``[frozen]`` table, and without
the committed views that release 1.3's compares. Its ``[frozen]`` table
starts from release 1.3's final database, keeps base_layers, pins,
pin_order, outline, ports and clock_tree, and names via2, met3, via3, met4,
via4 and met5 under ``layers``. ``--only frozen`` needs no other check and no GDS, and it ran with
``-D eco2_dir`` and ``-D metal_dir`` pointing at the two folders::

    PASS  frozen       12 of 12 items passed, 65 s
    frozen_layers: every layer above met2 compared: via2 met3 via3 met4 via4 met5

Its figures were 0 cells added, removed, resized and moved, and 2 nets
rerouted. The goals of the configuration were not judged, because the
locked goals of the specification need the bench and placement checks.

The first frozen run listed li1, via4 and met5 under ``layers``, the layers
that the integration notes gave as untouched by any metal-only fix, and
failed::

    FAIL  frozen       8 of 9 items passed, 76 s
            fail layer/li1: 2 changes: spare_27_high (L1M1_PR_MR new at 1098.71 1103.13), spare_27_low (L1M1_PR_MR new at 1097.33 1097.35)

Each L1M1_PR_MR via has a 0.17 um square on li1, and a new pin access adds
one. A query of the database found both new squares inside the li1 shapes
of their pins (spare_27_tie/HI and spare_27_xor/A). A one-off XOR of the
release's GDS against this run's, layer by layer, took 71 s in klayout
and gave:

.. list-table:: Differing polygons by mask, release 1.3 against run r22
   :header-rows: 1

   * - li1
     - mcon
     - met1
     - via
     - met2
     - via2 to met5
   * - 0
     - 9
     - 55
     - 5
     - 11
     - 0

So the fix changes four masks, and li1 is left out of ``layers``.

Faults
------

Each copy differs from the good layout in one place. The script builds its
database, runs the routing comparison and the frozen check, and fails
unless the guard named in the table fails.

.. list-table:: Faulted copies and the guard that caught each
   :header-rows: 1

   * - Fault
     - Guard
     - Its line
   * - cell _31280_ (inv_1) moved one site east
     - frozen check
     - ``fail base_layers: 2 changes: _31280_ (sky130_fd_sc_hd__inv_1 gone
       from 1743.86 1109.76 R0), _31280_ (sky130_fd_sc_hd__inv_1 new at
       1744.32 1109.76 R0)``
   * - met4 piece of the held net _00000_ at x 793.50 um moved 1.38 um east
     - frozen check, routing comparison
     - ``fail layer/met4: 1 changes: _00000_ (wire new at 794.88 1144.1)``
       and ``rerouted_nets: FAIL nets rerouted without release: _00000_``
   * - met2 piece of the held net RING_IN_DATA[0] at x 276.23 um moved
       0.46 um east
     - routing comparison
     - ``rerouted_nets: FAIL nets rerouted without release: RING_IN_DATA[0]``
   * - met1 rail of the grid at y 1555.84 um shortened by one site
     - special-net comparison
     - ``rerouted_nets: FAIL the special nets differ from the release's``
   * - ``layers = []`` on the good layout
     - layer items of the frozen report
     - ``frozen_layers: FAIL no layer item for via2 met3 via3 met4 via4
       met5``
   * - the unrouted patched DEF given to the splice and to the database
       build
     - their own checks
     - ``splice_nets: FAIL net spare_27_low has no wiring`` and
       ``build_db: FAIL: 2 nets have no wire, among them spare_27_high
       spare_27_low``

The frozen check passed the moved met2 piece and the shortened rail
(``PASS frozen 12 of 12``), because met1 and met2 are not under ``layers``,
and it passed the empty list (``PASS frozen 6 of 6``). A misspelt layer in
a copy of the configuration (``metal4``) made it fail::

    ERROR frozen       11 of 12 items passed, 84 s
            error layer/metal4: the layers are licon, li1, mcon, met1, via, met2, via2, met3, via3, met4, via4, met5

``signoff validate`` passed both the empty list and the misspelt one.

Starting from the database
--------------------------

Started from the database instead of the DEF, with the same holding of
nets, the scratch run stopped in ``detailed_route``. With met1 and met2
it ended ``[ERROR DRT-0155] Guide in net ADC_I[0] uses layer met3 (8) that
is outside the allowed routing range``. With met1 to met4 it printed
``[ERROR DRT-0218] Guide is not connected to design`` for more than 1,000
held nets and exited with 1. The database keeps every net's global routing
guides from release 1.3, which a run from the DEF does not have.

Rest of sign-off
----------------

On the new layout and its GDS, with release 1.2's patched synthesis as
``files.synth``, the check took 20 min::

    signoff run eco/metal-only/vitrel_dem-metal-only.toml \
        --only equiv,structure,placement,grid,routing,antenna,drc,lvs -j 2 \
        -D metal_dir=build/metal_only --out build/metal_only/signoff_layout

It ended ``SIGNOFF PARTIAL vitrel_dem-metal-only (not signed off): 8
passed``, with these lines::

    PASS  structure    6 of 6 items passed, 13 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  routing      6 of 6 items passed, 218 s
    PASS  drc          3 of 3 items passed, 890 s
    PASS  lvs          12 of 12 items passed, 1197 s

The routing check found 0 of 48,695 signal nets open, 0 shorts and 0
violations, and LVS compared 353,327 instances, 49,215 nets and 168 ports.
Against release run r18's sign-off:

.. list-table:: Routing figures from sign-off, release run r18 and run r22
   :header-rows: 1

   * - Figure
     - r18
     - r22
   * - wire length (um)
     - 2,059,504.78
     - 2,059,505.57
   * - met1 (um)
     - 738,747.81
     - 738,749.96
   * - met2 (um)
     - 728,614.93
     - 728,613.57
   * - met3 and met4 (um)
     - 592,142.05
     - 592,142.05
   * - vias
     - 400,754
     - 400,756
   * - DRC violations
     - 0
     - 0

Not checked
-----------

Timing, electrical, parasitics, power, IR drop, the bench, gate simulation
and the project's own checks were not run on the scratch layout, and no
SPEF was extracted. DRC and LVS treat the SRAMs as black boxes, as in every
run, and density was not checked. The two changed nets are tie nets with
no timing. The route script's checks for a router violation and for an
open changed net were not seen failing.
The change is a tie move, so the procedure's handling of a real cone (a
spare joined to functional nets, a spare flop on a clock leaf) was not
exercised. The GDS XOR and the li1 query were one-off commands and are not
part of ``qualify.sh``.
