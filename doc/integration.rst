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
1% (18 mV) up to them. The specification estimates the block's power at
48 mW (27 mA) at typical, with each SRAM counted at 3 mW. The IR drop measured
on the routed block is given in the table of targets and measured results in
the Vitrel-DEM README.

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
figures measured on the routed block at ss, tt and ff are given in the table
of targets and measured results in the Vitrel-DEM README and in the
Vitrel-DEM hold closure notes. The timing models carry the insertion of each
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
delay cells, which the shift-mode ECO sizes for TS_CLK's hold in shift mode,
make TS_CLK about 0.3 ns later against the TS data at ss (run r13). TS_DATA, TS_VALID and TS_SYNC are
launched by falling-edge registers on the same tree, so they change on the
falling edge of TS_CLK, half a period (48 ns) before the host samples them
on the rising edge. At the block's pins this leaves about 28 ns of setup
margin (96 - 48 - 20) and 38 ns of hold margin (48 - 10), less the
difference between the delays of TS_CLK and of the data from the clk_ts
root. Keep the chip routes
of TS_CLK and of the TS data matched and count their difference against
those margins.

The functional timing models of release 1.2 carry arcs from clk_core to the
TS ports. TS_CLK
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
spare flop loses. No metal-only fix has been made on this layout yet.

A metal-only fix is made on the final database as follows:

#. Synthesise the changed RTL and map each changed cone onto the spares
   within reach of its registers, by cell kind, and leave every other cell
   where it is. A spare's inputs are cut from the group's tie net
   (``spare_NN_low``) and joined to the cone's nets. A spare flop's clock is
   joined to the nearest leaf net of its clock, and its reset to its
   domain's reset net, so its tree gains one sink.
#. Hold every wire that the fix does not change. In a scratch session from
   the final DEF (not the database, from which it crashed), make each held
   net special, with its shapes as special wires, route only the changed
   nets, and splice their wiring into the patched DEF.
#. Check the fix with its own sign-off configuration, whose ``[frozen]``
   table keeps ``base_layers``, so that the same cells stand in the same
   places, fill and taps included, and names under ``layers`` every metal
   layer that the fix must leave untouched.

The masks that such a fix changes are mcon, met1, via, met2, via2, met3,
via3 and met4, the layers that carry signals. Every layer below mcon,
li1 included, stays as it is, and met5 carries only the power grid.

Hand-off views
--------------

``make handoff`` builds every view from the flow's final database into
``build/vitrel_dem/handoff/``. With ``FINAL_DIR=<folder>`` it takes another
run's final folder as it stands. ``make views-update`` runs ``make handoff``
and copies the small views into ``views/`` in the repository. The GDS, the
netlist and the SPEF are too large to keep there and stay in the build
folder.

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
     - the scan-inserted netlist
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
     - the constraints of each mode, self-contained

The timing models contain no input driver delay, so the chip supplies its own
drivers. The SDC files name one register clock pin, the one nearest the mean
arrival, as the reference of the budgets that count from the mean. The
README in ``views/`` names the run that the copies there come from. Timing
through the macros rests on their typical-only Liberty, so every figure
through them is an estimate.
