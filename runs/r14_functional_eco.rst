r14 Short-burst fix as a functional ECO
=======================================

Run r14 is the release 1.2 candidate. It brings the short-burst rule of the
register ring (design review R26) into release 1.1's routed layout as a
functional ECO, and writes the hand-off models with arcs for the TS ports
(design review R30). Release 1.1's RTL, bench and flow scripts are unchanged,
so make still builds run r13's layout as the base. The RTL and bench changes
are patches in ``eco/`` that make applies to a copy in ``build/eco/src/``.

The run went through three steps. Layout r14a had no slew repair of the new
cells and failed sign-off's electrical check. Layout r14b repaired them; its
recorded sign-off failed equiv and rtl on register names alone. r14 is r14b's
layout, unchanged, with the patched RTL's stage-3 command wire renamed, which
gives the same cone patch.

How it was built
----------------

The base is run r13's build folder: synthesis to the final database of
release 1.1, whose stage stamps match the unchanged scripts and RTL, so make
ran none of those stages again. Its rebuilt check passes against the views of
release 1.1 (``signoff run signoff/vitrel_dem.toml --only rebuilt,lock``: 10
of 10 and 2 of 2 items), and its figures are run r13's: 84,702 instances
after routing, 561,840 um2 of standard cells and 138 hold buffers. The ECO stages then ran in order with 12 threads:

.. list-table:: Stages of the ECO
   :header-rows: 1

   * - Stage
     - Target
     - Time
   * - patched copy, synthesis of the patched RTL
     - ``make eco-synth``
     - about 3 min
   * - cone comparison and patch
     - ``make eco-patch``
     - 30 s
   * - placement, routing, antenna repair, fill, extraction
     - ``make eco-func``
     - 21 min
   * - GDS
     - ``make eco-func``
     - 1 min
   * - hand-off views, four sessions at once
     - ``make eco-handoff``
     - 9 min
   * - whole sign-off with ``--record``, 12 jobs
     - ``make signoff``
     - cut off over an hour in, 29 checks reported

Finding the patch
-----------------

Synthesis of the patched RTL with the release's script remaps much of the
design: 3,943 register, macro and port inputs have a cone of another
structure than in release 1.1's netlist. ``eco/cone_diff.py`` simulates the
old and the new cone of each on the same 65,536 random values of its
register, port and macro inputs, twice, and keeps those whose values differ.
Four registers of the delay line took each other's names, since synthesis
names a flop after one of the nets it drives and the patch moves the name
``arrived_command`` from stage 2 to stage 3; the script pairs them by their
cell and input cones before it compares::

    cone_diff: register u_ring_interface.arrived_command[0]_reg of the patched netlist is u_ring_interface.line_data[26]_reg of the release
    cone_diff: register u_ring_interface.line_data[18]_reg of the patched netlist is u_ring_interface.arrived_command[0]_reg of the release
    cone_diff: 3943 endpoints differ in structure, 27 in function
    cone_diff: 27 endpoints changed, 3 added, 0 removed
    cone_diff: 1 registers added, 0 removed, 48 gates copied

