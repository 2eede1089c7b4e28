Vitrel-DEM specification
========================

Vitrel-DEM is the ISDB-S demodulator partition of the BS tuner-demodulator
chip. It takes I and Q samples from the dual 8-bit ADC at two samples a
symbol (28.86 Mbaud), recovers symbol timing, frame and carrier, decodes the
inner code with a 64-state Viterbi decoder and the outer code with an
RS(204,188) decoder, and delivers one selected transport stream on a forwarded
byte clock. The design is built in sky130 with the sky130hd cells and six
SRAM macros, about 37,000 standard cells, and is hardened as one flat level
named ``vitrel_dem``. Its core clock (clk_core) runs at 83.33 MHz (12.0 ns).

The block is flat because the six macros and the cells fit one OpenROAD run,
and because its hold risks (near and far clock insertion, the clk_ts divider
branch and the scan clock through four trees) are all properties of one clock
tree. Sign-off timing of the flat level is therefore the flat timing of the
whole design.

This document is the plan. What is seen at the ports and registers is given in
the Vitrel-DEM interface specification, and how the block is connected in the
chip in the Vitrel-DEM integration notes.

Data flow
---------

Samples enter on the west edge in the clk_adc domain and cross into clk_core
through an asynchronous FIFO. A fixed root-raised-cosine matched filter and a
Gardner timing loop with a cubic interpolator produce one symbol for every two
samples on average. Frame sync finds the frame and superframe, tags every
symbol with its kind, modulation and slot, and decides which frames are
decoded. Carrier recovery tracks frequency and phase on the BPSK burst symbols
and derotates the symbols after a fixed one-block delay, and on the way out it
completes the frame fields of each frame's first sync symbol, which frame sync
knows only once the superframe identification has passed. The Viterbi decoder
(branch metrics and depuncturing, the add-compare-select array, traceback)
turns the TMCC and data symbols into bytes. The deinterleaver writes the bytes
to the chip's stream memory and reads each codeword back once its last bytes
have arrived, seven frames after its first. Energy dispersal is then removed,
the RS decoder corrects the codewords and returns the TMCC to frame sync, and
the TS FIFO selects one stream, smooths it and paces it onto the TS port on the
falling edge of clk_ts, which is clk_core divided by 8 and forwarded as TS_CLK.

Every unit passes data with a valid signal and no back-pressure, except where
a ready signal is listed in "Unit interfaces". A unit that can't accept data
in a cycle is a design error, which the testbench checks with overflow
assertions.

Rates and throughput
--------------------

Every rate in the block follows from the frame (see "Signal format"). A frame
is 39,936 symbols, or 1.3838 ms at 28.86 Mbaud, which is 115,315 core cycles
of 12.0 ns. Of these symbols 38,976 carry data (48 slot times of 812 symbols),
and the rest are the 192-symbol header and 192 bursts of 4 symbols.

.. list-table:: Rates of the data path
   :header-rows: 1

   * - Quantity
     - Per frame
     - Rate
     - Per core cycle
   * - ADC samples
     - 79,872
     - 57.72 MS/s
     - 0.693
   * - Symbols
     - 39,936
     - 28.86 Mbaud
     - 0.346
   * - Data symbols
     - 38,976
     - 28.17 M/s
     - 0.338
   * - Trellis steps, QPSK 7/8 with TMCC
     - 68,278
     - 49.34 M/s
     - 0.592
   * - Trellis steps, QPSK 7/8 inside a data block
     -
     - 1.75 a symbol
     - 0.606
   * - RS bytes in (204 a codeword)
     - 9,792
     - 7.076 MB/s
     - 0.085
   * - Stream memory word writes (TC8PSK, 48 slots)
     - 2,474
     - 1.788 M/s
     - 0.021
   * - Stream memory word reads (TC8PSK, 48 slots)
     - 9,752
     - 7.047 M/s
     - 0.085
   * - TS bytes (TC8PSK, all slots one stream)
     - 9,024
     - 6.521 MB/s
     - 0.078

The number of trellis steps depends on the modulation. With every slot time
in one modulation a frame carries the steps below, plus 70 TMCC steps.

.. list-table:: Trellis steps with one modulation in every slot
   :header-rows: 1

   * - Modulation
     - Steps a frame
     - Steps a data symbol
     - Per core cycle, frame average with TMCC
     - Per core cycle, inside a block
   * - BPSK 1/2
     - 19,488
     - 0.5
     - 0.170
     - 0.173
   * - QPSK 1/2, TC8PSK 2/3
     - 38,976
     - 1.0
     - 0.339
     - 0.346
   * - QPSK 2/3
     - 51,968
     - 1.333
     - 0.451
     - 0.462
   * - QPSK 3/4
     - 58,464
     - 1.5
     - 0.508
     - 0.519
   * - QPSK 5/6
     - 64,960
     - 1.667
     - 0.564
     - 0.577
   * - QPSK 7/8
     - 68,208
     - 1.75
     - 0.592
     - 0.606

The ACS array width (ACS_WIDTH) is the sizing parameter. At 64 the array
takes one trellis step a cycle, 115,315 steps a frame. At 32 a step takes two
cycles, 57,658 steps a frame, which sustains BPSK, TC8PSK and QPSK up to rate
2/3 but not QPSK 3/4 (58,534 steps with TMCC), 5/6 or 7/8. ACS_WIDTH is
therefore 64. The RTL keeps 32 as a build option, and the first synthesis
counts the cells at both widths. If 64 misses the planned 37,000 cells, the
planned size is corrected and no function is cut.

The Viterbi decoder's slowest stage is the traceback, which sustains 0.636
steps a cycle against 0.606 inside a QPSK 7/8 block (see "Traceback timing").
The RS decoder accepts back-to-back codewords, far above the 0.085 bytes a
cycle needed, and the stream memory port takes one word a cycle each way
against 0.021 writes and 0.085 reads.

The deinterleaver holds eight frames of 48 slots of 203 bytes (77,952 bytes)
in the chip's stream memory. They are packed without gaps from address 0, four
bytes to a word in arrival order, in eight frame buffers of 2,436 words (see
"Deinterleaver"). The TMCC bytes of two superframes follow in 32 words, so
the block drives word addresses 0 to 19,519 only, and a memory of 78 KB
(19,968 words at contiguous addresses from 0) is enough. A frame takes 2,474
writes, of which 36 rewrite a word that two slots share, and 9,752 reads of
one byte each. The rates and the word counts come from the model's ``rates``
command.

Transport stream rate
~~~~~~~~~~~~~~~~~~~~~

In TC8PSK with all 48 slots in one stream, a frame carries 48 packets of 188
bytes, 72,192 bits in 1.3838 ms, so the nominal TS rate is 52.17 Mb/s. TS_CLK
is clk_core divided by 8 (10.417 MHz) and carries one byte a cycle, so a
packet occupies 188 TS_CLK cycles, or 1,504 core cycles. At 48 packets a frame
a packet starts every 2,402.4 core cycles on average, so the gap between
packets is 898.4 core cycles on average (112.3 TS_CLK cycles), during which
TS_VALID is low.

The throughput target is 52.0 Mb/s or more, measured on the workload run, so
the margin is 0.33%. The run counts whole packets between TS_SYNC markers over
at least 8 frames (384 packets), because a single packet lost at the edge of a
2-frame window already reads 51.63 Mb/s.

Signal format
-------------

Frame
~~~~~

A frame holds 39,936 symbols at 28.86 Mbaud (1.3838 ms). Eight frames form a
superframe. The frame starts with a 192-symbol header in BPSK, followed by 192
blocks of 203 data symbols, each block followed by 4 BPSK burst symbols.

.. list-table:: Header
   :header-rows: 1

   * - Symbols
     - Field
     - Content
   * - 0 to 31
     - frame sync
     - W1 = 0x1ACFFC1D, uncoded BPSK, most significant bit first
   * - 32 to 171
     - TMCC
     - 64 TMCC bits and 6 zero tail bits, convolutionally coded at rate 1/2,
       BPSK, 140 symbols (G1 output first, then G2, for each step)
   * - 172 to 191
     - superframe identification
     - W2 = 0x72B4D (20 bits) in the first frame of a superframe, its
       complement in frames 1 to 7, uncoded BPSK, most significant bit first

BPSK maps bit 0 to phase 0 (I = +A, Q = 0) and bit 1 to phase 180 degrees.

Burst symbols are BPSK. Their bits come from the PRBS 1 + x^14 + x^15 loaded
with 100101010000000 (first register stage on the left) at the first burst
symbol of each frame and advanced by one bit for each burst symbol. The
generator is the same as the energy-dispersal PRBS below.

The 38,976 data symbols of a frame, counted without bursts, form 48 slot times
of 812 symbols each, numbered 0 to 47.

Modulation and slots
~~~~~~~~~~~~~~~~~~~~

Each slot time has a 3-bit modulation code. A run of slot times with the same
code is divided into groups, each of k slot times, which carry n slots. A slot
is one codeword of 203 bytes (1,624 bits). In a group that starts at slot time
i, slots i to i+n-1 carry data and slots i+n to i+k-1 are dummy slots that are
not transmitted. A slot map is valid only if every run's length is a multiple
of its k.

.. list-table:: Modulation codes
   :header-rows: 1

   * - Code
     - Modulation
     - k slot times
     - n slots
     - Trellis steps per slot
   * - 0
     - BPSK 1/2
     - 4
     - 1
     - 1,624
   * - 1
     - QPSK 1/2
     - 2
     - 1
     - 1,624
   * - 2
     - QPSK 2/3
     - 3
     - 2
     - 1,624
   * - 3
     - QPSK 3/4
     - 4
     - 3
     - 1,624
   * - 4
     - QPSK 5/6
     - 6
     - 5
     - 1,624
   * - 5
     - QPSK 7/8
     - 8
     - 7
     - 1,624
   * - 6
     - TC8PSK 2/3
     - 1
     - 1
     - 812
   * - 7
     - reserved
     -
     -
     -

Inner code
~~~~~~~~~~

The convolutional code has K = 7 with generators G1 = 171 and G2 = 133
(octal). The encoder shift register holds the last six input bits, and state s
has the most recent bit in bit 5. The newest input bit u taps the most
significant bit of each generator (bit 6 of 1111001 and 1011011), and the bit
six steps old (s[0]) taps bit 0, so

* X = u ^ s[5] ^ s[4] ^ s[3] ^ s[0],
* Y = u ^ s[4] ^ s[3] ^ s[1] ^ s[0],

and the next state is {u, s[5:1]}. The encoder runs without interruption
through the TMCC field and the data of each frame and on into the next frame.
Its 6 zero tail bits at the end of each TMCC field bring it to state 0, so the
data of each frame starts from state 0. Header sync, superframe identification
and bursts carry no coded bits.

Puncturing follows the usual patterns for this code. X is the G1 output and Y
the G2 output. The pattern restarts at the first symbol of every group.

.. list-table:: Puncturing
   :header-rows: 1

   * - Rate
     - X
     - Y
     - Transmitted order
   * - 1/2
     - 1
     - 1
     - X1 Y1
   * - 2/3
     - 10
     - 11
     - X1 Y1 Y2
   * - 3/4
     - 101
     - 110
     - X1 Y1 Y2 X3
   * - 5/6
     - 10101
     - 11010
     - X1 Y1 Y2 X3 Y4 X5
   * - 7/8
     - 1000101
     - 1111010
     - X1 Y1 Y2 Y3 Y4 X5 Y6 X7

QPSK takes two transmitted bits a symbol, the first on I and the second on Q,
with bit 0 mapped to +A and bit 1 to -A on each axis. BPSK 1/2 takes one bit a
symbol. TC8PSK 2/3 takes two information bits a symbol: the first (u) is
uncoded, the second enters the encoder, whose outputs X and Y are both sent.
The point index is 4u + 2X + Y, at angle index x 45 degrees, so that X and Y
choose a pair of opposite points and u chooses between them.

TMCC
~~~~

The TMCC of a superframe is one RS(64,48) codeword of 512 bits, carried as
64 bits in each of the eight frames (bytes 8f to 8f+7 in frame f of the
superframe, most significant bit first). The 48 information bytes describe the
next superframe. Byte s describes slot time s: bits 2 to 0 hold the modulation
code and bits 5 to 3 the stream index (0 to 7). Bits 7 and 6 are zero.

Outer code and energy dispersal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RS(204,188) is the usual shortened RS(255,239) code over GF(256) with field
polynomial x^8 + x^4 + x^3 + x^2 + 1 and generator roots alpha^0 to alpha^15.
RS(64,48) is the same code shortened further. A transport packet of 188 bytes
starting with the sync byte 0x47 is encoded to 204 bytes, and the sync byte is
then dropped, so a slot carries 203 bytes. The receiver puts 0x47 back before
decoding.

Energy dispersal XORs the 203 bytes of every slot with the PRBS
1 + x^14 + x^15, loaded with 100101010000000 at the first byte of each slot,
eight bits a byte, first PRBS bit into the most significant bit. TMCC bytes are
not scrambled.

Inter-frame interleaver
~~~~~~~~~~~~~~~~~~~~~~~

Byte b (0 to 202) of the slot s codeword of frame f is sent as byte b of slot s
in frame f + (b mod 8). The receiver therefore outputs the codewords of frame
f while it receives frame f + 7, and holds the last eight frames (8 x 48 x 203
bytes). The interleaver is convolutional, so it needs no alignment to the
superframe: after any restart the output is valid once eight consecutive
frames have been written. A change of the modulation map between superframes
also restarts the deinterleaver, because dummy slots move.

Levels
~~~~~~

At nominal level the ADC codes are 48 x sum of a(k) p(t - kT), where a(k) is
the complex symbol of unit magnitude, T the symbol period and p the
root-raised-cosine pulse (roll-off 0.35) scaled so that p convolved with
itself is the raised-cosine pulse with a peak of 1. The ADC samples at 2/T,
in two's complement. Every symbol bus inside the block carries a nominal
symbol at radius 64.

In TC8PSK the two information bits of a step enter the decoded bit stream in
the order u, then the coded bit. Decoded bits fill bytes most significant bit
first.

Units and pipeline
------------------

The units below are listed in data-flow order, which is also their order from
west to east in the floorplan. The cell counts are planning estimates at
ACS_WIDTH 64.

