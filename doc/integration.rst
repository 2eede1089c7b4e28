Vitrel-DEM integration notes
============================

Vitrel-DEM is the ISDB-S demodulator partition of the BS tuner-demodulator
chip, hardened as one flat sky130hd block named ``vitrel_dem`` with six SRAM
macros inside. It takes ADC samples on the west edge, keeps its inter-frame
deinterleaver in the chip's stream memory through the north edge, sends one
transport stream with its clock from the east edge and is configured over the
register ring on the south edge. These notes give what the chip must provide
around the block. What each pin carries, and the register map, are given in
the Vitrel-DEM interface specification.

Outline and pins
----------------

The die is 2,487.68 x 1,667.36 um, long side east-west, with the core at
(9.66, 10.88) um inside it. The outline is fixed. The 166 signal pins are
placed in groups that face the blocks they talk to. Pins on the north and
south edges are on met2, pins on the east and west edges on met3. The LEF
gives each pin's exact place.

.. list-table:: Pin groups
   :header-rows: 1

   * - Edge
     - Span along the edge (um from the south-west corner)
     - Pins
   * - west
     - 16.67 to 58.36
     - clk_core, rst_core_n
   * - west
     - 733.64 to 933.72
     - clk_adc, rst_adc_n, ADC_I[7:0], ADC_Q[7:0]
   * - north
     - 1,542.36 to 2,039.90
     - SM_WR_EN, SM_WR_ADDR[14:0], SM_WR_DATA[31:0], SM_RD_EN,
       SM_RD_ADDR[14:0], SM_RD_DATA[31:0]
   * - east
     - 750.31 to 917.05
     - TS_CLK, TS_DATA[7:0], TS_VALID, TS_SYNC
   * - south
     - 161.70 to 335.84
     - clk_ring, rst_ring_n, RING_IN_DATA[7:0], RING_IN_STROBE,
       RING_OUT_DATA[7:0], RING_OUT_STROBE
   * - south
     - 24.88 to 136.82
     - clk_scan, test_mode, scan_en, scan_in[7:0], scan_out[7:0]

Signals inside the block use met1 to met4 and its power grid uses met4 and
met5. The LEF obstructs li1 and met1 to met5 over the whole outline, so chip
wires must go around the block.

Neighbours and supplies
-----------------------

The block is timed with every input driven by sky130_fd_sc_hd__buf_4 and
every output loaded with 20 fF. Check any other driver or load at the chip
level with the block's timing models.

The supply pins are VPWR and VGND, each a set of met5 straps 1.6 um wide at a
pitch of 54.4 um, running east-west across the whole die (30 VPWR and 31 VGND
straps). The macros' vccd1 and vssd1 are joined to them inside the block. The
chip grid must feed the block at the west and east ends of these straps, where
the block's own IR analysis puts its sources.

The static IR drop limit is 3% of each rail (54 mV at 1.80 V) from the chip's
supply to any cell, and the drops of the chip grid and the block add. The
block takes 2% (36 mV) from its feed points, so the chip grid may drop at most
1% (18 mV) up to them.

Plan the chip's supply for 87.6 mW at tt_025C_1v80, which is 48.7 mA in each
of VPWR and VGND at 1.80 V. This is the sign-off power check's figure for the
sustained workload of the testbench (the TC8PSK stream at its full rate) on
release 1.3's routed layout with its extracted parasitics (run r18, equal in
run r23). The specification's 48 mW (27 mA) was an estimate made before
synthesis and no longer applies.

.. list-table:: Power on the workload at tt_025C_1v80, run r18
   :header-rows: 1

   * - Group
     - Power (mW)
     - Kind
     - Power (mW)
   * - clock network
     - 27.06
     - internal
     - 50.91
   * - sequential cells
     - 11.63
     - switching
     - 18.60
   * - combinational cells
     - 8.86
     - leakage
     - 0.07
   * - SRAM macros
     - 40.03
     - SRAM allowance (3 mW a macro)
     - 18.00
   * - Total
     - 87.59
     - Total
     - 87.59

