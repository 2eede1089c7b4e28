Vitrel-DEM integration notes
============================

Vitrel-DEM is the ISDB-S demodulator partition of the BS tuner-demodulator
chip, hardened as one flat sky130hd block named ``vitrel_dem`` with six SRAM
macros inside. These notes tell you what the chip must provide around it. The
pins, their budgets and the register map are given in the Vitrel-DEM
interface specification.

Placement and pins
------------------

The block is a rectangle of about 2.48 x 1.66 mm around a core of 1.5:1,
long side east-west. The present floorplan gives a die of 2,475.3 x
1,659.2 um, and the outline is fixed at RTL freeze. Its pins face the blocks
it talks to.

.. list-table:: Pin groups
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - southwest corner
     - clk_core, rst_core_n
     - met2
   * - west, middle
     - clk_adc, rst_adc_n, ADC_I[7:0], ADC_Q[7:0]
     - met3
   * - north, east of centre
     - SM_WR_EN, SM_WR_ADDR[14:0], SM_WR_DATA[31:0], SM_RD_EN,
       SM_RD_ADDR[14:0], SM_RD_DATA[31:0]
     - met2
   * - east, middle
     - TS_CLK, TS_DATA[7:0], TS_VALID, TS_SYNC
     - met3
   * - south, west half
     - clk_ring, rst_ring_n, RING_IN_DATA[7:0], RING_IN_STROBE,
       RING_OUT_DATA[7:0], RING_OUT_STROBE
     - met2
   * - south, westmost
     - clk_scan, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - met2

Signals inside the block use met1 to met4, and its power grid uses met4 and
met5, so chip routing over the block is limited to met5 outside its straps.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - clk_core
     - chip PLL
     - 83.33 MHz (12.0 ns)
     - enters at the southwest corner, insertion 3.5 ns or less inside the
       block
   * - clk_adc
     - the ADC, with its data
     - 57.72 MHz
     - asynchronous to clk_core. The ADC must present data 1.2 to 7.0 ns
       after clk_adc at the block's pins
   * - clk_ring
     - the register ring
     - 20 MHz
     - asynchronous to the others
   * - clk_scan
     - the tester
     - 25 MHz
     - shift mode only, drives all four clock trees
   * - TS_CLK (out)
     - clk_core / 8 inside the block
     - 10.417 MHz
     - forwarded with the TS data

clk_adc and clk_ring may run in any phase and at any small offset from
clk_core. All their crossings are synchronized inside the block.

Resets
------

rst_core_n, rst_adc_n and rst_ring_n are active low, asserted asynchronously
and released through a synchronizer in their own domain, so their release
needs no timing at the chip level in func mode. Each can be asserted alone
while the other domains run. Its effect on the other domains is given in the
specification, section "Resets". In short, a core reset drops ADC samples,
idles the SM\_ and TS\_ ports and answers ring frames for the block as not
accepted, an ADC reset makes the receiver lose lock and reacquire, and a ring
reset stops the ring at this node until it ends. In test_mode the reset pins
act directly on the flops.

After rst_core_n the registers hold their reset values, so software must
write CONTROL (stream select) and INTERRUPT_ENABLE again. Frame lock is
declared one frame after the first sync word at the earliest. The TS output
then starts about 15 to 22 frames (21 to 31 ms) after the frame in which lock
is declared, depending on where in the superframe that frame lies. Decode
starts 8 frames after the first superframe identification (W2) after lock,
once that superframe's TMCC has given the slot map, and the first codeword of
a decoded frame is complete 7 frames later. The interface specification,
section "Acquisition", gives the STATUS bits along the way.

Transport stream and its clock
------------------------------

TS_CLK is the block's clk_ts net, clk_core divided by 8, high for four
clk_core cycles and low for four. TS_DATA, TS_VALID and TS_SYNC leave
falling-edge flops on the same clock, so they change on the falling edge of
TS_CLK. The host samples them on the rising edge and needs 20 ns of setup and
10 ns of hold at its pins. The block meets these at its own pins, with about
28 ns of setup margin less its clock-to-output spread, so keep the chip routes
of TS_CLK and of the TS data matched to within a few ns and count their
difference against that margin.

TS_CLK stops low during a core reset, and its first high phase after the
reset is three clk_core cycles (36 ns) long. In shift mode TS_CLK carries
clk_scan, so the host must ignore the TS port during test.

Stream memory
-------------

The deinterleaver keeps eight frames, 77,952 bytes, in the chip's stream
memory, packed from address 0, with the TMCC bytes of two superframes after
them. It uses word addresses 0 to 19,519, so a memory of 78 KB (19,968
words) is enough. It writes and reads at most one word a cycle each, on
average about 0.021 writes and 0.085 reads a cycle. The memory is on
clk_core, with a 32-bit write port and a 32-bit read port at 15-bit word
addresses, and must:

* write SM_WR_DATA to SM_WR_ADDR at the clk_core edge that ends a cycle with
  SM_WR_EN high,
* drive the word addressed in a cycle with SM_RD_EN high on SM_RD_DATA for
  the second clk_core edge after that address was driven,
* return for a read the word as left by every write taken at an earlier edge,
* hold a word at every address from 0 to 19,519.

A read and a write of the same word at the same edge never occur. The block
drives its SM\_ outputs from flops and needs them valid at the memory within
the 5.4 ns output budget, and it needs SM_RD_DATA at its pins within 6.0 ns
of the clock edge (input budget), both counted from the mean clk_core arrival
at its port registers. The memory needs no reset and no initial contents.

Power
-----

The block has one supply pair, vccd1 and vssd1 at 1.80 V, for the standard
cells and the macros. It is fed at the west and east ends of its met5 straps,
where the chip grid must join it. The static drop limit is 3% of each rail
(54 mV), and it is shared with the chip. The block uses at most 2% (36 mV)
from its feed points, so the chip grid may drop at most 1% (18 mV) up to
them. The
block draws about 48 mW (27 mA) at typical power, with each SRAM counted at
3 mW. The logic share of that figure is an estimate until the power check on
the workload replaces it.

Scan
----

The block has eight scan chains (five on the core tree, one each on the adc,
ring and ts trees), shifted at 25 MHz with test_mode and scan_en high and
clk_scan on the clk_scan pin. In test_mode the reset pins act directly on
the flops, so the tester must hold rst_core_n, rst_adc_n and rst_ring_n high
while it shifts. Each chain has its own scan_in and scan_out pin. The chain
definition delivered with the netlist gives each chain's order and length,
with the falling-edge flops (the TS output registers) at the start of the ts
chain. scan_out is defined only in shift mode.

Hand-off views
--------------

.. list-table:: Views
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with its macros
   * - LEF
     - the abstract: outline, pins and their layers, blockages on met1 to
       met4 and under the met5 straps
   * - Liberty
     - extracted timing models of the block for ``func`` and ``shift`` at
       the ss, tt and ff corners
   * - Netlist
     - the scan-inserted netlist with its chain definition
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC
     - constraints for ``func`` and ``shift``

The Makefile builds every view from a clean checkout with the installed tools.
Timing through the macros rests on their typical-only Liberty, so every figure
through them is an estimate.