.. list-table:: Units
   :header-rows: 1

   * - Unit (module)
     - Clock
     - Function
     - Memory
     - Planned cells
   * - ``adc_capture``
     - clk_adc
     - ADC_I and ADC_Q registered at the pins, write side of the sample FIFO
     -
     - 400
   * - ``sample_fifo``
     - clk_adc to clk_core
     - 16-deep, 16-bit asynchronous FIFO, Gray pointers, two-flop
       synchronizers
     - flops
     - 700
   * - ``rrc_filter``
     - clk_core
     - fixed 17-tap root-raised-cosine matched filter, roll-off 0.35,
       symmetric, shift-and-add coefficients, I and Q
     -
     - 6,000
   * - ``timing_recovery``
     - clk_core
     - Gardner detector, cubic Farrow interpolator, loop filter and NCO
     -
     - 2,500
   * - ``frame_sync``
     - clk_core
     - differential correlation on the frame sync word, frame and superframe
       counters, TMCC results, slot map of 48 slots, symbol tags and frame
       fields
     -
     - 3,000
   * - ``carrier_recovery``
     - clk_core
     - frequency and phase loop on the burst symbols, symbol buffer read at
       its write rate as a fixed one-block delay, phase interpolation between
       bursts, derotator, frame fields into the first sync symbol
     - M1
     - 4,000
   * - ``branch_metric``
     - clk_core
     - depuncturing and branch metrics for TC8PSK 2/3, QPSK 1/2 to 7/8 and
       BPSK 1/2, flush steps, 8-entry step FIFO
     -
     - 1,500
   * - ``acs_array``
     - clk_core
     - ACS_WIDTH add-compare-select units for the 64-state K = 7 code,
       modulo path metrics, best state
     -
     - 8,000
   * - ``traceback``
     - clk_core
     - survivor writes, trace and decode pointers, bit reversal, TC8PSK
       uncoded bit, byte assembly
     - M2, M3
     - 2,000
   * - ``deinterleaver``
     - clk_core
     - byte-to-word packing and addresses for the inter-frame deinterleaver
       in stream memory (SM\_ ports), codeword read-out
     - external
     - 1,500
   * - ``descrambler``
     - clk_core
     - energy-dispersal removal
     -
     - 200
   * - ``rs_decoder``
     - clk_core
     - syndromes, Berlekamp-Massey, Chien search and Forney, one byte a
       cycle, codeword buffer, failure detection and marking, TMCC results
     - M4
     - 6,000
   * - ``ts_fifo``
     - clk_core
     - stream select with the slot map of the superframe being output,
       21-packet smoothing FIFO, packet pacing
     - M5, M6
     - 800
   * - ``ts_output``
     - clk_ts
     - TS_DATA, TS_VALID and TS_SYNC on the falling clk_ts edge
     -
     - 100
   * - ``ring_interface``, ``registers``
     - clk_ring, clk_core
     - register ring transport in clk_ring, configuration and status
       registers in clk_core, handshake between them
     -
     - 1,800
   * - ``clock_reset``
     - all
     - clock root multiplexers, clk_ts divider, reset synchronizers
     -
     - 100

SRAMs, clock gates, clock multiplexers and synchronizers sit behind wrappers
(``sram_256x32``, ``sram_1024x8``, ``sram_512x32``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync``), so that the RTL above them
names no library cell.

Three places limit the clock. The ACS path-metric exchange is a one-cycle
loop across all 64 states. Path metrics use modulo arithmetic, so no
normalization path crosses the array. No placement region is set for the
array. On release 1.3's layout the placer put 81% of its cells in one body
of 517 x 313 um under M2 and M3, which its cells fill to 60% (run r20, see
"Macros" under "Floorplan"). The carrier loop takes 2 core cycles from the registered burst phase
error to the derotator's new start phase and slope, within the 8 allowed, and
the vectoring CORDIC that measures the burst runs for 13 cycles before it.
Every SRAM read returns its data after the falling clock edge, and the data is
registered at the next rising edge, so a read path has 6 ns less the macro's
clock-to-data time.

Unit interfaces
---------------

Every unit runs on clk_core unless stated. Resets are active low and
asynchronous, released synchronously by ``reset_sync``. Each unit that gates
its banks takes ``scan_en`` for the clock gates' test enable. Signed values are
two's complement. A valid signal qualifies its data in that cycle only, and
there is no back-pressure unless a ready signal is listed.

Samples and symbols
~~~~~~~~~~~~~~~~~~~

``adc_capture`` to ``sample_fifo`` (clk_adc): ``capture_valid``,
``capture_i[7:0]``, ``capture_q[7:0]``, one sample every clk_adc cycle while
both of its resets are released. ``sample_fifo`` to ``rrc_filter``:
``sample_valid``, ``sample_i[7:0]``, ``sample_q[7:0]``, at most one sample a
cycle, one or two cycles apart while samples flow. ``rrc_filter`` to
``timing_recovery``: ``filtered_valid``, ``filtered_i[9:0]``,
``filtered_q[9:0]`` (signed), with a nominal symbol at radius 128, exactly 4
cycles after each sample.

``timing_recovery`` to ``frame_sync``: ``symbol_valid``, ``symbol_i[7:0]``,
``symbol_q[7:0]`` (signed). A symbol of amplitude A sits at radius 64. Two
symbols can come in consecutive cycles, and at most 2 come in any 3 cycles.

Tagged symbols, from ``frame_sync`` to ``carrier_recovery`` and from
``carrier_recovery`` to ``branch_metric``: ``symbol_valid``, ``symbol_i[7:0]``,
``symbol_q[7:0]``, ``symbol_tag[15:0]``. The table below holds at the output
of ``carrier_recovery``. On the first sync symbol of a frame, ``frame_sync``
sends zeros in bits 11:10 and 8:4, because it knows the frame position only
once the superframe identification has passed, and ``carrier_recovery`` fills
them in from ``frame_fields`` as the symbol leaves its one-block delay.

.. list-table:: Symbol tag
   :header-rows: 1

   * - Bits
     - Field
   * - 15:13
     - kind: 1 frame sync, 2 TMCC, 3 superframe identification, 4 data,
       5 burst (0 and 6, 7 unused)
   * - 12
     - first: first symbol of the frame (on the first sync symbol) or of a
       group (on data)
   * - 11:9
     - data: modulation code. First sync symbol: bit 11 decode (this frame's
       data is decoded), bit 10 map change (the modulation map differs from
       the previous frame's), bit 9 zero
   * - 8:3
     - data: slot time. First sync symbol: bits 8:7 superframe count (modulo
       4), bits 6:4 frame position in the superframe (0 to 7), bit 3 zero
   * - 2:0
     - zero

``frame_sync`` sets decode only when it has a valid slot map for the frame's
superframe. Without it, data symbols still pass with kind 4 and modulation and
slot fields zero.

Frame fields
~~~~~~~~~~~~

``frame_sync`` to ``carrier_recovery``: ``frame_fields[6:0]``, the fields of
the frame whose header is passing ``frame_sync``.

.. list-table:: Frame fields
   :header-rows: 1

   * - Bits
     - Field
     - Tag bits on the first sync symbol
   * - 6
     - decode, equal to ``map_valid``
     - 11
   * - 5
     - map change
     - 10
   * - 4:3
     - superframe count (modulo 4)
     - 8:7
   * - 2:0
     - frame position in the superframe, set to 0 by W2 at symbol 192
     - 6:4

``carrier_recovery`` copies the fields into the first sync symbol (kind 1,
first set) in the cycle that loads it into its output register. By then
``frame_sync`` has passed symbol 207 of the same frame and has not reached the
next frame, so the fields are final. Every other tag bit and every other
symbol pass unchanged.

Trellis steps and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``branch_metric`` to ``acs_array``: the step bus, ``step_valid``,
``step_ready`` (from ``acs_array``), ``step_metrics[19:0]``, ``step_restart``,
``step_octant[2:0]``, ``step_two_bits``, ``step_mark_kind[1:0]`` and
``step_mark_info[7:0]``. A step is taken in a cycle with both ``step_valid``
and ``step_ready`` high. The fields are given in "Branch metrics", including
the flush steps after the TMCC field of a frame without decode.

``acs_array`` to ``traceback``: the decision bus, ``decision_valid``,
``decision_bits[63:0]``, the step's side fields (``decision_octant[2:0]``,
``decision_two_bits``, ``decision_mark_kind[1:0]``,
``decision_mark_info[7:0]``) and ``decision_best_state[5:0]``. A step's
decisions and side fields come in one cycle with ``decision_valid``. The
state with the smallest path metric after that step is on
``decision_best_state`` three cycles later, and ``traceback`` starts the trace
of a decode period from it.

Decoded bytes
~~~~~~~~~~~~~

``traceback`` to ``deinterleaver``: ``byte_valid``, ``byte_data[7:0]``,
``byte_kind[1:0]`` (1 TMCC, 2 data), ``byte_first`` (first byte of the frame's
TMCC bytes, or of a slot), ``byte_slot[5:0]``, ``byte_index[7:0]`` (0 to 202 in
a slot, 0 to 7 in the TMCC), ``byte_frame[7:0]`` (the frame's fields from the
first sync symbol's tag: bit 7 decode, bit 6 map change, bits 5:4 superframe
count, bits 3:1 frame position, bit 0 zero). Bytes come in order, at most one
a cycle. Flush steps give no bytes.

Codewords
~~~~~~~~~

``deinterleaver`` to ``descrambler`` and ``descrambler`` to ``rs_decoder``:
``codeword_valid``, ``codeword_data[7:0]``, ``codeword_first``,
``codeword_last``, ``codeword_kind[1:0]`` (1 TMCC, 2 data),
``codeword_slot[5:0]``, ``codeword_superframe[1:0]`` (superframe count of the
frame that the codeword was sent in, or for TMCC of the superframe that
carried it). A data codeword is 203 bytes and a TMCC codeword 64 bytes, at
most one byte a cycle. The first byte of a codeword leaves the deinterleaver
in the cycle after a cycle with ``rs_ready`` high, and the other bytes follow
without a gap.

Packets and TMCC results
~~~~~~~~~~~~~~~~~~~~~~~~

``rs_decoder`` to ``ts_fifo``: ``packet_valid``, ``packet_data[7:0]``,
``packet_first`` (the sync byte 0x47), ``packet_last``, ``packet_slot[5:0]``,
``packet_superframe[1:0]``. 188 bytes a packet, without gaps. Bit 7 of the
second byte (transport_error_indicator) is set in a packet whose codeword
could not be corrected.

``rs_decoder`` to ``frame_sync`` and ``ts_fifo``: ``tmcc_valid``,
``tmcc_data[7:0]``, ``tmcc_index[5:0]`` (0 to 47), ``tmcc_superframe[1:0]``
(the superframe that carried it, whose map applies to the next one), then
``tmcc_done`` with ``tmcc_ok`` one cycle after byte 47. When ``tmcc_ok`` is
low the bytes must be ignored.

Stream memory
~~~~~~~~~~~~~

``deinterleaver`` drives the SM\_ ports through registers: ``SM_WR_EN``,
``SM_WR_ADDR[14:0]``, ``SM_WR_DATA[31:0]``, ``SM_RD_EN``, ``SM_RD_ADDR[14:0]``.
Read data for an address driven after clock edge n is on ``SM_RD_DATA`` at
edge n + 2 and is registered there.

Transport stream
~~~~~~~~~~~~~~~~

``ts_fifo`` to ``ts_output``: ``ts_byte[7:0]``, ``ts_valid``, ``ts_sync``,
changed only at the clk_core edge where ``ts_phase`` (from ``clock_reset``) is
0, so they are stable for the falling clk_ts edge at phase 4. ``ts_output``
registers them on the falling clk_ts edge onto TS_DATA, TS_VALID and TS_SYNC.

Register ring
~~~~~~~~~~~~~

The ring frame, the block's answers and the timing at the ring pins are
given in the Vitrel-DEM interface specification, section "Register ring".

``ring_interface`` to ``registers`` (clk_ring to clk_core): the ``request``
level with ``request_write``, ``request_address[7:0]`` and
``request_data[7:0]``, held until the ``acknowledge`` level follows it back
with ``response_data[7:0]``. ``registers`` returns ``interrupt`` to the ring
side, which ORs it into bit 5 of the status byte of every whole frame.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - read
     - 0xD5
   * - 0x01
     - CONTROL
     - read, write
     - 2:0 stream select (reset 0). 7 relock, reads 0, a write of 1 forces
       frame sync to search again
   * - 0x02
     - STATUS
     - read
     - 0 frame lock, 1 superframe lock, 2 slot map valid, 3 output valid
       (deinterleaver filled), 4 carrier lock
   * - 0x03
     - INTERRUPT
     - read, write 1 to clear
     - 0 frame lock lost, 1 uncorrectable codeword, 2 TS FIFO overflow,
       3 uncorrectable TMCC. An event and a clear of the same bit in one
       cycle leave the bit set.
   * - 0x04
     - INTERRUPT_ENABLE
     - read, write
     - as INTERRUPT, reset 0
   * - 0x05
     - RS_FAILURES
     - read, clears on read
     - uncorrectable codewords since the last read, saturating at 255. An event
       in the cycle of the read counts toward the next read.
   * - 0x06
     - RS_CORRECTED
     - read, clears on read
     - corrected bytes since the last read, saturating at 255, same rule

Other addresses read 0 and ignore writes.

The levels ``frame_lock``, ``superframe_lock``, ``map_valid``,
``output_valid`` and ``carrier_lock`` and the one-cycle pulses
``lock_lost_event``, ``rs_failure_event``, ``rs_corrected_event``,
``ts_overflow_event`` and ``tmcc_failure_event`` go into ``registers``. It
drives ``stream_select[2:0]``, ``relock_request`` (pulse) and ``interrupt``
(level, INTERRUPT and INTERRUPT_ENABLE have a common bit set).

Macros
~~~~~~

.. list-table:: Macro instances
   :header-rows: 1

   * - Macro
     - Wrapper and instance
   * - M1
     - ``u_carrier_recovery.symbol_buffer`` (``sram_256x32``)
   * - M2, M3
     - ``u_traceback.survivor_even``, ``u_traceback.survivor_odd``
       (``sram_256x32``)
   * - M4
     - ``u_rs_decoder.codeword_buffer`` (``sram_1024x8``)
   * - M5, M6
     - ``u_ts_fifo.packet_buffer_low``, ``u_ts_fifo.packet_buffer_high``
       (``sram_512x32``)