The SRAM figure has two parts. The macros' typical-only Liberty gives
22.0 mW at the workload's activity (3.14 to 3.22 mW for each 1 kB macro and
4.62 mW for each 2 kB macro, almost all internal power), and sign-off adds
the specification's allowance of 3 mW for each macro (18 mW) on top, so the
40.0 mW holds each SRAM's own Liberty power and the plan's 3 mW as well,
where the plan counted the 3 mW alone. Both parts rest on the typical-only
views and are estimates. The by-kind columns hold the cells'
and macros' Liberty power, and the allowance is the row that makes up the
total.

The IR figure rests on the same 87.6 mW. Sign-off's IR check spreads the
power of every instance, the SRAMs with their allowance, over the grid and
feeds it at both ends of the 30 VPWR and 31 VGND met5 straps, on the west
and east edges.
The worst static drop is 7.94 mV (0.44%) on VPWR and 7.50 mV on VGND (run
r18), under a quarter of the block's 36 mV.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
   * - clk_core
     - chip PLL
     - 83.33 MHz (12.0 ns)
     -
   * - clk_adc
     - the ADC, with its data
     - 57.72 MHz (17.325 ns)
     - asynchronous to clk_core
   * - clk_ring
     - the register ring
     - 20 MHz (50.0 ns)
     - asynchronous to clk_core
   * - clk_scan
     - the tester
     - 25 MHz (40.0 ns)
     - shift mode only, drives all four trees
   * - TS_CLK (out)
     - clk_core / 8 inside the block
     - 10.417 MHz (96.0 ns)
     - forwarded with the TS data

clk_adc and clk_ring may run at any phase and at any small offset from
clk_core, because every crossing between them is synchronized inside the
block.