The 27 are the eight RING_OUT_DATA registers, the request address, data and
write registers, request, done, pending, reply_read and the field gate's
enable, all in the ring interface (request and its fields carry the names of
the ring interface's outputs). The added register is frame_departing. A
first trial also copied the cones of the new register's clock and reset pins
(the ring clock mux and reset bypass); the script now takes those nets from
an existing register of the same clock and reset.

The ECO
-------

``eco/func_eco.tcl`` reads release 1.1's final database, takes the fill out,
adds the 48 gates and the register, moves the 27 pins (and the field gate's
clone) to the new cones, and removes what then drives nothing. The new cells
are placed at the centroid of the pins they connect, their nets are repaired
for slew and load with every start cell kept from the repair, and they are
legalized with every start cell locked. The ECO's own lines::

    eco_func: 84767 cells and 267931 fill cells in release 1.1
    eco_func: u_ring_interface.frame_departing_reg added on clknet_3_7__leaf_ring_clk_regs, in the scan chain ahead of u_ring_interface.line_data\[56\]_reg
    eco_func: 49 cells added by the patch, 1 of them registers
    eco_func: 44 cells and 44 nets removed as dead logic, listed in build/eco/final/removed_cells.txt
    eco_func: 1 buffers added on the new cells' nets by slew and load repair
    eco_func: new cells legalized, the farthest 17.5 um from its centroid
    eco_func: 0 hold delay cells added
    eco_func: 139 nets to reroute, listed in build/eco/final/rerouted_nets.txt
    eco_func: every connected net is routed
    eco_func: 267847 fill cells kept, 84 removed, 124 new ones in the gaps beside new cells
    eco_func: no pin over its slew or load limit at any corner

The new endpoints were timed on estimated wires for the new nets and the
release's extracted wires for the rest, before routing: the least setup
slack was 43.965 ns (pending, clk_ring) and the least hold slack 0.173 ns
(request_address[0]), so no delay cell was needed. The first detailed route
left two nets over the antenna ratio, both new ring nets, which six diodes
and a second route cleared.

The first layout of this run (r14a) had no slew and load repair. Its whole
sign-off, started with ``--record``, failed the electrical check and was
stopped there::

    FAIL  electrical   11 of 19 items passed, 463 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst eco_ring_gate_23/A2 1.956 ns (at most 0.75), eco_ring_gate_25/A2 1.956 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst eco_ring_gate_3/Y 40.55 fF (at most 29.31)

Synthesis maps for pin loads alone, and the flow's repair at placement is
what sizes the release's gates; the copied gates had none of it, so
eco_ring_gate_3, a nor3_1 that decodes a departing frame, drove its ten
loads at 1.96 ns. The ECO now runs repair_design on the new cells' nets
before legalization, with the start cells and every net that no new cell
touches set dont_touch: it resized eco_ring_gate_3 to nor3_4 and added one
buffer (load_slew2667). The stage now also fails on any pin over its slew
or load limit after extraction. Until it was stopped, r14a's sign-off had
passed lock, rebuilt, design, size, structure, crossings, antenna, grid,
bench, placement, parasitics, slack, corners, frozen, coverage, exceptions,
clocks, constrained and sdc, and a partial run on its layout passed routing.

Register names (r14b)
---------------------

r14b's recorded sign-off passed 29 checks and failed two::

    FAIL  rtl          5 of 6 items passed, 4361 s
            fail registers: 19 of 8412 registers' next states differ from the RTL: request_address, request_data[0], request_data[1], request_data[2], request_data[3] and 14 more
    ERROR equiv        5 of 6 items passed, 4393 s
            error registers: 1 of 8466 registers' next states are undecided: u_branch_metric.symbol_magnitude_difference[8]_reg
    SIGNOFF FAIL vitrel_dem-eco (not signed off): 29 passed; failed: equiv, rtl; not applicable: levels, faults, record

Both checks pair registers by name first. The layout keeps release 1.1's
names, in which the delay line's stage-2 command bits are
``u_ring_interface.arrived_command[0]_reg`` and ``[1]_reg``, after the wire
that read them there. The patch moved that wire to stage 3, so in the
patched RTL and its synthesis ``arrived_command`` names line_data[26] and
line_data[27], and both checks paired the layout's stage-2 registers with
them; every register behind them then differed (``points.txt``: "only in the
final netlist: u_ring_interface.line_data[26]_reg"). equiv run alone with a
patience of 12 showed the same 21 registers and no undecided one. The patch
now names the stage-3 wire ``frame_command``, so that no name of the layout
stands for another register in the patched RTL. On r14b's unchanged layout
``rtl`` then passed (7 of 7, 366 s) and, with the patience of 12 that the
configuration now has, so did ``equiv`` (6 of 6, 66 s). The renamed patch
gives the same cone patch, line for line, so make kept r14b's layout as r14.

The first trial rerouted the nets of every cell within 2 um of a new cell,
which took in clk_ring, clk_scan, the ring tree's leaves and root and gave
clk_ring and clk_scan antenna violations. The ECO now reroutes only the data
nets of such neighbours. The nets rerouted outside the ring interface's own
nets, and outside the new register's clock (clknet_3_7__leaf_ring_clk_regs),
reset (net448) and scan enable (scan_enable_68_out), are neighbours' data
nets:

.. list-table:: Rerouted nets outside the ring interface
   :header-rows: 1

   * - Nets
     - What they are
   * - response_data[5], response_data[6]
     - read data from the register bank into the ring interface's read_data
       registers, whose pins lie beside new gates
   * - _08587_, _08588_
     - the register bank's address decoder, whose gates read
       request_address[2] beside the new request cones
   * - ring_rst_n
     - the ring reset tree's net to the ring registers beside new gates
   * - scan_enable_1_out, scan_enable_67_out, scan_enable_589_out,
       scan_enable_597_out
     - scan enable nets of ring registers beside new gates
   * - port_RING_OUT_DATA_0_in, port_RING_OUT_DATA_7_in
     - the nets from two RING_OUT_DATA registers to their port buffers

Frozen figures
--------------

From sign-off's frozen check of the ECO's configuration, against release
1.1's final database (pins, pin order, outline, placement and clock tree
kept):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r14
   * - cells added
     - 87 or less
     - 50 (48 gates, 1 register, 1 buffer)
   * - cells removed
     - 98 or less
     - 44 (42 gates and 2 slew buffers of the old cones)
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 2,000 or less
     - 199

Sign-off counts neither fill nor antenna diodes: 84 of release 1.1's 267,931
fill cells gave way to new cells, 124 new ones fill the gaps beside them, and
the ECO added six diodes. The 44 removed
cells and the added register are listed under the configuration's
``except``.

Slack before and after
----------------------

From the whole sign-off of each layout (release 1.1: run r13's recorded
run; r14: run r14b's, on the same layout as r14), each mode and corner with
its extracted parasitics and 5% OCV. Paths into and out of the SRAMs rest on
the typical-only SRAM views, so figures that a macro path sets are
estimates.

.. list-table:: Worst slack of the whole block (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup, r13
     - Setup, r14
     - Hold, r13
     - Hold, r14
   * - func, ss
     - +0.242
     - +0.242
     - +0.268
     - +0.258
   * - func, tt
     - +4.007
     - +4.007
     - +0.138
     - +0.138
   * - func, ff
     - +4.464
     - +4.464
     - +0.057
     - +0.057
   * - shift, ss
     - +3.473
     - +3.475
     - +0.307
     - +0.308
   * - shift, tt
     - +5.865
     - +5.866
     - +0.138
     - +0.138
   * - shift, ff
     - +6.831
     - +6.831
     - +0.057
     - +0.057

The project's clock script, one mode and corner a session without derates,
gives the same picture: func hold at ss +0.268 ns before and +0.258 ns after,
shift setup at ss +3.588 and +3.590 ns, every other figure the same.

The ring interface's ports in the model check (flat timing, ss) moved by at
most 0.021 ns: RING_in hold 1.385 to 1.386 ns in func mode and 1.408 to
1.398 ns in shift mode, RING_out hold 0.959 to 0.970 ns in func mode and
0.937 to 0.958 ns in shift mode.

The added register joins the ring tree on one of its leaves. The project's
clock script finds 8,398 of 8,398 registers on the four trees, and the ring
tree's insertion at ss moved from 1.331 to 1.408 ns (skew 0.077 ns) to 1.343
to 1.420 ns (skew 0.078 ns); every tree check passes at every corner in both
modes, and the hold-buffer share stays 138 buffers, 0.25%.

Checks
------

The recorded sign-off of commit c546235 on this layout (``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``) had reported these checks as
passed when the machine it ran on was shut down: lock, rebuilt, design,
size, structure, crossings, antenna, grid, bench, parasitics, electrical,
placement, slack, corners, frozen, constrained, clocks, exceptions, sdc,
coverage, equiv (66 s), routing, rtl (387 s), lvs, macros, drc, power,
mutants and ir. The gatesim, goals and record checks had not reported, and
no verdict line was written; the run's log and report went with the
machine's build folder, so the tool's own lines of this run are not kept
here. The equiv and rtl figures are those of an ``--only equiv,rtl`` run on
the same layout before it. The figures of ``vitrel_dem-eco`` in
``runs/signoff.csv`` were written by r14b's recorded run, on the same
layout; r14b failed only equiv and rtl, for the name collision described
above.

The project's checks on r14's layout, which is r14b's, run by r14b's
``make signoff`` and again on their own after it (the model check and the
scan shift once more on r14):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-routed-eco``
     - every tree at ss, tt and ff in both modes passes, clk_core skew
       0.626 ns at ss; 138 hold buffers, 0.25%
   * - ``make check-scan-routed-eco``
     - 8 chains, 8,398 flops, ring chain 116 flops with
       u_ring_interface.frame_departing_reg at position 115, every chain
       shifts in order
   * - ``make reset-x-eco``
     - 251 checks, no control output unknown after reset (also in the CI
       run of commit c546235, with the renamed patch)
   * - ``make check-models``
     - every model of run r14 within 28 ps of flat timing
       (``runs/r14_timing_models.rst``)
   * - ``make check-floorplan``, ``make check-power-sources``
     - both pass: starting utilization 43.97%, every floorplan item; the
       committed feed points match the grid's (the base's placement and grid,
       which the ECO keeps)

The bench change was first run on release 1.1's RTL with the bench patch
alone. The workload run passed and the other two failed, as they must::

    [5.232 us] ERROR 2-byte burst after a read answered 01: byte 1 of the 2-byte burst, 0x54, left the ring as 0xd5
    [9771.684 us] ERROR 1-byte burst after a read answered 01, interrupt pending: byte 1 of the 1-byte burst, 0x58, left the ring as 0x78

With ``+keep_going`` the short_bursts run showed nine errors on release 1.1,
among them byte 2 of the three-byte burst after the read (0x01 left as
0x03), and in all four cases CONTROL read back 0x05 after the three-byte
write burst, which must not be performed, instead of 0x03. On the patched
RTL all three runs pass (short_bursts 0.05 s, workload 79 s, modes 172 s)
with 52.171 Mb/s, coverage of 99.2% of lines and 98.6% of branches, and 27 of
30 and 17 of 20 mutants caught, the same six survivors as at release 1.1
(``signoff run signoff/vitrel_dem-eco.toml --only design,bench,coverage,mutants``,
before the layout).

Not run: gate-level simulation of the short_bursts run beyond what sign-off's
gatesim check runs, and any test aimed at the last two clk_ring cycles of a
core reset, where the patched interface now serves frames that release 1.1
answered 11.