Each wrapper registers its write port (enable, address, data) one cycle ahead
of the macro, so a word written in cycle n can be read from cycle n + 2 on. A
read address given in cycle n returns its data for the clock edge that ends
cycle n + 1, where it must be registered without logic in front. The macro
cell inside each wrapper is named ``macro``.

Units
-----

Each unit's own section follows, in data-flow order.

.. include:: units/adc_capture.rst

.. include:: units/sample_fifo.rst

.. include:: units/rrc_filter.rst

.. include:: units/timing_recovery.rst

.. include:: units/frame_sync.rst

.. include:: units/carrier_recovery.rst

.. include:: units/branch_metric.rst

.. include:: units/acs_array.rst

.. include:: units/traceback.rst

.. include:: units/deinterleaver.rst

.. include:: units/descrambler.rst

.. include:: units/rs_decoder.rst

.. include:: units/ts_fifo.rst

.. include:: units/ts_output.rst

.. include:: units/ring_interface.rst

.. include:: units/registers.rst

Viterbi sizing
--------------

Symbol spacing and the step FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbols leave timing recovery unevenly, and a QPSK 7/8 symbol completes one or
two trellis steps (1, 2, 2 and 2 steps for the four symbols of a puncturing
period). The step FIFO in ``branch_metric`` takes up the bunching, and its
size follows from the worst-case symbol spacing, which is set by three
effects:

* The sample FIFO's read side pops one sample in every cycle in which the
  synchronized write pointer is ahead. Samples arrive at 0.693 a cycle, so
  two samples are one or two cycles apart, and a write pointer update that
  resolves late in its synchronizer lets two samples through in consecutive
  cycles.
* Timing recovery sends each symbol a fixed number of cycles after the sample
  6 samples after its strobe. When the fraction wraps, two strobes fall on
  consecutive samples, and if those samples came in consecutive cycles, the
  two symbols do too. The NCO step stays within 1/8 of nominal, so three
  strobes never fall on consecutive samples, and at most 2 symbols come in any
  3 cycles.
* Carrier recovery reads its buffer at its write rate, so it keeps the spacing
  of the symbols it receives.

Symbols can therefore come one core cycle apart. Composed with the sample
arrival curve of the model runs below (at most 1, 2, 3, 3, 4 and 5 samples in
any 1 to 6 cycles), at
most 1, 2, 2, 2, 3 and 3 symbols and 2, 4, 4, 4, 6 and 6 steps arrive in any
1 to 6 cycles. A FIFO served one step a cycle (ACS_WIDTH 64) then holds at
most 3 entries, reached when two symbols of two steps each come in
consecutive cycles. The bound stays at 3 even for symbols as close as the NCO
step limit allows (16/9 samples apart). The FIFO has 8 entries, which leaves
5 entries of margin, and its assertion fires on a write beyond 8. At
ACS_WIDTH 32 the array serves 0.5 steps a cycle against 0.606 inside a QPSK
7/8 block, so no FIFO size is enough, which is one more reason for ACS_WIDTH
64.

The spacing was measured on the reference model over 24 trials of 200,000
samples, each with a random clock phase, ADC and symbol clock offsets up to
200 ppm, a symbol period that varies at random by up to 0.02 samples from
one symbol to the next, and a write pointer update that resolves a cycle late
at random when it falls within 0.5 ns of a clk_core edge. No window of 1 to 8
cycles held more than 1, 2, 2, 2, 3, 3, 3 and 4 symbols, the same figures as
the front-end testbench (see "Timing recovery"), and the step FIFO held at
most 3 entries. The model's random period makes one-cycle spacings more
frequent than the RTL's loop does (0.06% in the front-end testbench), so it
is the harder case for the FIFO.

.. list-table:: Symbol spacing on the model, 2.35 million intervals
   :header-rows: 1

   * - Spacing (core cycles)
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Share
     - 0.27%
     - 11.4%
     - 87.9%
     - 0.33%
     - 0.16%

The ``branch_metric`` unit testbench, with 5% of its spacings cut to one
cycle, reached a peak of 4 entries (see "Branch metrics"). Its stimulus puts
one-cycle spacings in a row, which the rule of 2 symbols in any 3 cycles
excludes in the block.

Traceback depth
~~~~~~~~~~~~~~~

A trace depth of L = 88 is short of the usual truncation depth for QPSK 5/6
and 7/8 (about 90 and 120 steps). The loss was measured on the reference
model with the trace and decode pointers as in "Traceback": each block
of D = 56 steps is decoded from a trace of 88 steps, so a decoded bit lies 88
to 143 steps behind the newest step. The reference is the same decoder with a
trace of 512 steps, on the same noise. The symbols are QPSK at radius 64 with
white Gaussian noise, rounded and clipped to the 8-bit symbol bus. Branch
metrics are computed from these values without further quantization, so the
figures leave out the quantization that ``branch_metric`` adds.

Each point is 256 independent streams of 32,000 steps, of which 31,120 steps
a stream are counted (about 7.97 million bits a point), away from the start
and from the end of the stream. The 95% intervals come from the spread of the
error rate over the 256 streams, so they include the burstiness of Viterbi
errors. The loss is the difference in Es/N0 at a decoded bit error rate of
2e-4, which RS(204,188) turns into quasi-error-free output.

The trace can start from the state with the best path metric or from a fixed
state (state 0), and both were measured.

.. list-table:: Es/N0 for a decoded bit error rate of 2e-4
   :header-rows: 1

   * - Rate
     - Trace of 512
     - Trace of 88, best state
     - Loss
     - Trace of 88, state 0
     - Loss
   * - QPSK 5/6
     - 6.94 dB
     - 6.95 dB
     - 0.013 dB
     - 7.35 dB
     - 0.41 dB
   * - QPSK 7/8
     - 7.57 dB
     - 7.61 dB
     - 0.033 dB
     - 8.58 dB
     - 1.00 dB

Nearest to 2e-4, the paired comparison on the same noise gives these ratios of
the error rate at depth 88 to the one at 512:

.. list-table:: Error rate ratio at depth 88, best state
   :header-rows: 1

   * - Rate
     - Es/N0
     - Bit error rate, trace of 512
     - Ratio (95% interval)
     - Loss (95% interval)
   * - QPSK 5/6
     - 7.00 dB
     - 1.61e-4
     - 1.05 (1.00 to 1.10)
     - 0.014 dB (0.001 to 0.027)
   * - QPSK 7/8
     - 7.50 dB
     - 2.66e-4
     - 1.13 (1.05 to 1.21)
     - 0.031 dB (0.012 to 0.049)

With the trace started from the best state, depth 88 costs less than 0.05 dB
at both rates, and no error floor shows down to 1e-6. Started from a fixed
state, the loss is 0.4 dB at 5/6 and 1.0 dB at 7/8, and the error rate at 7/8
still falls only slowly at 9 dB (8.2e-5). Each trace must therefore start from
the state with the best path metric at its newest step. A fixed start state
would need a longer trace than the survivor memory holds.

Traceback timing
~~~~~~~~~~~~~~~~

A decode block of 56 steps is written in 92.4 cycles on average inside a QPSK
7/8 data block (56 / 0.606), and in 94.6 cycles over a frame. The traceback
reads 88 steps for each block, one a cycle, so it sustains 56 steps every 88
cycles (0.636 a cycle). Single blocks complete sooner than the average,
because steps come in whole symbols and bunch after a short symbol spacing.
In the model trials above, consecutive blocks left the step FIFO as little as
89 cycles apart, and the arrival curves allow 83. A trace of 88 reads can
therefore still be running when the next block is complete. The traceback
keeps that block waiting and starts its trace in the cycle after the running
trace issues its last read (see "Traceback"), and it never drops or
overwrites the waiting block. Because the average block time exceeds the
trace time, the lag stays bounded. With the arrival curves above, a trace
that takes 88 to 91 cycles from start to end lags the block completion by at
most 5 to 8 cycles, to which the best state adds its 3 cycles. A block waits
far less than the 83 cycles before the next one can complete, so the
assertion on a second waiting period does not fire.

Memories
--------

All six macros are sky130 OpenRAM macros with one read-write port (port 0)
and one read port (port 1). In this design port 0 only writes and port 1 only
reads. Their Liberty is typical only, so every timing figure through a macro
is an estimate and carries the corner derate of "SRAM corner derate" under
"Floorplan". The LEF puts port 0 (din0, wmask0,
clk0 and part of addr0) on the south and west edges and port 1 (dout1, clk1,
csb1) mostly on the north and east edges, with some address bits of each port
on another edge, so every macro needs logic and routing room on all four
sides. Pin sides are taken from the LEF of each macro, never assumed.

.. list-table:: Macros
   :header-rows: 1

   * - Name
     - Macro
     - Size (um)
     - Use
     - Capacity against need
   * - M1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - carrier symbol buffer
     - 512 symbols of 8-bit I and Q, two a word, against a one-block delay
       of 207 symbols (tags are made again after the delay)
   * - M2, M3
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - survivor memory, even and odd steps
     - 256 steps of 64 decisions (two words a step, 128 steps a macro),
       against L + 3D = 88 + 3 x 56 = 256
   * - M4
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 455.3 x 446.46
     - RS codeword buffer
     - 1,024 bytes, five codewords of 204 bytes (1,020)
   * - M5, M6
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - TS smoothing FIFO
     - 1,024 words of 32 bits, 21 packets of 47 words (987)

The macros cover 1.344 mm2. Each wrapper registers its write port one cycle
ahead of the macro, as "Macros" under "Unit interfaces" states. The survivor
memory's rows, its trace and decode pointers and the reason for L + 3D are
given in "Traceback".

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Setup uncertainty
     - Relation
   * - clk_core
     - port clk_core, southwest corner, from the chip PLL
     - 12.0 ns
     - 0.36 ns
     -
   * - clk_adc
     - port clk_adc, west edge, from the ADC with its data
     - 17.325 ns
     - 0.52 ns
     - asynchronous to clk_core
   * - clk_ts
     - divider output in ``clock_reset``, clk_core / 8
     - 96.0 ns
     - 2.88 ns
     - synchronous to clk_core
   * - clk_ts_out
     - generated on port TS_CLK from clk_ts
     - 96.0 ns
     - 2.88 ns
     - forwarded
   * - clk_ring
     - port clk_ring, south edge
     - 50.0 ns
     - 1.5 ns
     - asynchronous
   * - clk_scan
     - port clk_scan, south edge
     - 40.0 ns
     - 1.2 ns
     - shift mode only

Setup uncertainty is 3% of each period, and hold uncertainty is 0.05 ns on
every clock. The divider in ``clock_reset`` counts a 3-bit phase (ts_phase) on
clk_core and drives clk_ts high in phases 0 to 3 and low in phases 4 to 7, so
clk_ts rises at the clk_core edge where the phase returns to 0 and falls where
it reaches 4. The clk_ts root multiplexer is the gate after the divider flop
where clk_ts is defined, and TS_CLK is taken from the same net.

Modes
~~~~~

There are two modes. In ``func`` test_mode and scan_en are 0. In ``shift``
both are 1, clk_scan drives all four trees through the ``clock_mux`` at each
tree root, and no other clock is defined. The raw reset pins bypass their
synchronizers while test_mode is 1, so that the tester controls every flop's
reset directly.

Crossings and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each crossing between clk_core, clk_adc and clk_ring is bounded with
set_max_delay -ignore_clock_latency and a hold false path, and never with
clock groups. The transfer from clk_core to clk_ts is synchronous and fully
timed. The sample FIFO crosses clk_adc to clk_core with Gray pointers and
two-flop synchronizers, and the ring handshake crosses clk_ring and clk_core
with request and acknowledge levels through two-flop synchronizers.

Every flop is a scan flop. Register banks sit behind a ``clock_gate``
(sky130_fd_sc_hd__sdlclkp, test enable scan_en) whose enable is the bank's own
load condition: valid, pipeline occupancy or a change of state.
Synchronizers, reset synchronizers, FIFO pointers, handshake flops, the clk_ts
divider, NCOs and free-running counters are never gated by a data valid,
because each of them must advance while no data flows (an empty FIFO must
still see its write pointer, and TS_VALID must fall in the gap between
packets). The receive registers of a crossing are enabled by the synchronized
flag, which is listed as the crossing's gating signal.

Resets
~~~~~~

Each domain has its own active-low reset pin (rst_core_n, rst_adc_n,
rst_ring_n), asserted asynchronously and released through a ``reset_sync`` in
its domain two clock edges after the pin rises. The clk_ts domain takes the
core reset. Each reset is also synchronized into every domain that exchanges
data with it (adc and core, ring and core), so that both halves of the sample
FIFO and of the ring handshake return to idle while either side is in reset.
A port whose logic is in reset accepts no transfer.

The table gives what a reset of one domain alone does while the other two
domains keep running. The values at the ports are listed in the Vitrel-DEM
interface specification.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Logic held in reset
     - While asserted
     - After release
   * - rst_adc_n
     - ``adc_capture`` and the write side of ``sample_fifo``, and through the
       synchronized peer reset the FIFO's read side
     - Samples on ADC_I and ADC_Q are dropped. Both FIFO pointers are clear
       and the read side delivers nothing. The sample popped in the cycle in
       which the reset is asserted may or may not enter the matched filter,
       and it can enter corrupted (see "Sample FIFO"). The core units,
       registers, ring and TS output keep running.
     - The read side keeps its valid low until both sides are out of reset.
       Samples then pass in order without loss, and no sample captured during
       the reset reaches the matched filter. The gap breaks the symbol count,
       so frame sync loses lock after 4 missed sync words, which clears
       decode and restarts the deinterleaver. Until then the data path
       decodes misaligned symbols, and codewords that take bytes from those
       frames are damaged. The RS decoder marks those it can't correct with
       transport_error_indicator. The TS output goes on from the smoothing
       FIFO until it is empty, and the receiver reacquires from the start
       (timing, frame, superframe, TMCC, eight frames of fill).
   * - rst_core_n
     - every clk_core unit, ``ts_output`` and the clk_ts divider, the
       registers, and through the synchronized peer resets the FIFO's write
       side and the ring handshake
     - Samples are dropped. Every register holds its reset value. SM\_ and
       TS\_ outputs hold their idle values and TS_CLK stays low (in func
       mode). The ring keeps forwarding bytes, answers every frame addressed
       to the block as not accepted, and aborts a transfer in flight.
     - TS_CLK rises at the first clk_core edge after the synchronized reset
       ends, so its first high phase is three clk_core cycles (36 ns) long.
       The core takes a new ring request only after it has seen the ring
       side's request idle, so a request raised before the reset is never
       performed after it. The deinterleaver restarts, and its output stays
       invalid until eight frames with decode are written.
       The host must write CONTROL and INTERRUPT_ENABLE again.
   * - rst_ring_n
     - ``ring_interface``, and through the synchronized peer reset the
       core side's acknowledge
     - RING_OUT carries nothing (strobe low), so frames passing the block are
       lost. Register contents, interrupt flags and counters in clk_core are
       kept. The data path, the SM\_ ports and the TS port are not affected.
     - Bytes are forwarded again, eight cycles after they arrive. Bytes that
       arrived in the last six cycles of the reset still leave after it. A
       frame for node 5 whose header arrives in the last two clk_ring cycles
       of the reset or in the first cycle after it is served, and one whose
       header arrived earlier is answered 11 or lost. The rest of a frame
       whose header was not forwarded leaves unchanged. A pending interrupt
       appears in the status byte of the next whole frame.