The block's clk_core tree starts at the clk_core pin. Its insertion to the
registers and macro clock pins is limited to 3.5 ns and its skew to 0.7 ns
(the specification's limits), and the skew of every other tree to 0.5 ns. The
figures measured on release 1.3's layout are given below, from the
Vitrel-DEM hold closure notes (run r23, no derates, one corner a session).

.. list-table:: clk_core insertion at the registers, and hold, run r23
   :header-rows: 1

   * - Corner
     - Min / mean / max (ns)
     - Worst hold slack of any class, func mode (ns)
     - Worst hold slack at the SRAM inputs (ns)
   * - ss_100C_1v60
     - 2.675 / 2.869 / 3.319
     - +0.341
     - +0.788
   * - tt_025C_1v80
     - 1.508 / 1.624 / 1.878
     - +0.139
     - +0.380
   * - ff_n40C_1v95
     - 1.024 / 1.100 / 1.266
     - +0.057
     - +0.230

The hold figures carry the sign-off derates and the SRAM corner derate, and
leave out the removal checks at the asynchronous resets, which sign-off's
slack figures in the Vitrel-DEM README include. The timing models carry the insertion of each
corner as the min_clock_tree_path and max_clock_tree_path arcs of each clock
pin.

The SM\_ budgets below count from the mean clk_core arrival at the block's
registers, not from its clk_core pin. Balance the chip's clk_core tree so that
the clock reaches the stream memory at that mean, which is the block's clk_core
pin arrival plus the block's mean insertion at the same corner. Any
difference between the two comes straight out of the SM\_ budgets, in setup
one way and in hold the other. The same holds for clk_ring and the ring
neighbours. Time the chip with the insertion of each corner from the models,
not with the limit.

Crosstalk
---------

The block's timing is signed off with every coupling capacitance taken as a
capacitance to ground at its own value. If you sign off the chip with
crosstalk, expect the block to miss hold. Under the crosstalk bound of the
Vitrel-DEM specification ("Crosstalk bound"), which scales each coupling
capacitance by the worst factor that its neighbour's edge allows and credits
setup only the pessimism removal of factor 1, release 1.3.1's layout gives
the figures below (run r25, on sign-off's own SPEF and constraints).

.. list-table:: Release 1.3.1 under the crosstalk bound, run r25 (ns)
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - Hold, either mode (signed off func / shift)
     - -1.012 (+0.257 / +0.311)
     - -0.786 (+0.138 / +0.138)
     - -0.550 (+0.057 / +0.057)
   * - SRAM input hold
     - -0.499
     - -0.451
     - -0.317
   * - SRAM output hold, func mode
     - +4.956
     - +5.391
     - +5.619
   * - Setup, func mode
     - -2.710
     - +2.983
     - +3.664
   * - clk_core latest sink and skew
     - 4.168 and 2.021
     - 2.417 and 1.191
     - 1.615 and 0.776
   * - clk_adc, clk_ring and clk_ts skew
     - 0.398, 0.138 and 0.079
     - 0.213, 0.065 and 0.041
     - 0.131, 0.053 and 0.030

Between 281 and 423 nets a corner, all of them data nets, have more coupling
than capacitance to ground and pins, so the bound can't time them and no
noise analysis has been made for them. The port nets carry 3.9% of their
capacitance as coupling at ss and the SRAM input nets 4.7%, so the
boundary itself is little exposed. The misses come from the block's
clk_core tree, whose upper nets run at default spacing. The figures with the
estimate for equal edges (factors of 2 and 0) are -0.357 ns of hold at ss
and -0.257 ns at ff in func mode.

Port budgets
------------

Sign-off holds the block to the budgets of the table, which are the
specification's. It also holds the registers on SM\_ paths within 0.5 ns and
those on RING\_ paths within 1.5 ns of their clock's mean arrival.

.. list-table:: Port budgets (func mode unless stated)
   :header-rows: 1

   * - Ports
     - Clock and reference
     - Budget
   * - ADC_I[7:0], ADC_Q[7:0]
     - clk_adc at the block's pin
     - data valid 1.2 to 7.0 ns after the rising edge
   * - SM_RD_DATA[31:0]
     - mean clk_core arrival at the registers
     - arrives at most 6.0 ns after it, changes no earlier than it
   * - SM_WR_EN, SM_WR_ADDR, SM_WR_DATA, SM_RD_EN, SM_RD_ADDR
     - mean clk_core arrival at the registers
     - 5.4 ns of the cycle left to the chip, changes no earlier than it
   * - TS_DATA[7:0], TS_VALID, TS_SYNC
     - TS_CLK at the block's pin
     - the host needs 20 ns setup and 10 ns hold at the rising edge
   * - RING_IN_DATA[7:0], RING_IN_STROBE
     - mean clk_ring arrival at the registers
     - arrives at most 22.5 ns after it, changes no earlier than it
   * - RING_OUT_DATA[7:0], RING_OUT_STROBE
     - mean clk_ring arrival at the registers
     - 22.5 ns of the cycle left to the chip, changes no earlier than it
   * - rst_core_n, rst_adc_n, rst_ring_n
     - asynchronous
     - 12.0 ns from the pin to the synchronizers inside the block, no hold
   * - every port, shift mode
     - mean clk_scan arrival at the registers
     - a quarter of the period (10 ns) in and out

In func mode test_mode, scan_en and scan_in[7:0] must be held at 0, and
scan_out[7:0] carries nothing that the chip may use.

Stream memory
-------------

The deinterleaver keeps the last eight frames, 77,952 bytes, packed four to a
word from word address 0 (words 0 to 19,487), and the TMCC bytes of two
superframes above them (words 19,488 to 19,519). The chip must provide a
memory of at least 19,968 words of 32 bits (78 KB) on clk_core, with a write
port and a read port at 15-bit word addresses. The block never drives an
address above 19,519, so the memory need not decode higher addresses.

The memory must behave as follows.

* It writes SM_WR_DATA to SM_WR_ADDR at the clk_core edge that ends a cycle
  with SM_WR_EN high.
* For a cycle with SM_RD_EN high, it drives the word at SM_RD_ADDR on
  SM_RD_DATA for the second clk_core edge after the address (an address
  driven after edge n is registered by the block at edge n + 2).
  SM_RD_DATA is ignored in every other cycle.
* A read returns the word as left by every write taken at an earlier edge.

The block never presents a read and a write of the same word at the same
edge, so the memory's result in that case is free. It writes at most one
word and reads at most one word a cycle, on average 0.021 writes and 0.085
reads a cycle. Both enables are low during rst_core_n. The memory needs no
reset and no initial contents, because the block passes no word to its RS
decoder as data until it has written eight frames since its last restart.

Transport stream
----------------

TS_CLK is the block's clk_ts, clk_core divided by 8, high for four clk_core
cycles and low for four. It is forwarded from the clk_ts root through two
clkbuf_2 delay cells and one buffer beside the TS output registers; the
delay cells are sized by the shift-mode ECO for TS_CLK's hold in shift mode.
At ss the TS data reach the block's pins 0.80 to 1.04 ns after TS_CLK's
falling edge (release 1.3's layout, measured with run r23). TS_DATA, TS_VALID and TS_SYNC are
launched by falling-edge registers on the same tree, so they change on the
falling edge of TS_CLK, half a period (48 ns) before the host samples them
on the rising edge. At the block's pins this leaves about 28 ns of setup
margin (96 - 48 - 20) and 38 ns of hold margin (48 - 10), less the
difference between the delays of TS_CLK and of the data from the clk_ts
root. Keep the chip routes
of TS_CLK and of the TS data matched and count their difference against
those margins.

The functional timing models carry arcs from clk_core to the TS ports. TS_CLK
has a rising_edge arc, with one delay for its rise and one for its fall,
since both follow a rising clk_core edge through the divider. TS_DATA,
TS_VALID and TS_SYNC have falling_edge arcs. Their registers launch on the
falling edge of clk_ts, which follows a rising clk_core edge, but the model
writer can relate a falling-edge register only to a falling clock edge. The
arcs therefore count from the clk_core falling edge half a period before that
rising edge, and they include that half period (about 12 ns at ss, where the
data leave about 6 ns after the rising edge). Only one falling edge in eight
launches new data, which an arc can't say, so you must give the forwarded
clock and the multicycle paths yourself. With the block instance named
``u_dem`` and clk_core the clock at its clk_core pin, these lines constrain
the port at the block's pins:

.. code-block:: tcl

   create_generated_clock -name clk_ts_out -source [get_pins u_dem/clk_core] \
       -divide_by 8 [get_pins u_dem/TS_CLK]
   set_output_delay -clock clk_ts_out -max 20.0 [get_pins {u_dem/TS_DATA[*] u_dem/TS_VALID u_dem/TS_SYNC}]
   set_output_delay -clock clk_ts_out -min -10.0 [get_pins {u_dem/TS_DATA[*] u_dem/TS_VALID u_dem/TS_SYNC}]
   set_multicycle_path -setup -start 5 -fall_from [get_clocks clk_core] -to [get_clocks clk_ts_out]
   set_multicycle_path -hold -start 7 -fall_from [get_clocks clk_core] -to [get_clocks clk_ts_out]

The setup multiplier takes the launch back to the falling edge 54 ns before
the rising TS_CLK edge that samples the data. The hold multiplier moves the
next launch to the falling edge 42 ns after that rising edge, where the data
really change next. Where the data and TS_CLK pass your own buffers to the
host, put the output delays on your TS ports instead and count those buffers
as for the margins above. ``make check-models`` times the models with these
lines and compares them with flat timing of the routed block.

TS_CLK stops low during a core reset, and its first high phase after the
reset is three clk_core cycles (36 ns) long. In shift mode TS_CLK carries
clk_scan, so the host must ignore the TS port during test. The shift timing
models give TS_CLK a combinational arc from clk_scan, so in shift mode your
timer propagates clk_scan through the block onto TS_CLK.

Resets
------

rst_core_n, rst_adc_n and rst_ring_n are active low. Each is asserted
asynchronously and released through a synchronizer in its own domain, two
edges of its clock after the pin rises, so its clock must run for the
release. The release needs no timing at the chip level in func mode. Each
reset can be asserted alone while the other domains run. Its effect on the
other domains is given in the specification, section "Resets". In short, a
core reset drops ADC samples, idles the SM\_ and TS\_ ports and answers ring
frames for the block as not accepted, an ADC reset makes the receiver lose
lock and reacquire, and a ring reset stops the ring at this node until it
ends.

After rst_core_n the registers hold their reset values, so software must
write CONTROL and INTERRUPT_ENABLE again. The first TS packet leaves about 15
to 22 frames after frame lock, as the interface specification's section
"Acquisition" states.

Scan
----

Every flop is on one of eight scan chains, from scan_in[k] to scan_out[k].
Chains 0 to 4 hold the core tree, chain 5 the adc tree, chain 6 the ring tree
and chain 7 the ts tree, so no chain needs a lockup latch. The falling-edge
flops (the TS output registers) come first on chain 7. The chain definition
``views/vitrel_dem_scan_chains.txt`` gives the order and length of every
chain. Its format is given in the specification, section "Scan chains".

To shift, the tester drives:

#. test_mode at 1, which puts clk_scan on all four clock trees and lets the
   reset pins act directly on the flops,
#. rst_core_n, rst_adc_n and rst_ring_n at 1 for the whole shift,
#. scan_en at 1, which selects the scan inputs and opens every clock gate,
#. clk_scan at 25 MHz, with scan_in[7:0] and scan_out[7:0] inside the shift
   budget of the table above.

Each chain then moves one bit a clk_scan period, and a bit reaches scan_out
after exactly the chain's length in shifts.

Spare cells and metal-only fixes
--------------------------------

Release 1.3's layout holds groups of spare cells spread over the rows, so
that a logic fix found after tape-out can be made in the metal layers alone.
The specification's "Spare cells" gives the groups, their reach and what a
spare flop loses. No metal-only fix has been made on this layout yet. The
procedure below was run once on a scratch copy of the final layout, with a
change that leaves the function as it is (run r22), and nothing of that run
is part of the released layout.

A metal-only fix starts from release 1.3's final folder
(``build/eco2/final``) and makes a new layout in a folder of its own. The
scripts in ``eco/metal-only/`` are the ones that run r22 used, and
``make metal-only-qualify`` repeats that run. A real fix replaces the patch
script with its own and keeps the other steps as they are.

#. Patch the connections on the final database. Synthesise the changed RTL
   and map each changed cone onto the spares within reach of its registers,
   by cell kind, and leave every other cell where it is. A spare's inputs
   are cut from the group's tie net (``spare_NN_low``) and joined to the
   cone's nets. A constant 1 comes from the HI output of the group's own
   conb_1, which is open in every group. A spare flop's clock is joined to
   the nearest leaf net of its clock, and its reset to its domain's reset
   net, so its tree gains one sink. Destroy the wire of every net whose pins
   changed, write those nets with a class each to a list, and write the
   patched DEF with ``write_def``. In run r22 every other net of that DEF was
   the release's, line for line (``eco/metal-only/spare_patch.tcl``).
#. Route the changed nets among held wires, in a scratch OpenROAD run that reads
   the LEF files and the patched DEF. Make every other net special: copy
   each wire piece and via of its wire into a special wire
   (``odb::dbSBox_create``), destroy its wire, and mark the net special.
   Then give ``set_routing_layers`` the fewest layers that reach, and run
   ``global_route`` and ``detailed_route``, which now route the changed nets
   alone. The script fails on a changed net left without a wire and on any
   violation in the router's report (``eco/metal-only/route_changed.tcl``).
#. Splice the new wiring into the patched DEF. Each changed net's statement
   is replaced with the one that the scratch run wrote, after a check
   that its pins are the same and that both files define the same vias
   (``eco/metal-only/splice_nets.py``). Build the database from the spliced
   DEF with ``read_lef``, ``read_def`` and ``write_db``, and write its DEF
   back (``eco/metal-only/build_db.tcl``). In run r22 that DEF equalled the
   spliced one byte for byte. Stream the GDS from it with ``flow/stream.py``.
#. Compare the routing with the release's::

       python3 eco/release-1.3/rerouted_nets.py build/eco2/final/vitrel_dem.def \
           build/release-1.3.1/metal_only/vitrel_dem.def --released build/release-1.3.1/metal_only/changed_nets.txt \
           --report build/release-1.3.1/metal_only/rerouted_nets.rpt

   Every net in the report must be one that step 1 released. The comparison
   reads the regular nets alone, so the SPECIALNETS section of the new DEF
   must also equal the release's, which holds the power grid.
#. Check the fix with its own sign-off configuration, on the model of
   ``eco/metal-only/vitrel_dem-metal-only.toml``::

       signoff run eco/metal-only/vitrel_dem-metal-only.toml --only frozen \
           -D metal_dir=build/release-1.3.1/metal_only --out build/release-1.3.1/metal_only/signoff

   Its ``[frozen]`` table keeps ``base_layers``, ``pins``, ``pin_order``,
   ``outline``, ``ports`` and ``clock_tree``, and names under ``layers``
   every layer above the highest routing layer of step 2 (``via2``, ``met3``,
   ``via3``, ``met4``, ``via4`` and ``met5`` for a fix on met1 and met2). The
   frozen check needs only the database and the start database, and no
   GDS. After it, run the rest of sign-off on the new layout, with the
   resynthesised netlist as ``files.synth`` for a change of function.

Two traps were met in run r22. First, a scratch run started from the database,
rather than from the DEF, keeps every net's old routing guides, and
``detailed_route`` stops on them: with met1 to met4 it gave DRT-0218
("Guide is not connected to design") on more than 1,000 held nets, and with
met1 and met2 DRT-0155 on the first net whose guide uses met3. Second, li1
can't be listed under ``layers``. Every via that joins a wire to a cell pin
(L1M1_PR_MR) carries a 0.17 um square of li1, and the frozen check counts
each new one as a change on li1, although it lies on the cell's own li1 pin
and leaves the li1 mask as it was. ``base_layers`` keeps the cells and their
li1. An empty ``layers`` list passes the frozen check with no layer
compared, while a misspelt layer name fails it, so
``eco/metal-only/qualify.sh`` requires a ``layer/`` item in the report for
every layer above the routing layers.

A fix routed on met1 and met2 changes the mcon, met1, via and met2 masks.
Each further routing layer adds its via and metal masks, up to eight masks
(mcon to met4) for a fix on every signal layer. Every layer below mcon stays
as it is, and met5 carries only the power grid.

.. list-table:: Steps of run r22 (spare_27_inv/A moved to spare_27_tie/HI, two nets changed)
   :header-rows: 1

   * - Step
     - Time
   * - patch on the final database, patched DEF
     - 3 s
   * - scratch run: 48,693 nets held, routing on met1 and met2
     - 30 s
   * - splice, database, DEF and GDS
     - 14 s
   * - routing comparison
     - 15 s
   * - sign-off frozen check
     - 66 s

Antenna rules
-------------

The GDS of the released layout (release 1.3.1's) breaks the technology
LEF's antenna rules on 18 nets, by up to 50% on met4, where a long wire ends
at a register's D pin or another small gate (run r31). The sign-off's
antenna check reads the database, in which the kit's antenna diode counts
as a gate, and does not show them; the project's GDS check
(``make antenna-gds``) does. Release 1.4, which the repository now builds
and which is not released, runs the same antenna ECO
(``eco/release-1.3.2/antenna_eco.tcl``, a buffer in front of each pin at
risk) on its own layout, whose tape-out ECO left 11 nets over their limit,
and its final GDS has no net over its limit and none above 90% of it (run
r32, ``make antenna-gds-r14``). Release 1.3.1's GDS is not fit for tape-out
as it stands; take release 1.4's layout for the chip once it is released.

Hand-off views
--------------

The released hand-off is that of release 1.3.1 (tag ``v1.3.1``, release
run r24): release 1.3's layout (tag ``v1.3``, release run r18), unchanged,
with timing views and constraints that carry the SRAM corner derate of the
specification. At that tag, ``make sram-handoff`` builds it from a clean
checkout into ``build/release-1.3.1/handoff/``, rebuilding release 1.1's
layout, release 1.2's functional ECO and release 1.3's tape-out ECO on the
way (about 1 h 30 min on 15 cores), and ends with the checksums below. The
repository's head builds release 1.4 instead, a new layout of the RTL with
release 1.4's four mends (not released): ``make r14-handoff`` writes its
hand-off into ``build/release-1.4/handoff/`` with its checksums, which run
r32's record lists, and ``make r14-views-update`` copies its small views
into ``views/``. Each timing model is written in a session of its own with
one corner loaded. The GDS, the netlist and the SPEF are too large to keep in the
repository and stay in the build folder. Release 1.3's own views, without the
SRAM corner derate, are kept in ``views/release-1.3/`` (``make
eco2-handoff``), and those of releases 1.2 and 1.1 in ``views/release-1.2/``
and ``views/release-1.1/``. Their netlists lack the ring fix or the SRAM
buffers and spares, so take no view from those folders for the chip.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - In ``views/``
     - Content
   * - GDS
     - ``vitrel_dem.gds``
     - no
     - the routed and filled block with its macros
   * - LEF
     - ``vitrel_dem.lef``
     - yes
     - outline, pins and their layers, supply straps, obstructions on li1
       and met1 to met5
   * - Liberty
     - ``vitrel_dem_<mode>_<corner>.lib``
     - yes
     - timing models for ``func`` and ``shift`` at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95, each from its own corner's extracted
       parasitics
   * - Netlist
     - ``vitrel_dem.v``
     - no
     - the scan-inserted netlist, with the SRAM input buffers and spares
   * - Chain definition
     - ``vitrel_dem_scan_chains.txt``
     - yes
     - the eight chains traced through the final netlist
   * - SPEF
     - ``vitrel_dem_<corner>.spef``
     - no
     - parasitics of the routed block at each corner
   * - SDC
     - ``vitrel_dem_func.sdc``, ``vitrel_dem_shift.sdc``
     - yes
     - the constraints of each mode, self-contained, with the SRAM corner
       derate and the SRAM clock pins' uncertainty named in their header

Check that your copy is the released layout against these SHA-256 sums,
which ``make handoff-checksums`` writes to
``build/release-1.3.1/handoff/checksums.sha256``. The DEF and netlist are
compared as they are. Each SPEF carries the time of writing on its
``*DATE`` line and the GDS in the dates of its library and structure
headers, so the SPEF sums leave that line out (``grep -v '^\*DATE '``) and
the GDS sum is taken with those dates zeroed
(``eco/release-1.3.1/gds_checksum.py``). KLayout's ``strmcmp`` compares two
GDS files without their dates as well. The sums are those that
``make handoff-checksums`` wrote in the build of release run r24, release
1.3.1's release run, and they equal those of release run r18's files and of
run r23's, which built the same layout. Run r31 rebuilt the tape-out ECO's
layout in ``build/eco2/tapeout/`` with the same six sums. Release 1.3.2's
layout (run r31) and release 1.4's (run r32) have sums of their own, which
their run records list.

.. list-table:: Checksums of the released layout (SHA-256)
   :header-rows: 1

   * - File
     - Checksum
   * - ``vitrel_dem.def``
     - a02553b856a2df28d505b7444190d0c82b8e1407b6c2ecf7f16fc3eb8f20183a
   * - ``vitrel_dem.v``
     - d7ac69929698b7ac36bca596149f28cb5fb23843e4ef497634d6b8a56af0ca90
   * - ``vitrel_dem_ss_100C_1v60.spef``, without ``*DATE``
     - ac8fe88c1bbeff774f7f746309676aa6ec2fc650fd9ca11476b10b9647b5243e
   * - ``vitrel_dem_tt_025C_1v80.spef``, without ``*DATE``
     - e5e49b17011c2149ec7e1194f50bb0e9dd961672b0b3d460659e2304fc00246b
   * - ``vitrel_dem_ff_n40C_1v95.spef``, without ``*DATE``
     - 2d1a665526a7baf967f4b10a612360c0c1189d6647313eae060e1bb5019cce25
   * - ``vitrel_dem.gds``, dates zeroed
     - d3b8930574536d3d240c3ac335209fc3932226b4e2ff134cd9f92a66028d5c95

The timing models contain no input driver delay, so the chip supplies its own
drivers. The SDC files name one register clock pin, the one nearest the mean
arrival, as the reference of the budgets that count from the mean. The
README in ``views/`` names the run that the copies there come from. Timing
through the macros rests on their typical-only Liberty, so every figure
through them is an estimate. The SRAMs lie inside the block, so the corner
derate changes no port arc of the models, and only the SDC files differ
from release 1.3's.