A frame addressed to the block whose header arrives in the last two clk_ring
cycles of rst_core_n or in the first cycle after it rises is also served. No
register write is performed twice or at a wrong address across any reset.

After a core reset or a loss of frame lock the deinterleaver restarts, and it
queues no data codeword until it has written eight frames since (see
"Deinterleaver"). Because the interleaver is convolutional, those eight frames
make every byte of every output codeword fresh, whatever the frame's position
in the superframe, so stale stream memory never reaches the RS decoder as
data.

Scan
----

The design has full scan with eight chains, shifted at 25 MHz by clk_scan.
Each chain holds the flops of one clock tree only, so no lockup latch is
needed. Five chains are on the core tree and one each on the adc, ring and ts
trees. The scan-inserted netlist is delivered with its chain definition,
which gives the order and length of every chain.

Falling-edge flops go at the start of their chain, ahead of the rising-edge
flops. In a chain without lockup latches a falling-edge flop that follows a
rising-edge flop takes that flop's new value half a shift cycle later, in the
same cycle, so both hold the same bit and the chain loses one. With the
falling-edge flops first, every flop moves its bit one place a shift cycle,
and the chain length equals its flop count. The falling-edge flops are the TS
output registers on the ts chain.

In shift mode every port is held to a quarter of the clk_scan period (10 ns),
and sign-off holds the registers on port paths to 1.2 ns of the clk_scan
mean arrival. The four trees as built differ by up to 2 ns in shift
insertion, so the root multiplexers get delay on their clk_scan input only,
which brings the trees to one mean and leaves functional insertion unchanged.
The ts tree is held a little later for TS_CLK's output hold (see Clock
trees).

.. include:: units/scan.rst

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.5:1, long side east-west, sized at 44%
starting utilization. Utilization here is the area of the synthesized
standard cells (scan flops mapped, before taps, buffering, clock tree and
repair) plus the six macros, over the core area.

.. list-table:: Core size
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells (estimate before synthesis)
     - 0.43 mm2
   * - Macros
     - 1.344 mm2
   * - Core at 44%
     - 4.033 mm2, 2,459.6 x 1,639.7 um at 1.5:1
   * - Rows of 2.72 um
     - 603, 1,640.16 um
   * - Sites of 0.46 um
     - 5,348, 2,460.08 um
   * - Snapped core
     - 2,460.08 x 1,640.16 um, 4.035 mm2, 43.98%

The core is recomputed from the synthesis of the frozen RTL, snapped to whole
rows and sites, and fixed at RTL freeze. The outline below was sized in run
r04 and is the one that every later run uses. The locked limits hold the die
area between 4,100,000 and 4,148,000 um2.

.. list-table:: Outline at RTL freeze (RTL commit 332a4ab)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan replacement
     - 445,156.9 um2
   * - Core
     - 2,468.36 x 1,645.60 um, 4,061,933 um2 (605 rows, 5,366 sites), 44.06%
   * - Core origin in the die
     - (9.66, 10.88) um
   * - Die
     - 2,487.68 x 1,667.36 um, 4,147,858 um2

Macros
~~~~~~

The macros form an L along the north and east core edges. M1, M2 and M3 stand
in a row along the north edge, all flipped (MX). M5, M6 and M4 stand in a
column along the east edge, from south to north, with M5 and M4 upright (R0)
and M6 flipped (MX). The rest of the core is open to the logic. Of the three
arrangements that were placed and taken through the clock tree stage, this one
gave the lowest clk_core insertion (run r08).

Places are given from the core origin and sit on the site and row grid. The
flow reads them from the ``L`` entry of ``floorplans`` in
``flow/config.tcl``, places each macro by its instance name, and stops if a
macro of the netlist has no place or a named instance is not one of the
SRAMs.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Lower left (um)
     - Extent x (um)
     - Extent y (um)
   * - M1 carrier buffer
     - ``u_carrier_recovery.symbol_buffer.macro``
     - MX
     - (45.54, 1,185.92)
     - 45.54 to 525.32
     - 1,185.92 to 1,583.42
   * - M2 survivors, even
     - ``u_traceback.survivor_even.macro``
     - MX
     - (585.58, 1,185.92)
     - 585.58 to 1,065.36
     - 1,185.92 to 1,583.42
   * - M3 survivors, odd
     - ``u_traceback.survivor_odd.macro``
     - MX
     - (1,125.62, 1,185.92)
     - 1,125.62 to 1,605.40
     - 1,185.92 to 1,583.42
   * - M5 TS FIFO, low
     - ``u_ts_fifo.packet_buffer_low.macro``
     - R0
     - (1,725.00, 59.84)
     - 1,725.00 to 2,408.10
     - 59.84 to 476.38
   * - M6 TS FIFO, high
     - ``u_ts_fifo.packet_buffer_high.macro``
     - MX
     - (1,725.00, 576.64)
     - 1,725.00 to 2,408.10
     - 576.64 to 993.18
   * - M4 RS buffer
     - ``u_rs_decoder.codeword_buffer.macro``
     - R0
     - (1,952.70, 1,093.44)
     - 1,952.70 to 2,408.00
     - 1,093.44 to 1,539.90

The channels are 60.26 um between the north-row macros (M1 to M2, M2 to M3)
and 100.26 um between the macros of the east column (M5 to M6, M6 to M4). M3
ends 119.60 um west of M5 and M6 and 347.30 um west of M4, and the SM\_ pins
on the north edge span that gap. The strips between the macros and the core
edges are 45.54 um on the west of M1, 62.18 um on the north of the row,
59.84 um on the south of M5, 60.26 um on the east of M5 and M6, 60.36 um on
the east of M4 and 105.70 um on the north of M4.

Every macro has a halo of 10 um that holds no row and no cell. The placement
stage puts a soft blockage in every channel of 120 um or less between two
macros that face each other, so that global placement keeps cells out of the
channels, which routing needs at their mouths. In this floorplan that covers
the four channels of 60.26 and 100.26 um. M3 and the east column do not face
each other, so the gap between them is open to cells.

In R0 the LEF puts port 0 on the south and west edges of a macro and port 1
mostly on the north and east edges. MX mirrors the macro north to south, so
in the north row the two ports trade the north and south edges. Port 0 only
writes and port 1 only reads.

.. list-table:: Macro port sides as placed
   :header-rows: 1

   * - Macro
     - Write data (din0, wmask0)
     - Write control (csb0, web0, most of addr0), clk0
     - Read data (dout1)
     - Read control (csb1, addr1), clk1
   * - M1, M2, M3 (MX)
     - north, towards the north strip
     - west, clk0 on the north edge at the west corner
     - south, towards the logic
     - east, clk1 on the south edge at the east corner
   * - M5 (R0)
     - south, towards the south strip
     - west, towards the logic
     - north, into the M5 to M6 channel
     - east, clk1 on the north edge at the east corner
   * - M6 (MX)
     - north, into the M6 to M4 channel
     - west, towards the logic
     - south, into the M5 to M6 channel
     - east, clk1 on the south edge at the east corner
   * - M4 (R0)
     - south, into the M6 to M4 channel
     - west, towards the logic
     - north, towards the north strip
     - east, clk1 on the east edge

Some address bits sit on another edge. In the north row addr0[0] is on the
north edge, and addr1 has three bits on the east edge, four on the north edge
and one on the south edge. M5 and M6 have two addr0 bits on the write data
edge and two addr1 bits on each of the read data edge and the opposite edge.
M4 has three addr0 bits on the south edge and three addr1 bits on the north
edge. Each wrapper registers its write port one cycle ahead of the macro, and
those registers are clocked from the macro's own leaf (see "Clock trees").

The placer puts the logic in a band under the north row, from the ADC pins on
the west edge to the east column, and in the gap between M3 and M4 under the
SM\_ pins. The south-west of the core stays almost empty, because the cells
follow the macro pins and the port pins (run r08).

The ACS array is placed without a region. On release 1.3's layout its
11,661 cells (its registers and clock gates, its output registers and the
logic joined to them by their connections) span x 685 to 1,494 um and
y 767 to 1,613 um from the core origin, but the 5th to 95th percentiles of
their places run only from x 909 to 1,426 um and from y 804 to 1,117 um, and
that box holds 9,414 of them. Ten decision registers and five clones of the
decision clock gates leave that body for the north strip above M3, beside
the survivor macros' write data pins (run r20).

The worst setup path at ss in func mode (+0.226 ns at sign-off, run r18)
starts at the step FIFO's read pointer in branch_metric, at (703, 1,076) um,
206 um west of the array's body, and ends at the enable of an ACS metric
clock gate at (1,216, 796) um. The gate enable reaches the array's metric
clock gates through two serial chains of 11 and 5 buffers, east along the
north side of the body and back south, 1,283 um from cell to cell. The
path's 17 buffers take 6.55 of the 9.19 ns from the read pointer to the
clock gate (run r20, ``runs/unit_extent.png``).

For the next layout revision, the step FIFO's read side (read pointer, read
multiplexer and gate enable logic) should be placed at the west edge of the
array's body, with the enable fanned out from there, and the worst path
measured again against +0.226 ns. A region around the body is not proposed,
because the body is already compact and such a region would pull the
decision registers away from the survivor write pins. No placement trial of
either was run.

Pins
~~~~

There are 166 pins. clk_core and rst_core_n sit at the southwest corner, the
ADC port in the middle of the west edge, the SM\_ port on the north edge east
of centre, the TS port in the middle of the east edge, the ring port on the
west half of the south edge and the scan port at its west end. Pins on the
north and south edges use met2, pins on the east and west edges met3. Signals
route on met1 to met4, and the power grid uses met4 and met5. The floorplan
script places the pins by edge from ``pin_groups`` in ``flow/config.tcl``.

Every pin has a buffer beside it. The resets, test_mode and the scan inputs
get a buf_8, because their nets cross the block, and every other data pin a
buf_4 (the SM\_, ring and TS outputs included, which would otherwise come
straight from their registers). The clock pins drive their root multiplexers
and scan_en its own tree.

Clock trees
-----------

clk_core enters at the southwest corner, but most of its sinks lie in the
band under the north row and at the macros in the north and east. The tree
therefore carries the clock on one wire to a tap at the centre of the core
sinks' bounding box, and builds the tree from there, so that western and
eastern sinks see the same number of stages. ``flow/cts.tcl`` builds it
from placed cells, stage by stage.

.. list-table:: clk_core tree
   :header-rows: 1

   * - Stage
     - Cell
     - Drives
     - Place
   * - Root multiplexer
     - mux2_8
     - the trunk inverter
     - 20 um east of the clk_core pin
   * - Trunk
     - clkinv_16
     - one wire to the four tap inverters
     - beside the root multiplexer
   * - Tap
     - clkinv_16, one for each quadrant of the sinks' box
     - the two half-quadrant inverters of its quadrant
     - side by side at the centre of the core sinks' bounding box
   * - Half quadrant
     - clkinv_16
     - the region inverters of one half of the quadrant's sinks
     - at its loads' centroid
   * - Region
     - clkinv_16
     - up to 12 groups and SRAM leaves within 1,100 um
     - at its loads' centroid
   * - Group
     - clkbuf_16
     - up to 8 gate clones, ungated leaves and clk1 buffers within 400 um
     - at its loads' centroid
   * - Gate clone
     - sdlclkp_4
     - up to 8 gated registers within 100 um
     - at its registers' centroid
   * - Ungated leaf
     - clkbuf_4 (up to 8 registers) or clkbuf_8
     - up to 12 ungated registers within 120 um
     - at its registers' centroid

A span here is the width plus the height of the loads' bounding box. The
root multiplexer is the ``clock_mux`` wrapper's cell, upsized from mux2_2,
which took 0.54 ns at ss to drive the trunk. The trunk has no repeater,
because a repeater costs more in its own delay than it saves on the wire.
Each half quadrant takes half of its quadrant's gates and leaves, split
along the longer side. Every register path passes four inverters (trunk, tap,
half quadrant and region), a group buffer and a gate clone or leaf, so the
registers sit at one depth and see the rising edge of the pin. Every clock
gate of the RTL becomes sdlclkp_4, and a clone with the same clock, enable
and test enable is added for each further group of its registers, so that a
gate never drives registers far apart.

Each SRAM gets its own leaf, a clkbuf_16 at its loads' centroid, which joins
the tree at the region stage beside the groups. It drives the macro's write
gate and the gate's clones, a clkbuf_2 for the register that drives csb0, and
a clkbuf_8 beside clk0. clk1 lies on the far side of the macro from clk0, so
it has a clkbuf_8 of its own beside the pin, which joins a group at the leaf
stage. No buffer drives both edges of a macro.

The target of the balance is the mean arrival of the gated registers at ss.
Delay cells (clkdlybuf4s25_1 for a gap of more than 0.5 ns, clkbuf_2 below)
are put in front of an early buffer until its pins are less than 0.12 ns
ahead of the target. An SRAM leaf is delayed until its write registers reach
the target, and its clk0 buffer until clk0 is 0.05 ns ahead of the write
registers' own mean, so that the macro's input hold keeps a margin at ff.
The clk1 and csb0 buffers are delayed to the target. Up to three passes then
put a clkbuf_2 in front of every gate clone or ungated leaf whose earliest
register leads the latest core clock pin by more than 0.45 ns, but never past
the gated mean. The latest pins are the SRAM write registers behind their
SRAM leaf. The 0.45 ns window leaves room under the 0.7 ns skew limit for the
spread that extraction adds (0.29 ns in run r09). Hold repair follows the
balance.

.. list-table:: Slowest branch, L floorplan, ss_100C_1v60, wire estimate after the clock tree stage, no derates (run r08)
   :header-rows: 1

   * - Stage
     - Load
     - Delay
   * - Root multiplexer (mux2_8)
     - 0.043 pF
     - 0.352 ns
   * - Trunk inverter, 2 mm wire
     - 0.443 pF (four tap inputs)
     - 0.378 ns
   * - Tap inverter of the quadrant
     - 0.241 pF
     - 0.515 ns
   * - Half quadrant
     - 0.404 pF (up to 8 regions)
     - 0.482 ns
   * - Region
     - 0.126 pF
     - 0.306 ns
   * - Group
     - 0.046 pF
     - 0.310 ns
   * - Gate clone
     - 0.006 pF
     - 0.306 ns
   * - Clock pin of the register
     -
     - 2.689 ns

These are estimates on placement wires. Insertion (3.5 ns or less for
clk_core) and skew (0.7 ns or less for clk_core, 0.5 ns or less for the
other clocks) are measured from the clock port to every register and macro
clock pin, at every corner with extracted parasitics, without derates, by
``make check-routed``. The measured figures are given in the table of
targets in the Vitrel-DEM README.

The scan enable is buffered once the gate clones exist, so that every clone
hangs on the scan enable tree and none on a leaf of it. The tree has buf_4
stages for up to 24 pins within 200 um, buf_8 for 16 within 800 um, buf_16
for 8 within 2,500 um and a buf_16 at the scan_en pin. scan_en is constant in
both modes, so the tree only has to keep the slew within its limits. Repair
leaves nets under case analysis alone, so the cases on scan_en, test_mode and
the scan inputs are lifted while repair runs at the tree, global-route and ECO
stages, which lets it buffer the tree's long upper nets and the test_mode net
to the root multiplexers.

The divider flop (``ts_divided``), the ts root multiplexer and the clk_ts
reset synchronizer are placed at the centroid of the TS registers on the east
side, and the divider flop is clocked by the core leaf that serves that area.
The divider flop drives only the ts root multiplexer, and its other loads (its
scan successor among them) are taken through a buf_2. clk_ts is defined at
the multiplexer's output, which drives a clkbuf_8 for TS_CLK beside the TS
registers and the TS register leaves (up to 12 registers within 120 um). The
clk_ts tree therefore differs from the neighbouring core leaves only by the
divider's clock-to-output and the multiplexer, and the few clk_core to clk_ts
paths take their hold buffers there.

The clk_adc and clk_ring trees are built by the OpenROAD tree builder with
clkbuf_4, clkbuf_8 and clkbuf_16 and a clkbuf_16 at the root, with registers
clustered up to 30 within 150 um and clock gates up to 10 within 400 um.
Each is then balanced to the mean of its own gated registers like the core
tree. The ADC's 1.2 ns minimum data delay counts from clk_adc at the pin, so
the adc tree's insertion adds to the hold that hold repair closes at the ADC
registers.

In shift mode clk_scan reaches the core root multiplexer straight from its
pin. ``flow/cts_shift.tcl`` first takes off the buffers that functional
repair laid on the clk_scan net, which is a plain signal in func mode. It then
carries clk_scan to the clk_scan input of the adc, ring and ts root
multiplexers through clkbuf_16 repeaters of equal length, at most 1,000 um,
running north from the pin and then along the multiplexer's row. Delay cells
(clkdlybuf4s25_1 or clkbuf_2) at the clk_scan inputs then bring every tree up
to the latest tree's mean at ss, the core tree included. Functional insertion
is unchanged, because only the clk_scan inputs are delayed.

The tree stage holds the ts tree 0.12 ns after the others at ss and at ff.
TS_CLK leaves through the ts tree, and in shift mode its output hold counts
from the clk_scan mean with the 5% derates. Delay cells gain only about 0.35
to 0.4 times as much at ff as at ss, so the lag at ff sets the delay, and the
ts tree ends some 0.65 ns after the core tree at ss once routed, which misses
the 0.3 ns that design review R10 asks of the four means. The shift-mode ECO
below corrects this on the routed layout.

ECO stages
----------

Two ECO stages change the routed layout before fill, each from extracted
wires, and reroute only the nets that they change (the func-mode stage also
the nets of the cells beside its new and resized cells).

``flow/eco.tcl`` works in func mode with the three corners loaded. It splits
tie cells shared by distant pins, and then delays the early clk_core leaves
while every clock net still has its extracted wires: a leaf whose earliest
register leads the latest core clock pin by more than 0.65 ns at ss
(extracted, without derates) gets a clkbuf_2 in front of its driver, so that
the spread that extraction adds to the tree stage's 0.45 ns window stays
inside the 0.7 ns limit. The SRAM write registers, which are the latest pins,
and the SRAM clock pins are not moved. This pass comes before any edit that
creates a clock net, since a new net has no extracted wire in the session
and the registers behind it would read early (run r12). The stage then
repairs slew and load without creating nets whose wires it cannot see: a
clock leaf net with pins over 90% of the 0.75 ns slew limit is split between
its driver and a copy of it beside it on the same input net; the drivers of
the other nets over 90% of the limit are upsized within their cell family,
which keeps every net and its extracted wires; a net still over the limit at
its driver's largest size gets a buf_8 half way between the driver and the
pins over the limit; and an SRAM output over its load limit gets a buf_4
beside its pin.
The stage ends with hold repair at every corner (clk_ts left to sign-off's
sessions of one corner).

``flow/eco_shift.tcl`` works in shift mode, one corner a session, since a
session with ss and ff loaded read TS_CLK's shift hold up to 0.5 ns better
than sessions of one corner. At ss it removes the delay cells on the ts
multiplexer's clk_scan input, nearest the multiplexer first, until the ts
tree's mean is less than 0.2 ns (derated) after the core tree's, and records
TS_CLK's shift hold at ss for each count of up to ten clkbuf_2 in front of the
TS_CLK port buffer. At ff it makes the same removals, measures the same
counts and keeps the least count that leaves 0.08 ns of TS_CLK hold at both
corners with no shift hold path missed. The TS_CLK delay is also in func mode,
where it moves TS_CLK later against the TS data by about 0.14 ns a delay cell
at ss (two cells in run r13), inside the 28 ns and 38 ns margins of the
transport stream interface.

Functional ECO of release 1.2
-----------------------------

Release 1.2 changes the ring interface (the short-burst rule of the interface
specification) without placing and routing the block again. The RTL and
bench of release 1.1, and every flow script up to its final database, stay as
they are, so that make still builds release 1.1's layout. The RTL and bench
changes are patches in ``eco/``, which ``make eco-source`` applies to a copy
of ``rtl/``, ``tb/`` and ``design.json`` in ``build/eco/src/``.

``make eco-synth`` synthesises the patched copy with the release's script.
Synthesis remaps cones far from the change, so ``eco/cone_diff.py`` compares
the two netlists by function: it simulates the old and the new cone of every
register, clock gate, macro input and output port on the same random values
of the cone's inputs, keeps those that differ, and fails on one outside the
ring interface. Registers that the patch renames are paired by their cell
and input cones first. It writes a patch of Tcl commands that copy the
changed cones gate by gate.

``eco/func_eco.tcl`` applies that patch to release 1.1's final database. It
removes the fill, adds the copied gates and any added register (as its scan
twin, on the clock and reset nets of a register of the same clock, and in its
tree's scan chain ahead of the chain's last flop), moves each changed pin and
the same pin of its clones to the new cone, and removes the cells that then
drive nothing. The new cells are placed at the centroid of their pins. Synthesis sized the
copied gates for pin loads alone, so their nets are repaired for slew and
load on the placement's wire estimate, with every start cell and every net
that no new cell touches kept from the repair. The new cells are then
legalized with every start cell locked. Their endpoints are timed before
routing, and an endpoint under 0.05 ns of hold slack would get a delay cell.
The stage reroutes the nets of the new cells and the data nets of their
neighbours within 2 um, repairs antennas, fills again with the release's
fill cells wherever the filler places the same cell on the same site, and
extracts each corner. It fails if any pin is then over its slew or load
limit at any corner. Its sign-off configuration,
``signoff/vitrel_dem-eco.toml``, holds the result to release 1.1's final
database with a ``[frozen]`` table and to goals set from the size of the
patch.

Power grid
----------

The grid has met1 rails, met4 straps running north-south and met5 straps
running east-west. met5 straps over each macro are joined to the macro's met4
vccd1 and vssd1. The block is fed where the chip grid joins it, at the west
and east ends of its met5 straps.

The limit is a static drop of 3% of each rail (54 mV at 1.80 V) at typical
power, with each SRAM counted at 3 mW. The limit covers the whole path from
the chip's supply to a cell, and in a hierarchy the drops of the levels add.
The chip grid's drop at the block's feed points therefore comes out of the
same 54 mV. The plan gives 2% (36 mV) of each rail to the block's own grid,
measured from its feed points, and leaves 1% (18 mV) to the chip grid.

.. list-table:: Current estimate
   :header-rows: 1

   * - Load
     - Power
     - Current at 1.80 V
   * - Six SRAMs at 3 mW
     - 18 mW
     - 10 mA
   * - Standard cells (rough estimate before synthesis)
     - 30 mW
     - 17 mA
   * - Total
     - 48 mW
     - 27 mA

A met5 strap fed at both ends under a uniform load drops I R / 8 at its
middle, where I is its current and R its end-to-end resistance. With met5 at
0.0285 ohm per square (sky130hd technology LEF) across 2,460 um, the drop of
the met5 straps of one net is 27 mA x 0.0285 ohm x 2,460 um / (8 W), where W
is the summed width of that net's straps. Holding the met5 share to 10 mV
needs W of at least 24 um a net (for example eight straps of 3 um). The rest
of the 36 mV is left to the met4 straps, the vias and the met1 rails. The
logic power figure is replaced by the power check's figure on the workload
run, and the static drop by its IR check.

SRAM input drivers
~~~~~~~~~~~~~~~~~~

The SRAM Liberty views give every timing table up to an input slew of
0.04 ns and no further, on every pin, so a timer reads the macro's setup and
hold at a slower input from the table's last column. A real macro's setup and
hold grow with its input slew, so release 1.3 drives every SRAM input that
switches from a buffer beside its pin. In release 1.2 the address inputs
reached 0.73 ns at ss (run r13), on long nets from the wrapper registers.

.. list-table:: Buffered SRAM inputs
   :header-rows: 1

   * - Macros
     - addr0, addr1
     - din0
     - csb0, csb1
     - Pins
   * - M1, M2, M3 (256 x 32)
     - 8 + 8 each
     - 32 each
     - 2 each
     - 150
   * - M4 (1024 x 8)
     - 10 + 10
     - 8
     - 2
     - 30
   * - M5, M6 (512 x 32)
     - 9 + 9 each
     - 32 each
     - 2 each
     - 104
   * - Total
     -
     -
     -
     - 284

The wrappers tie web0 low and wmask0 high, so those 27 pins keep their tie
cells and get no buffer and no target.

Each buffer is a buf_6, placed in the free sites at the edge of the macro's
10 um halo beside its pin, so its output net is under about 50 um long. The
long net ahead of it stays as it is, held to the SDC's 0.75 ns like any
other net. The target follows from the ss Liberty of buf_6 (ss_100C_1v60)
at 0.75 ns input slew. The SRAM pin presents 6.89 fF, and 50 um of met2 or
met3 adds 7 to 11 fF with the layer capacitances of the flow.

.. list-table:: buf_6 output slew at ss, 0.75 ns input slew
   :header-rows: 1

   * - Load
     - Slew
   * - SRAM pin alone, 6.9 fF
     - 0.061 ns
   * - pin and 5 fF of wire, 11.9 fF
     - 0.074 ns
   * - pin and 10 fF of wire, 16.9 fF
     - 0.087 ns

The target is therefore 0.10 ns at every corner, which leaves 13 ps for the
wire's resistance and the extracted capacitance. A buf_4 would give 0.109 ns
at 16.9 fF and miss it, and a buf_8 gains only 8 ps over buf_6. At tt and ff
the same buffer gives 0.052 and 0.043 ns at 16.9 fF. No sky130hd driver
reaches the tables' 0.04 ns at ss, so a macro input there is still read from
the tables' last column. The target is held by the SRAM views that release
1.3's stage and sign-off read, which carry it as the limit of every buffered
input, because OpenSTA takes set_max_transition on clocks, ports and the
design only.

The buffer adds its own delay to every path into an SRAM, and the same delay
helps the SRAM input hold at ff. In run r17 the worst setup slack into an
SRAM fell from 7.883 to 7.682 ns at ss, the SRAM input hold at ff rose from
+0.190 to +0.255 ns, and the worst buffered input reached 0.099 ns at ss,
0.058 ns at tt and 0.042 ns at ff, at the buffer that stands farthest from
its pin (54.5 um). These figures rest on the typical-only SRAM views and are
estimates.

SRAM corner derate
~~~~~~~~~~~~~~~~~~

The kit has only a typical view of the three SRAM macros (1.80 V, 25 C), and
every corner reads it. Sign-off's slow corner is 1.60 V and 100 C, where this
layout's own standard cells are about 1.7 to 2.0 times slower than at tt, so
the macros' delay and check arcs take a derate from those cells. The ratios
are measured on three named paths of release 1.3's layout in func mode, at
each corner with its own parasitics (``eco/release-1.3.1/ratio_paths.txt``,
run r19).

.. list-table:: Ratios of the standard cells to tt, release 1.3's layout, run r19
   :header-rows: 1

   * - Path
     - Clock insertion, ss / ff
     - Data, ss / ff
   * - acs_setup (branch-metric read pointer to an ACS clock gate)
     - 1.743 / 0.678
     - 1.885 / 0.632
   * - reset_fanout (core reset to SM_WR_DATA[22])
     - 1.759 / 0.680
     - 1.728 / 0.669
   * - sram_address (carrier read pointer to M1's addr1[5])
     - 1.750 / 0.683
     - 2.009 / 0.635

Sign-off reads ``constraints/vitrel_dem_sram_derate.sdc`` after each mode's
constraints. It gives the macros one pair at every corner, the largest slow
ratio rounded up (2.05) late and the smallest fast ratio rounded down (0.60)
early, which is pessimistic at tt as well.

.. list-table:: SRAM derate as signed off
   :header-rows: 1

   * - Arc
     - Check it serves
     - Derate
   * - clock-to-dout
     - setup of the read registers
     - late 2.05
   * - clock-to-dout
     - hold of the read registers
     - early 0.60
   * - setup (addr, din, csb)
     - setup at the macro
     - late 2.05
   * - hold (addr, din, csb)
     - hold at the macro
     - typical, with 0.025 ns more hold uncertainty at the macro clock pins

The hold arcs are negative (-0.056 ns), so the pessimistic direction scales
them toward zero, and 0.60 would tighten them by 0.022 ns. Sign-off's
constraint check takes any early check derate under 1 as help, so the
tightening is given as a hold uncertainty of 0.075 ns at the twelve macro
clock pins instead of 0.05. A pin's uncertainty replaces its clock's for
setup too, and sign-off holds it to every clock of the mode, so those pins
also take the mode's largest setup uncertainty (2.88 ns in func mode, 1.2 ns
in shift mode), which costs only the macros' input setup. The earlier 10% of
each mode's constraints covered clock-to-dout alone, because OpenSTA derates
a check arc only by ``-cell_check``.

The kit also holds views of a smaller OpenRAM macro of the same design,
sram_1rw1r_32_256_8, at SS, FF, 1.7 V, 1.9 V, 0 C and 100 C. Its
clock-to-dout reads 1.10 times TT at SS, 0.90 at FF, 1.06 at 1.7 V and 0.95
at 1.9 V, but 0.76 at 0 C and 13.2 at 100 C, and its setup and hold are the
same in all seven views. The standard cells at tt_100C_1v80 read 0.98 to
1.01 times tt on the same three paths (run r19), so a 13-fold slowdown from
25 C to 100 C has no support in the kit, and the two temperature views
disagree with each other as well. Combined as independent factors, the views
give 16.3 times TT at ss_100C_1v60 and 0.41 at ff_n40C_1v95, and the
temperature factor makes up almost all of it. Only the process and voltage
views are used as a cross-check: together they give 1.23 at ss, well under
the adopted 2.05.

.. list-table:: SRAM read paths at ss in func mode, release 1.3's layout, run r19 (estimates)
   :header-rows: 1

   * - Macro
     - Read setup slack, signed-off 10% (ns)
     - Read setup slack at 2.05 (ns)
     - Clock-to-dout multiple at zero slack
   * - M1 carrier symbol buffer
     - +4.591
     - +4.236
     - 12.76
   * - M2 survivor even
     - +3.867
     - +3.487
     - 10.74
   * - M3 survivor odd
     - +3.793
     - +3.450
     - 10.28
   * - M4 RS codeword buffer
     - +2.903
     - +2.550
     - 8.84
   * - M5 TS FIFO low
     - +3.641
     - +3.218
     - 8.71
   * - M6 TS FIFO high
     - +3.672
     - +3.276
     - 9.48

Every read path therefore keeps at least 2.55 ns at the adopted derate, and
reaches zero only at 8.7 times the macro's typical clock-to-dout. The
combination with the 100 C view (16.3) would miss on every macro, so that
view, if it were right, would be the one figure to break the block.

Spare cells
~~~~~~~~~~~

Release 1.3 places groups of spare cells in the free sites of the layout, so
that a later logic fix can be made in the metal layers alone. Every group
contains one cell of each kind in the table, and a conb_1 tie cell whose low
output ties every input of the group. Outputs stay open. The cells are named
``spare_NN_<kind>``, with the tie ``spare_NN_tie`` and its net
``spare_NN_low``.

.. list-table:: Spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - inv
     - inv_2
     - inversion, a polarity fix
   * - nand2, nor2
     - nand2_2, nor2_2
     - a gating term
   * - aoi
     - a21oi_2
     - an added term in a sum of products
   * - mux
     - mux2_2
     - a select or a hold of a value
   * - xor
     - xor2_2
     - a comparison or a parity bit
   * - buf
     - buf_4
     - a long wire or a hold delay
   * - flop
     - dfrtp_2
     - a register with asynchronous reset

A group holds nine cells. The plan calls for at least 45 groups, 405 cells,
which is 1% of the 40,635 cells of the synthesized netlist, and at most 60.

A fix through a spare reaches it by new wire and comes back, so a spare at a
Manhattan distance d adds up to 2d of wire to the path. With the extraction
rules of ss, met2 and met3 carry 0.14 to 0.21 fF per um, so 400 um of wire
adds about 80 fF. A nand2_2 at ss slows by about 6 ps per fF, so such a fix
costs about 0.5 ns of wire and 0.2 to 0.7 ns of gate, about 1 ns or 8% of
the 12 ns clk_core period, which most paths of the design have to spare. A
path with less slack uses the group's buf_4 on the long wire (2.5 ps per fF).
Every functional register in the rows must therefore lie within 200 um
(Manhattan, cell centre to cell centre) of a spare of each kind. The channels
between facing macros hold no spares, because routing needs them, and a
register inside one (41 of them, at the macros' read and write ports) must
lie within 450 um: the longest channel, between M5 and M6, is 683 um long, so
its middle is about 390 um from the nearest site outside it, and a fix there
drives the 900 um of wire from the group's buf_4, which adds about 0.45 ns at
ss.

The ECO takes the group sites greedily from a 30 um grid over the rows, each
time the one that covers the most registers not yet covered, and then the
sites farthest from the chosen ones until there are 45. A site covers a
register within 170 um in the rows and within 410 um in a channel. The 30 and
40 um below the limits leave room for the group's own spread and for
legalization. A group starts in three rows of three cells, about 16 um wide
and 8 um high, and its site keeps that footprint clear of the halos and the
channel blockages and needs at least 164 um2 of free row area, twice the
group's 82 um2, in the 30 x 20 um around it.

The spare flop's clock, data and reset are tied low, so it is held in reset
and its output is 0. Its clock is tied rather than hung on a leaf, because a
sink on a leaf would change the frozen trees. A fix that uses it connects its
clock to the nearest leaf net of its clock and its reset to the domain's
reset, and it loses scan: the flop is on no chain, so its state can't be
loaded or observed by the tester, and the faults of its cone are tested only
through functional patterns. The scan shift check, the clock script and the
hold-closure report leave out the flops named ``spare_``, print how many they
left out, and fail if one of them has its clock on a clock net.
``make check-spares`` holds the layout to the plan (200 um in the rows,
450 um in the channels, at least 45 groups).

Crosstalk bound
---------------

Sign-off reads each corner's SPEF with ``read_spef`` and no
``-coupling_reduction_factor``, so every coupling capacitance counts as a
capacitance to ground at its own value (factor 1). A net slowed by a
neighbour that switches the other way, or sped up by one that switches its
way, is never timed there. The crosstalk bound times the same layout, on the
same SPEF and constraints, with each coupling capacitance scaled by the worst
factor that its neighbour's activity allows. ``make crosstalk-bound`` runs
it on the last sign-off run and fails on a hold miss; ``make signoff`` runs
it after sign-off.

Factors
~~~~~~~

A coupling capacitance *C* between a net and its neighbour counts, on the
net's side, as *k* times *C* to ground at the net's own node. The factor
comes from the ratio *r* of the net's slowest transition (the largest slew
at any of its pins, late analysis) to the neighbour's fastest one (the
smallest slew at its driver, early analysis), both as the timer gives them
at that corner and in that mode at factor 1:

.. list-table:: Factor of a coupling capacitance
   :header-rows: 1

   * - Neighbour
     - Late factor
     - Early factor
   * - can't switch in the mode (quiet)
     - 1
     - 1
   * - switches, *r* at most 1
     - 2
     - 0
   * - switches, *r* between 1 and 2
     - 1 + *r*
     - 1 - *r*
   * - switches, *r* of 2 or more
     - 3
     - -1

The factors follow from the charge that crosses *C* before the net reaches
half its swing. With linear edges, the net needs half its transition time
*t* to get there. A neighbour switching the other way with transition time
*t*/*r* completes a fraction min(1, *r*/2) of its swing within that window,
so the charge through *C* is (1/2 + min(1, *r*/2)) times the supply times
*C*, which is 1 + min(*r*, 2) times the charge of a quiet neighbour. The
same edge in the same direction gives 1 - min(*r*, 2). Where the
neighbour's edge is no faster than the net's, the bound keeps 2 and 0,
which cover the smaller true factor. The limits 3 and -1 are the range of
the switch factor for delay given in A. B. Kahng, S. Muddu and E. Sarto,
"On switch factor based analysis of coupled RC interconnects" (Design
Automation Conference, 2000), whose text was not read for this project; the
derivation above is the project's own. Using the slowest pin of the net and
the fastest driver of the neighbour gives the largest ratio that any node
of the pair can see.

Factors of 2 and 0 on every switching pair are an estimate for equal edges,
not a bound, and are quoted only as such.

Quiet nets
~~~~~~~~~~

A neighbour is taken at factor 1 only where it can't switch in the mode:

.. list-table:: Quiet classes
   :header-rows: 1

   * - Class
     - Nets
     - Reason
   * - constant
     - every net to which the timer gives a logic value under the mode's
       case analysis: in func mode test_mode, scan_en and scan_in and the
       nets they hold, in shift mode test_mode and scan_en, and in both
       modes the tie nets and the spare groups' tied inputs
     - the value can't change while the mode holds
   * - spare
     - nets driven only by spare cells (``spare_*``)
     - the spare cells' inputs and the spare flops' clocks are tied

Nets of every clock, asynchronous ones included, are never quiet, since
they can line up with any edge. A quiet net as the victim takes factor 1,
since no timed path runs through it. The copy writer checks every entry of
a quiet list against the timer's table and stops on one that can switch.

Timing the bound
~~~~~~~~~~~~~~~~

``scripts/crosstalk/spef_copies.py`` writes two copies of sign-off's SPEF
for each mode and corner, with every coupling capacitance replaced on each
side by its capacitance to ground, times the late factor in one copy and
the early factor in the other. It stops on a line that it can't parse, a
coupling node that it can't place on a net, a net that the timer's table
lacks and a switching net without a transition time. The timer reads the
late copy with ``-max`` and the early copy with ``-min`` under on-chip
variation, after the mode's constraints and the SRAM corner derate, which
are read with sign-off's own SPEF first, as sign-off reads them. The port
budgets that the constraints take from the clock arrivals are therefore the
signed-off ones.

Setup then sees the launching clock and the data at the late factors and
the capturing clock at the early ones, and hold the reverse. The timer takes
the late-early spread at the common clock pin off each path. For hold and
for skew, launch and capture are the same edge, so that removal stands. For
setup they are edges a period apart, whose neighbours need not switch the
same way, so only the removal at factor 1 is credited, and each setup slack
under the bound is reduced by the removal's growth at its common pin.

The clock figures take every register and SRAM clock pin of each tree
without derates, as the clock script does. Insertion is the latest late
latency. Skew is the largest late latency of one pin less the earliest
early latency of another, less the late-early spread at their common pin.

With the early factors, a net whose coupling is more than half its
capacitance can come out below zero to ground. The timer then takes its
wire capacitance as zero, so its delay is not a bound. Such a net is
listed with its neighbours, and every path through it counts as failing
until a noise check or a stated reason clears it.

The bar
~~~~~~~

Every hold path, the SRAM inputs and outputs among them, must meet the bound
at ss, tt and ff in both modes, with no net below zero to ground left
uncleared, because a hold miss fails the chip at any clock rate. Setup,
clk_core insertion and the skews under the bound are reported against their
targets but are not a bar. No factor is set below the bound's to pass.

Release 1.3.1 under the bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1's layout does not meet the bar (run r25). Hold misses at
every corner in both modes, by 1.012 ns at ss, 0.786 ns at tt and 0.550 ns
at ff, on 394 to 1,405 endpoints, and the SRAM inputs by up to 0.499 ns.
Between 281 and 423 nets a corner fall below zero to ground. Setup at ss
comes to -2.710 ns, and clk_core reaches 4.168 ns with 2.021 ns of skew at
ss, against 3.5 and 0.7 ns.

The timed hold misses come from the clock trees. Over the 200 worst hold
paths, the capturing clock arrives later and the launching clock earlier by
0.48 ns on average at ff and 1.12 ns at ss, because the two branches share
only the root and the trunk. The clk_core nets between the trunk and the
leaves run 38 mm on met3 and 27 mm on met4 at the default width and
spacing, and the most exposed of them carry 0.07 to 0.17 pF of coupling,
mostly to data nets. What-if timings of the same layout at ss and ff
in func mode, with the coupling of chosen nets held at factor 1 as a shield
would hold it, show how much each part of the tree contributes:

.. list-table:: Worst hold under the bound with chosen clock nets at factor 1, func mode, run r25 (ns)
   :header-rows: 1

   * - Nets at factor 1
     - ss
     - ff
     - Failing endpoints at ff
   * - none (the bound)
     - -1.012
     - -0.550
     - 1,395
   * - the 71 clk_core nets from the trunk to the regions and the macro
       leaves
     - +0.006
     - -0.069
     - 7
   * - those and the 375 group nets
     - +0.044
     - -0.054
     - 5
   * - every clock net
     - +0.211
     - +0.014
     - 0

The nets below zero are data nets whose coupling exceeds their own
capacitance to ground and pins. They stay below zero whatever the clock
trees do (239 at ss and 320 at ff with every clock net at factor 1), and no
noise check has been run to clear them.

Rerouting clock nets of the released layout with twice the default
spacing, as an ECO, does not get there (run r26). On every clock net, or on
the upper 1,956 with the rule on met1 to met4, it doesn't route. On the
upper nets with the rule on met3 and met4 only, hold under the bound comes
to -0.784 ns at ss and -0.497 ns at ff, and on the 71 nets above with the
rule on every layer to -0.637 and -0.432 ns, because double spacing removes
only 27% of those nets' coupling.

The next revision should therefore build the clk_core tree with shields
beside the trunk, taps, quadrant and region nets and the macro leaves, so
that CTS balances the tree with them (not the ``-apply_ndr none`` of
``flow/cts.tcl``), take the few remaining ff hold paths with delay cells,
and either space the data nets that fall below zero or clear them with a
noise analysis that has timing windows. Until then the chip must treat the
block as not crosstalk-clean under this bound.

Verification
------------

The top-level testbench (``vitrel_dem_tb``) drives ``vitrel_dem`` through its
pins only. Its own transmitter builds the signal bit by bit, and every TS
packet and ring byte that leaves the block is checked against what was sent.
The bench of release 1.1 has two runs, selected with ``+test=workload`` and
``+test=modes``. Release 1.2's bench (the release's bench with the patch in
``eco/``) adds a third, ``+test=short_bursts``, and checks short bursts in
the modes run too. Sign-off builds the bench with Verilator and runs each
run from the project's root, with ``+period_ns`` set to the clk_core period.
A run passes when its last line is ``BENCH PASS`` and no assertion in the
RTL has fired. ``make check-function`` runs release 1.1's bench with the
lock and design checks, and ``make check-function-eco`` runs release 1.2's
with coverage and mutants.

The short_bursts run sends bursts of one, two and three bytes straight after
a read for node 5 answered 01, after a write answered 01, after a frame for
another node and after a ring reset, each followed after four idle cycles by
a full frame for node 5. It compares RING_OUT with the rule of the interface
specification cycle by cycle, data and strobe, and the three-byte burst is a
write to CONTROL cut short, which a read over the ring must find not
performed. The modes run sends bursts of one to three bytes after a read
while an interrupt is pending, so that no interrupt bit may be ORed into
them.

Testbench
~~~~~~~~~

.. list-table:: Testbench parts
   :header-rows: 1

   * - Part
     - Pins
     - Function
   * - ``transmitter_pkg``
     - ADC_I, ADC_Q
     - Builds the signal of "Signal format": TS packets of known content,
       RS(204,188), energy dispersal, the inter-frame interleaver, TMCC in
       RS(64,48) coded at rate 1/2 with its tail, the punctured K = 7 code,
       BPSK, QPSK and TC8PSK mapping, bursts and header. Its modulator shapes
       the symbols with the root-raised-cosine pulse at two samples a symbol,
       applies a symbol clock offset, a carrier offset and phase and Gaussian
       noise, and rounds to 8-bit codes. It can corrupt chosen data and TMCC
       codewords and announce a reserved modulation code.
   * - Clock process of ``vitrel_dem_tb``
     - clk_core, clk_adc, clk_ring
     - clk_core at the period given by ``+period_ns`` (12.0 ns by default),
       clk_adc at 17.325 ns and clk_ring at 50 ns. New ADC data and ring
       input are driven inside the port budgets of the Vitrel-DEM interface
       specification, on a clk_core edge where the window holds one, because
       every separate time step costs an evaluation of the whole design. The
       falling edges of clk_adc and clk_ring, which the interfaces leave
       free, are placed the same way.
   * - ``stream_memory``
     - SM\_
     - 19,968 words (78 KB), filled at the start with pseudo-random data so
       that a word that was never written is never valid data. Read data is
       driven for the second clk_core edge after the address, as the
       interface specification requires, and changing pseudo-random data in
       every other cycle. The run fails when SM_WR_ADDR or SM_RD_ADDR is
       19,968 or more in any cycle from 50 ns on, and when a read and a write
       of one word are taken at one edge.
   * - ``ts_receiver``
     - TS\_
     - Collects each packet of 188 bytes and compares bytes 3 to 187 with the
       packet that the transmitter made for its stream and number. It holds
       the TS outputs to the host's setup and hold at rising TS_CLK, and
       fails on TS_SYNC without TS_VALID, on TS_VALID low inside a packet, on
       TS_VALID high outside one and on TS_SYNC before a packet is complete.
       A packet cut by a core reset is discarded.
   * - ``ring_master``
     - RING\_
     - Sends frames of four bytes (header, address, data, status) to the block,
       which is node 5, and once the data and status bytes of a frame alone,
       as a node upstream passes them on when its ring reset has cut off the
       header and address. Every byte that leaves the ring must repeat the byte
       that arrived eight cycles before it, with only the changes that the ring
       allows: the response field of a header for node 5 (01 or 11, and 11 for
       commands 00 and 11), the data byte of a read answered 01, and the
       interrupt bit of the status byte. RING_OUT_STROBE must stay low during a
       ring reset.

Every TS packet carries the sync byte 0x47, the PID 0x100 plus its stream
number, a packet number in bytes 4 to 7 and a payload derived from stream and
number. The receiver can therefore tell which packet it holds and whether it
arrived whole. A run checks that the packets of each stream are whole, carry
no transport_error_indicator except where a codeword was made uncorrectable,
and are numbered without a gap.

Both runs poll STATUS and INTERRUPT over the ring in turn, about 0.8 us apart
plus the ring time, and hold every read against the levels that the run expects
over spans of time. Where a STATUS bit changes at a known symbol, it must in
most cases keep its old value until 1 us before the ADC delivers that symbol
and show the new one from 3 us after it. A span that covers several polls but
was never polled fails. The interrupt bit of each ring status byte is checked
against INTERRUPT and INTERRUPT_ENABLE. Polling is paused around the ring and
core resets, whose accesses need exact timing.

The top module also checks the ports around a core reset. While rst_core_n
is low, SM_WR_EN, SM_RD_EN, TS_VALID, TS_SYNC and TS_CLK must be low. After a
core reset the run names a span in which no stream memory access and no
TS_VALID may appear. TS_CLK must be high and low for four clk_core cycles
each, and its first high phase after a core reset for three. After the
initial reset and after every core reset, all registers are read at their
reset values, writes to ID, STATUS and an unused address are checked to
change nothing, a frame for node 3 must pass, and a frame for node 5 with
command 00 must be answered 11 with its data unchanged.

The RTL carries immediate assertions on its internal hazards, among them the
sample FIFO and step FIFO occupancy, the traceback's read and overwrite
rules, the deinterleaver's codeword queue and the RS decoder's error list.
They are active in both runs. Each run also has a watchdog at a fixed frame
of the signal, which ``+limit_ns`` can move. The first error stops a run with
``BENCH FAIL`` unless ``+keep_going`` is given, and the first 30 errors are
printed in full. At its end a run prints the counts of TS packets, ring
frames, checked ring bytes, status polls, stream memory accesses and clipped
ADC samples.

.. list-table:: Signal of each run
   :header-rows: 1

   * - Setting
     - Workload run
     - Modes run
   * - First frame sent
     - 6
     - -4
   * - ADC start
     - 1,436 symbols before the sync word of frame 7
     - 1,436 symbols before the sync word of frame -3
   * - Symbol clock
     - 20 ppm fast
     - 60 ppm fast
   * - Carrier offset and phase
     - 3 kHz, 25 degrees
     - 15 kHz, 140 degrees
   * - Noise on each of I and Q (standard deviation)
     - none
     - 1.5 codes, raised to 17 codes (about 9 dB Es/N0) at frame 25
   * - Stream select
     - 0
     - 1, and 2 from frame 24
   * - Watchdog
     - frame 34
     - frame 49

Frames are numbered as the transmitter counts them, so that superframe n
holds frames 8n to 8n + 7. In both runs rst_adc_n and rst_ring_n are
released 600 ns after the start and rst_core_n 100 ns later.

Workload run
~~~~~~~~~~~~

The workload run carries TC8PSK in all 48 slots of stream 0 without noise.
The ADC starts shortly before frame 7, the last frame of superframe 0, so
frame sync confirms lock on frame 8 and finds it to be the start of
superframe 1. The TMCC of superframe 1 gives the first map, superframe 2 is
the first decoded, and its codewords leave while frame 23 arrives.

.. list-table:: Workload run
   :header-rows: 1

   * - Frames
     - Stimulus
     - Checks
   * - 7 to 8
     - Resets released
     - Register reset values and access rules. STATUS reads 0 until the sync
       word of frame 8, then frame lock, superframe lock at its
       identification, and carrier lock at burst 16. INTERRUPT stays 0 for
       the whole run.
   * - 8 to 23
     - TMCC of superframe 1, deinterleaver fill
     - Slot map valid from the first symbol of frame 16. Output valid when
       the first TMCC byte of frame 23 leaves the Viterbi decoder. The first
       packet is the first of frame 16 in stream 0 and leaves during frame
       23.
   * - 23 on
     - Steady traffic
     - TS rate, as described below.
   * - after the measurement
     - Ring reset with a write of INTERRUPT_ENABLE in flight, then a read of
       ID whose header arrives at the first clk_ring edge after the release
     - The read is answered 01 with 0xD5. INTERRUPT_ENABLE holds the old or
       the written value, and CONTROL is unchanged.
   * -
     - Second ring reset, with a write of CONTROL that arrives in its last
       cycles
     - The write is answered 11 and not performed. Packets keep leaving.
   * -
     - Third ring reset, right after a read of ID answered 01, then the data
       and status bytes of a frame alone
     - Both bytes leave unchanged (release 1.1's bench allows bit 5 of the
       second to change), and the next read of ID returns 0xD5.
   * -
     - clk_adc stopped for 20 us, with an ADC reset of 30 ns while it stands
     - Packets keep leaving. RS_FAILURES, RS_CORRECTED and INTERRUPT read 0,
       and STATUS has all five bits set.
   * -
     - Relock written to CONTROL bit 7
     - Frame lock, superframe lock and slot map valid read 0 at once, and
       carrier lock falls. At most 21 packets (the smoothing FIFO's content)
       leave in the next quarter frame, and none in the eighth frame after
       it. RS_FAILURES and INTERRUPT read 0.

From the first packet the run skips 4 packets and times the next eight
frames of packets from TS_SYNC to TS_SYNC, as "Transport stream rate"
requires. It prints the rate in Mb/s on a line ``FIGURE ts_mbps``, which
sign-off takes as the figure bench_ts_mbps and holds to the target, and the
run itself fails below the target. At its end the run checks every packet it
received, across the ring resets, the clock stop and the relock, as one
unbroken sequence of stream 0 without transport_error_indicator. The
workload run also gives the switching activity for the power check.

The clock stop lets the sample FIFO empty and refill. The ADC reset drops the
sample that the pin registers hold (see "ADC capture"), and the first sample
written after it is the one on the pins at the third clk_adc edge after the
restart. The bench sends the dropped sample again at that edge, so the
samples continue without a gap, and the counters and the packet check show
that the stop and the reset lose nothing.

Modes run
~~~~~~~~~

The modes run carries all seven modulations over streams 0 to 2, with light
noise from the start and a symbol clock 60 ppm fast throughout. Before the
acquisition that the rest of the run follows, it loses and regains lock three
times, after an ADC reset, a core reset and a relock. The host selects stream 1
and enables the interrupts for lock lost, uncorrectable codeword and TMCC
failure.

.. list-table:: Slot maps of the modes run
   :header-rows: 1

   * - Superframes
     - Slots, modulation and stream
   * - up to 2
     - 0 to 7 TC8PSK stream 1, 8 to 11 QPSK 3/4 stream 0, 12 and 13 QPSK 1/2
       stream 1, 14 to 16 QPSK 2/3 stream 2, 17 to 22 QPSK 5/6 stream 1,
       23 to 30 QPSK 7/8 stream 1, 31 to 34 BPSK 1/2 stream 1, 35 to 40
       TC8PSK stream 2, 41 to 47 TC8PSK stream 1
   * - 3
     - the same modulations, with streams 1 and 2 exchanged in slots 0 to 7
       and 35 to 40
   * - 4 to 6
     - QPSK 7/8 in every slot, stream 2. The TMCC of superframe 4 announces
       the reserved code for slot 47 and is rejected, so superframe 5 keeps
       the map. The TMCC of superframe 5 carries 12 byte errors and can't be
       corrected, so superframe 6 has no map.

.. list-table:: Codeword errors of the modes run
   :header-rows: 1

   * - Frame
     - Slots
     - Byte errors
     - Result
   * - 16
     - 2
     - 12
     - uncorrectable, its packet (stream 1) carries transport_error_indicator
   * - 16
     - 5 and 9
     - 8 and 3
     - corrected, 11 bytes in RS_CORRECTED
   * - 17
     - 2 to 47
     - 7 in every data codeword
     - corrected, RS_CORRECTED saturates

.. list-table:: Modes run
   :header-rows: 1

   * - Frames
     - Stimulus
     - Checks
   * - -3 to -2
     - Resets released, CONTROL and INTERRUPT_ENABLE written
     - Register reset values and access rules. Frame lock at the sync word
       of frame -2, which is frame 6 of its superframe, so superframe lock
       stays low. Carrier lock at burst 18.
   * - -2 to 4
     - ADC reset of 1 us in frame -2 while locked
     - The dropped samples break the symbol count. Frame lock holds through
       three missed sync words and falls at the fourth, in frame 2, with
       INTERRUPT bit 0 alone. STATUS reads 0 until frame lock returns at the
       sync word of frame 4.
   * - 4 to 6
     - Core reset in frame 4, asserted 3 ns after a clk_core edge
     - A read and a write during the reset are answered 11. A write of
       CONTROL whose header arrives at the first clk_ring edge after the
       release is answered 01 and performed. Registers read their reset
       values. No stream memory access and no TS_VALID until frame 6. Frame
       lock at frame 6, from a carrier frequency of zero, and carrier lock at
       burst 18. INTERRUPT shows no lock lost and no TS FIFO overflow from
       here to frame 46.
   * - 6 to 8
     - Relock written in frame 6, with stream select 1
     - STATUS reads 0 from the relock to the sync word of frame 8. Frame
       lock and superframe lock return at frame 8, the first of
       superframe 1, and carrier lock at burst 16, because the relock keeps
       the carrier frequency.
   * - 8 to 23
     - Acquisition
     - Slot map valid from frame 16, output valid in frame 23, and the first
       packet is the first of frame 16 in stream 1.
   * - 24
     - Stream select 2, written at symbol 20,000
     - Before the write, RS_FAILURES reads 1 and then 0, RS_CORRECTED reads
       11, and INTERRUPT holds bit 1 alone, which a write of 1 clears. No
       further uncorrectable codeword is flagged up to frame 46.
   * - 25 to 26
     - Noise raised to 17 codes
     - In frame 26 RS_CORRECTED reads 255 and RS_FAILURES 0.
   * - 31 to 39
     - Map change at superframe 4 (frame 32)
     - Frame, superframe and carrier lock and slot map valid hold. Output
       valid falls at frame 32 and returns in frame 39.
   * - 40
     - Reserved code in the TMCC of superframe 4
     - INTERRUPT reads 0, STATUS has all five bits set with the kept map,
       RS_FAILURES reads 0 and RS_CORRECTED is not 0. The packets of stream
       1 up to the select change and of stream 2 after it are whole and
       numbered without a gap, apart from the flagged packet. The last packet
       before the map change is the last of frame 24, and the next is the
       first of frame 32.
   * - 46
     - ADC reset of 1 us in traffic
     - Before the reset, RS_FAILURES reads 0, RS_CORRECTED at most 8 for the
       six frames of QPSK 7/8 at 9 dB, and at least six frames of 42 packets
       of stream 2 in QPSK 7/8 are whole and numbered without a gap. After
       it, frame lock and superframe lock hold and no lock lost is flagged
       for two frames, and the packets of the next third of a frame are
       whole or carry transport_error_indicator, in order.
   * - 47 to 48
     - Uncorrectable TMCC of superframe 5
     - INTERRUPT bit 3 is set. Slot map valid and output valid hold until
       frame 48, where the map, already kept once, is dropped and output
       valid falls. Frame lock and superframe lock hold.
   * - 48
     - Core reset in traffic
     - As in frame 4, and then no stream memory access and no TS_VALID for
       the 30 us until the run ends.

The select change falls in frame 24, while superframe 3 arrives with streams
1 and 2 exchanged and packets of superframe 2 still leave. The stream of
every packet therefore shows that the TS FIFO selects with the map of the
superframe being output. The map change restarts the deinterleaver, so the
packets of frames 25 to 31 are never sent.

Limits of the testbench
~~~~~~~~~~~~~~~~~~~~~~~

The bench sees the block only at its pins. Internal hazards, such as an
overflow of the sample FIFO or the step FIFO, show only through the RTL's own
assertions, and only when the stimulus reaches them. The bench doesn't
measure the symbol spacing at the step FIFO, and it judges timing recovery
and carrier recovery only by the bursts at which lock is shown and by the
decoded packets. STATUS is seen only through the polls, so a bit that
changes and returns between two polls is not seen.

The RTL runs at zero delay, with zero-delay models of the SRAM macros, and
each input is driven at one point of its window, so port and internal timing
is left to sign-off. test_mode, scan_en and scan_in stay at 0 and clk_scan
doesn't toggle, so shift mode is covered only by the scan shift check.
ACS_WIDTH keeps its default of 64.

The stimulus is fixed. The noise generator has one seed, both runs use
positive symbol clock and carrier offsets, and the lowest Es/N0 is about
9 dB. Only streams 0 to 2 are carried.

Some rules of the interface specification are not checked by the bench. The
TS receiver doesn't check TS_DATA between packets or the gap of at least one
TS_CLK cycle between them. No run overflows the TS FIFO, so INTERRUPT bit 2
is only checked to stay clear. The modes run ends 30 us after its second core
reset, so the reacquisition after it is not watched.

The unit testbenches in tests/units are written from this specification and
run with ``make unit-tests``, which ``make ci`` includes. Each one is built
with Verilator, drives its units directly and compares them with a model of
its own, and every run ends with a PASS or FAIL line. Two runs overload a
unit on purpose and pass only when the RTL's own assertion stops them, which
shows that the assertions are compiled in. The figures below are from these
runs.

.. list-table:: Unit testbenches
   :header-rows: 1
   :widths: 14 30 56

   * - Testbench
     - Runs
     - Checks and figures
   * - traceback (``acs_array`` and ``traceback``)
     - QPSK 7/8 at 1.06 times the symbol rate, symbol times jittered by up
       to half a cycle, without noise and at Es/N0 = 6.5 dB. TC8PSK at 9 dB.
       QPSK 7/8 at 1.08 times, which must stop on an assertion.
     - Every decision, every best state (three cycles after its decisions)
       and every decoded byte match a model of the path metrics and of
       traces from the best state, across a frame without decode and its
       flush and a core reset in mid-stream. 0.642 steps a cycle inside a
       block, and 9,653 bytes in each QPSK run. Without noise the 77,322 decoded bits are
       exact, and at 6.5 dB the 297 bit errors are the model's. At 1.08
       times a slot mark is matched 256 steps early 70 cycles before the
       assertion on a step written over the block being decoded stops the
       run, so the overload corrupts bytes before any assertion fires.
   * - branch_metric
     - Every modulation in one map, frames without decode, a cut TMCC
       field and a reset in a flush. QPSK 7/8 with 5% of the symbol
       spacings cut to one cycle (two seeds). step_ready every other cycle
       with QPSK 2/3, and with QPSK 7/8, which must stop on the FIFO
       assertion.
     - Every step (metrics, restart, octant, marks) matches a model of
       "Branch metrics", and leaves 5 cycles after its symbol when the FIFO
       is empty. The FIFO peaks at 2 with spacings of 2 or 3 cycles, and at
       5 and 4 with 5% of the spacings cut to one cycle, up to three in a
       row.
   * - front_end (``clock_reset``, ``adc_capture``, ``sample_fifo``,
       ``rrc_filter``, ``timing_recovery``)
     - QPSK at +100 and -100 ppm, each with an ADC reset and a core reset
       alone in traffic, 1 us and one cycle long.
     - Every sample reaches the filter in order and none during a reset.
       The first after each release was on the pins at the third clk_adc
       edge after it. Every filter output matches the coefficients and
       comes 4 cycles after its input, and the first symbol after a core
       reset follows the seventh filtered sample. Over 24,000 symbols a
       run, about 0.06%, 11.3% and 88.6% of the spacings are 1, 2 and 3
       cycles, and no window of 1 to 8 cycles holds more than 1, 2, 2, 2,
       3, 3, 3 and 4 symbols. The FIFO holds at most 3 words, and
       sample_valid rises 3 cycles after the write. Lock (EVM below 8%)
       comes within 1,600 symbols of each start, at 2.9 to 5.6% EVM.
   * - deinterleaver
     - 137 frames of 8 slots: a superframe without decode, a restart at
       each of the eight frame positions (core reset, frame without decode,
       map change with two codewords waiting, frame out of sequence), two
       codewords held back to back by rs_ready, and a slot number of 52.
     - Every codeword byte and field matches the frames sent, and
       output_valid matches the fill. The memory holds every byte at its
       address of "Stream memory map", no access goes beyond word 19,519
       and no word is read and written at one edge. 470 data and 12 TMCC
       codewords. Each restart gives 24 data codewords from the three
       frames after the fill, and the superframe without decode gives its
       TMCC codeword alone. The first byte leaves 6 cycles after the last
       byte of its slot, and codewords held back follow 4 cycles apart.
   * - frame_carrier (``frame_sync`` and ``carrier_recovery`` as in
       ``vitrel_dem``)
     - Acquire, from 1,436 symbols before the sync word of frame 7, with
       symbols 1 to 4 cycles apart and in every cycle. Candidate, whose
       confirming sync word in frame 6 keeps only its first symbol. Carrier
       at 37 degrees and 15 kHz.
     - The testbench returns a superframe's TMCC once the first sync
       symbols leaving ``carrier_recovery`` show it whole from position 0.
       Every output tag matches the frame layout and the map, every first
       sync symbol carries its frame's fields, and frame_lock,
       superframe_lock and map_valid change within three symbols of the
       places that "Frame sync" gives. Lock is
       declared in frame 8, which leaves with position 0, and decode starts
       in frame 16. In the candidate run frame 6 leaves with decode 0 and
       tag 0 after its sync word. carrier_lock comes at burst 18, and the
       EVM of the data symbols is 1.06%.

These testbenches don't repeat every figure that the unit sections quote. The
decoded bit error table in "Traceback", the bit-true model comparisons of
``frame_sync`` and ``carrier_recovery`` with their map, carrier and noise
runs, and the acquisition trials in "Timing recovery" come from testbenches
that were run while the units were written and are not kept, so those figures
can't be reproduced from a checkout. The step FIFO peak of 4 entries that
"Symbol spacing and the step FIFO" and "Branch metrics" quote also came from
the earlier branch_metric testbench, and the present one reaches 5 with one of
its two seeds.

Besides the sign-off checks, the project's own scripts measure the starting
utilization, clock insertion and skew, the hold-buffer share (under 8% of the
standard-cell area), scan shift through every chain, and that no control
output is unknown after reset in a four-state simulation.

Mutants
~~~~~~~

The sign-off mutants check runs both bench runs on mutants drawn from the
RTL, 30 over all modules and 20 more in control logic, and a mutant is caught
when a run fails. With the default draw the bench catches 27 of 30 and 17 of
20. The survivors below either can't be reached from the pins in functional
mode or change only state that no output reads, so a survivor at one of these
places is not by itself a gap in the bench.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why the bench doesn't catch it
   * - ``acs_array``, best-state search of each four states (fourth winner
       stuck at 1 in bit 1 of the choice, third winner stuck at 0)
     - Some traces then start from a state next to the best one. In the
       traceback unit testbench both mutants decode exactly the bits that
       the design decodes (0 bit errors without noise, 297 of 77,322 in
       QPSK 7/8 at 6.5 dB, 9 of 34,708 in TC8PSK at 9 dB), and in the modes
       run both read the design's RS_CORRECTED counts (25 in frame 40, 0 in
       QPSK 7/8).
       The unit testbench catches both, because it compares every best state
       with its model.
   * - ``clock_mux``, clk_test of the adc root stuck at 1
     - The input is selected only while test_mode is high. The bench holds
       test_mode at 0, and the RTL ties scan_out low, so shift mode reaches
       no output before scan insertion. The scan shift check shifts the adc
       chain through this input on the netlist.
   * - ``rs_chien_forney``, push stuck at 1 in the write enable of error
       list entry 11
     - Entry 11 is then loaded in every cycle that leaves it as the first
       free entry, and a real push overwrites it before it is read. The RS
       decoder reads only the front entry, and only while the codeword being
       corrected has errors left, so the value never reaches an output.
   * - ``traceback``, the staged-word term of the odd survivor macro's write
       enable stuck at 1
     - After an even step t the odd macro also takes the staged word into
       the upper row of step t + 1, which step t + 1 overwrites in the cycle
       after it arrives. That row still holds step t - 255, which the decode
       pointer reads at most about 68 cycles after the step that ends the
       period of its trace. To read it after the stray write, 56 steps
       would have to arrive in that time (0.82 a cycle), against at most
       0.606 in QPSK 7/8.
   * - ``acs_array``, quad_written without reset
     - Its next state is metrics_written, which the same reset holds at 0,
       and the reset synchronizer keeps the core reset for at least two
       clk_core edges after rst_core_n rises, so the register is 0 before
       any reset ends. Only the test_mode bypass of the synchronizers could
       leave a 1.

A sixth survivor of the first draw, the read reply flag of
``ring_interface`` without reset, is caught by the third ring reset of the
workload run. The flag is set at every header that leaves and is used for the
byte two cycles behind it. In a frame of four bytes that byte is the frame's
own data byte, so a value left over from before a ring reset shows only on a
burst without a header, such as the frame tail that the run sends.

Reference model
~~~~~~~~~~~~~~~

The Python reference model (model/, numpy 1.24 or later) has a transmitter
that follows "Signal format" (TS packets, RS(204,188) and RS(64,48),
energy dispersal, the inter-frame interleaver, TMCC, the K = 7 encoder with
puncturing, BPSK, QPSK and TC8PSK mapping, bursts and header,
root-raised-cosine shaping at two samples a symbol at the nominal level,
carrier and sampling offsets, noise and 8-bit ADC quantization). Its receiver
has the matched filter, ideal timing or a Gardner loop, an ideal carrier or
one estimated from the bursts and interpolated between them, frame sync by
differential correlation, TMCC decoding, a Viterbi decoder whose trace depth,
decode block and start state are parameters, the deinterleaver (through a
model of the stream memory map and its word packing), the descrambler and
the RS decoder. Its loops are its own and don't model the RTL's gains or
latencies.

.. list-table:: Model commands and results
   :header-rows: 1

   * - Command
     - Run time
     - Result
   * - ``python3 model/vitrel_model.py --selftest``
     - 19 s
     - Passes. RS(204,188) corrects 8 byte errors and reports 9 and 16 as
       uncorrectable, RS(64,48) corrects 5, the PRBS repeats after 32,767
       bits, the Viterbi decoder at depth 88 decodes every rate without
       noise, and the rates below hold. The stream memory map deinterleaves
       20 random frames with seven dummy slots, and two TMCC codewords,
       exactly within words 0 to 19,519. Two short spacing trials give at
       most 2 symbols in any 3 cycles and at most 3 step FIFO entries, within
       the bound. End to end, with all seven
       modulations in one map and two streams, at Es/N0 12 dB, 25 kHz
       carrier offset and 30 ppm symbol clock offset, with Gardner timing
       and burst carrier recovery, the codewords of frames 8 and 9 come out
       after one superframe of TMCC and eight frames of fill. 79 of 80 are
       exact, including one with 8 corrupted bytes, and one with 10
       corrupted bytes is marked with transport_error_indicator.
   * - ``python3 model/vitrel_model.py rates``
     - 1 s
     - The figures of "Rates and throughput": 115,315.3 cycles a frame,
       52.170 Mb/s, a gap of 898.4 cycles between packets, and 2,474 stream
       memory writes and 9,752 reads a frame within words 0 to 19,519.
   * - ``python3 model/vitrel_model.py spacing``
     - 26 s
     - The figures of "Symbol spacing and the step FIFO" and "Traceback
       timing". The run models the sample FIFO's delivery and sends each
       symbol a fixed delay after the sample 6 samples after its strobe, as
       timing recovery does.
   * - ``python3 model/vitrel_model.py depth --streams 256 --steps 32000``
     - 2.4 min on 4 processes
     - The figures of "Traceback depth".
   * - ``python3 model/vitrel_model.py chain``
     - 16 s
     - The end-to-end run of the self-test with its own options
       (modulation, Es/N0, offsets, loops, trace depth and start state).

The self-test runs in the project's continuous integration and exits non-zero
on any failed check. The model was run with Python 3.11 and numpy 2.4.
