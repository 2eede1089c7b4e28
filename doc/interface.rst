Vitrel-DEM interface
====================

Vitrel-DEM has 166 pins: four clocks, three resets, the ADC port on the west
edge, the stream-memory port on the north edge, the transport stream on the
east edge, and the register ring and scan ports on the south edge. This
document gives what you see at each pin and in each register, fully enough to
verify the block from its ports. The signal format, the frame and the codes
are given in the Vitrel-DEM specification, section "Signal format".

Ports
-----

Directions are seen from the block. Budgets are those that sign-off holds the
block to (the specification's port budgets). Reset values are those in
``func`` mode while the named reset is asserted, and they hold until the
logic behind the pin produces a new value.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Function
   * - clk_core
     - in
     - 1
     -
     - 12.0 ns period
     -
     - core clock from the chip PLL
   * - rst_core_n
     - in
     - 1
     - asynchronous
     -
     -
     - core and TS domain reset, active low
   * - clk_adc
     - in
     - 1
     -
     - 17.325 ns period
     -
     - ADC clock, comes with ADC data
   * - rst_adc_n
     - in
     - 1
     - asynchronous
     -
     -
     - ADC domain reset, active low
   * - clk_ring
     - in
     - 1
     -
     - 50.0 ns period
     -
     - register ring clock
   * - rst_ring_n
     - in
     - 1
     - asynchronous
     -
     -
     - ring domain reset, active low
   * - clk_scan
     - in
     - 1
     -
     - 40.0 ns period, shift mode only
     -
     - scan shift clock for all four trees
   * - test_mode
     - in
     - 1
     - static
     - 10 ns in shift mode
     -
     - 0 in func, 1 in shift. Selects clk_scan at every tree root and lets
       the reset pins bypass their synchronizers
   * - scan_en
     - in
     - 1
     - clk_scan
     - 10 ns in shift mode
     -
     - 0 in func, 1 in shift. Shift enable and clock gate test enable
   * - scan_in[7:0]
     - in
     - 8
     - clk_scan
     - 10 ns in shift mode
     -
     - one input per scan chain
   * - scan_out[7:0]
     - out
     - 8
     - clk_scan
     - 10 ns in shift mode
     - not defined
     - one output per scan chain, defined in shift mode only

.. list-table:: Data ports
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Budget
     - Reset value
     - Function
   * - ADC_I[7:0], ADC_Q[7:0]
     - in
     - 8, 8
     - clk_adc, rising
     - valid 1.2 to 7.0 ns after clk_adc at the pins
     -
     - ADC codes, two's complement, two samples a symbol
   * - SM_WR_EN
     - out
     - 1
     - clk_core, rising
     - 5.4 ns output
     - 0 (rst_core_n)
     - stream memory write enable
   * - SM_WR_ADDR[14:0]
     - out
     - 15
     - clk_core, rising
     - 5.4 ns output
     - 0 (rst_core_n)
     - word address of the write
   * - SM_WR_DATA[31:0]
     - out
     - 32
     - clk_core, rising
     - 5.4 ns output
     - 0 (rst_core_n)
     - word written
   * - SM_RD_EN
     - out
     - 1
     - clk_core, rising
     - 5.4 ns output
     - 0 (rst_core_n)
     - stream memory read enable
   * - SM_RD_ADDR[14:0]
     - out
     - 15
     - clk_core, rising
     - 5.4 ns output
     - 0 (rst_core_n)
     - word address of the read
   * - SM_RD_DATA[31:0]
     - in
     - 32
     - clk_core, rising
     - 6.0 ns input
     -
     - word read, two cycles after its address
   * - TS_CLK
     - out
     - 1
     - clk_ts_out
     - forwarded clk_core / 8
     - 0 (rst_core_n)
     - TS byte clock, 10.417 MHz, high for four clk_core cycles
   * - TS_DATA[7:0]
     - out
     - 8
     - TS_CLK, falling
     - host needs 20 ns setup and 10 ns hold at rising TS_CLK
     - 0 (rst_core_n)
     - TS byte
   * - TS_VALID
     - out
     - 1
     - TS_CLK, falling
     - as TS_DATA
     - 0 (rst_core_n)
     - TS_DATA holds a packet byte
   * - TS_SYNC
     - out
     - 1
     - TS_CLK, falling
     - as TS_DATA
     - 0 (rst_core_n)
     - TS_DATA holds the sync byte (0x47) of a packet
   * - RING_IN_DATA[7:0]
     - in
     - 8
     - clk_ring, rising
     - 22.5 ns input
     -
     - ring byte in
   * - RING_IN_STROBE
     - in
     - 1
     - clk_ring, rising
     - 22.5 ns input
     -
     - ring byte in is valid
   * - RING_OUT_DATA[7:0]
     - out
     - 8
     - clk_ring, rising
     - 22.5 ns output
     - 0 (rst_ring_n)
     - ring byte out
   * - RING_OUT_STROBE
     - out
     - 1
     - clk_ring, rising
     - 22.5 ns output
     - 0 (rst_ring_n)
     - ring byte out is valid

Every input is driven by sky130_fd_sc_hd__buf_4 and every output loads 20 fF.
SM\_ and RING\_ budgets count from the mean clock arrival at the port
registers, ADC budgets from clk_adc at its pin, and TS budgets from TS_CLK at
its pin. Sign-off holds the registers on port paths to the larger of 3% of the
period and 0.5 ns from their clock's mean arrival (0.5 ns on clk_core, 1.2 ns
on clk_scan). In shift mode every port is held to a quarter of the clk_scan
period. In func mode the scan ports are constants or false paths. Every
output is driven from a flop except TS_CLK, which is the clk_ts clock net.

Reset pins are asserted asynchronously and released through a two-flop
synchronizer in their own domain, except in test_mode, where they act
directly. What a reset of one domain does to the other domains is given in
the specification, section "Resets".

ADC port
--------

The block registers ADC_I and ADC_Q at every rising edge of clk_adc and takes
one sample a cycle. Samples are dropped while rst_adc_n or rst_core_n is
asserted. After the later of the two is released, samples pass in order
without loss, starting within three clk_adc cycles. A nominal symbol at the
pins is 48 codes (see "Levels" in the specification).

Stream memory port
------------------

The stream memory is the chip's RAM of 32-bit words at 15-bit addresses, on
clk_core. The deinterleaver uses words 0 to 19,519 (78,080 bytes), so a
memory of 19,968 words (78 KB) at addresses 0 to 19,967 is enough. The block
never drives SM_WR_ADDR or SM_RD_ADDR at 19,520 or above, and the memory need
not decode the addresses above its size.

* A write is one cycle with SM_WR_EN high. SM_WR_ADDR and SM_WR_DATA are
  valid in that cycle, and the memory writes the word at the clk_core edge
  that ends it.
* A read is one cycle with SM_RD_EN high and the address on SM_RD_ADDR. If
  the block drives the address after edge n, the memory must drive the word on
  SM_RD_DATA for edge n + 2, where the block registers it. SM_RD_DATA is
  ignored in every other cycle.
* A read must return the word as left by every write that the memory took at
  an earlier edge.
* The block never presents a read and a write of the same word at the same
  edge. A word is read only after the bytes that the read needs have been
  written, and the words written while a codeword is read are never words
  that the codeword reads. The memory's result for a read and a write of one
  word at one edge is therefore free.
* The block writes at most one word and reads at most one word a cycle, on
  average 0.021 writes and 0.085 reads a cycle.

During rst_core_n both enables are low. The memory needs no reset, because
the block never passes a word to the RS decoder as data until it has written
eight frames since its last restart.

Transport stream port
---------------------

TS_CLK is clk_core divided by 8, high for four clk_core cycles and low for
four. TS_DATA, TS_VALID and TS_SYNC change on the falling edge of TS_CLK and
are sampled by the host on its rising edge, so they are stable for about half
a TS_CLK period (48 ns) either side of it. A packet is 188 consecutive
TS_CLK cycles with TS_VALID high, the first of them with TS_SYNC high and
TS_DATA 0x47. Between packets TS_VALID, TS_SYNC and TS_DATA are 0, for at
least one TS_CLK cycle, so the port carries at most 82.9 Mb/s. A packet whose
codeword could not be corrected has bit 7 of its second byte
(transport_error_indicator) set and is otherwise passed as received.

Only packets of the stream selected in CONTROL are sent. At 52.17 Mb/s
(TC8PSK, all slots one stream) a packet starts every 2,402.4 clk_core cycles
on average, which leaves TS_VALID low for 898.4 clk_core cycles (112.3 TS_CLK
cycles) on average between packets. A packet leaves only once all of it is in
the smoothing FIFO, as the specification's TS FIFO section states.

TS_CLK stops low during rst_core_n. After the core reset ends it rises at the
first clk_core edge after the internal synchronizer releases, so its first
high phase lasts three clk_core cycles (36 ns), and every later phase four. In
shift mode TS_CLK carries clk_scan.

Register ring
-------------

Frames
~~~~~~

A ring frame is four bytes on consecutive clk_ring cycles with
RING_IN_STROBE high: header, address, data and status. Frames are separated by
at least four idle cycles (strobe low).

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - header
     - 7:4
     - node number (this block is node 5)
   * - header
     - 3:2
     - command: 01 write, 10 read
   * - header
     - 1:0
     - response: 00 from the master, 01 done, 11 not accepted
   * - address
     - 7:0
     - register address
   * - data
     - 7:0
     - write data, or read data on the way back
   * - status
     - 5
     - interrupt, ORed in by every node on the way

The block repeats every byte of RING_IN on RING_OUT, with its strobe, eight
clk_ring cycles after it arrives, so a byte sampled at edge k is driven from
edge k + 8. Into every frame that passes, it ORs its interrupt level into bit 5
of the status byte. Into a frame addressed to node 5 it also writes the
response, and for a read answered 01 it replaces the data byte with the
register value. Frames for other nodes pass unchanged apart from bit 5 of the
status byte.

.. list-table:: Response to a frame for node 5
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - write or read, served
     - 01
     - the write is done, or the data byte carries the register value
   * - command 00 or 11
     - 11
     - nothing
   * - write or read whose header is sampled during rst_core_n, before edge
       r - 2 of a release at edge r (see "Resets seen at the ring")
     - 11
     - nothing
   * - write or read not served by the time the header leaves
     - 11
     - nothing, and the transfer is dropped

A frame for node 5 that keeps the minimum spacing is served in normal
operation. For a header sampled at edge k, the block starts the access at
edge k + 4, once the status byte has arrived. The header leaves at edge k + 8
with 01 if the acknowledge from the core side has passed the block's two-flop
synchronizer by edge k + 7, so the first flop of that synchronizer must take
it by edge k + 6, 100 ns after the start. In the worst phase the acknowledge
reaches that flop 72 ns after the start:

* up to 12 ns for the request to cross to clk_core,
* up to one clk_core cycle (12 ns) until the core's synchronizer takes it,
* one clk_core cycle through the second synchronizer flop,
* one clk_core cycle in which the core performs the access,
* one clk_core cycle before the core raises the acknowledge,
* up to 12 ns for the acknowledge to cross back to clk_ring.

The constraints bound each crossing to 12 ns, and in the routed block each
takes less than 3 ns at the slow corner. At 20 MHz ring and 83.33 MHz core
there are therefore at least 28 ns to spare, and with the routed delays the
acknowledge is taken by edge k + 6, a whole cycle early. A write answered 01
has been performed exactly once. For frames that keep the minimum spacing, a
write answered 11 has not been performed, or a core reset has cleared it
again.

The interrupt level is the OR over INTERRUPT bits that are also set in
INTERRUPT_ENABLE. It reaches the status bit one clk_core cycle after the
register changes, through a two-flop synchronizer (2 to 3 clk_ring cycles).

A burst of one, two or three strobed bytes between idle cycles is not a
frame. A node upstream sends one when its reset cuts a frame short. The block
repeats such a burst on RING_OUT unchanged, eight clk_ring cycles after it
arrives, with no response bits, no read value and no interrupt bit ORed in.
It makes no access for the burst, so a write cut short is not performed,
whatever its first byte holds. The next frame that follows the burst after at
least four idle cycles is decoded and served as any other.

Registers
~~~~~~~~~

Register addresses are 8 bits. Unused bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - read
     - 0xD5
     - 7:0 identity, 0xD5
   * - 0x01
     - CONTROL
     - read, write
     - 0x00
     - 2:0 stream select. 7 relock: reads 0, a write of 1 forces frame sync
       to search again
   * - 0x02
     - STATUS
     - read
     - 0x00
     - 0 frame lock, 1 superframe lock, 2 slot map valid, 3 output valid
       (deinterleaver filled), 4 carrier lock
   * - 0x03
     - INTERRUPT
     - read, write 1 to clear
     - 0x00
     - 0 frame lock lost, 1 uncorrectable data codeword, 2 TS FIFO
       overflow, 3 uncorrectable TMCC
   * - 0x04
     - INTERRUPT_ENABLE
     - read, write
     - 0x00
     - 3:0 enable of each INTERRUPT bit
   * - 0x05
     - RS_FAILURES
     - read, clears on read
     - 0x00
     - uncorrectable data codewords since the last read, saturating at 255
   * - 0x06
     - RS_CORRECTED
     - read, clears on read
     - 0x00
     - corrected bytes of corrected data codewords since the last read,
       parity bytes included, saturating at 255
   * - other
     -
     - read
     - 0x00
     - reads 0, writes ignored

STATUS bits are levels, and "Acquisition" gives when they change. The
INTERRUPT bits are set by one-cycle events and stay set until cleared. Bit 0
is set when frame sync misses 4 sync words in a row, but a relock written to
CONTROL bit 7 does not set it. A TMCC codeword that can't be corrected sets
INTERRUPT bit 3 and is not counted in RS_FAILURES, and TMCC corrections are
not counted in RS_CORRECTED. A write to ID, STATUS, RS_FAILURES or
RS_CORRECTED is answered 01 and changes nothing.

Requests that meet
~~~~~~~~~~~~~~~~~~

A ring access is performed in one clk_core cycle. Status events, counter
events and level changes from the data path can fall in the same cycle. The
outcomes are fixed as follows.

.. list-table:: Access and event in one clk_core cycle
   :header-rows: 1

   * - Register
     - Access and event
     - Outcome
   * - INTERRUPT
     - write of 1 to a bit and an event of the same bit
     - the bit stays set
   * - INTERRUPT
     - write of 1 to a bit and an event of another bit
     - the written bit is cleared and the other bit is set
   * - INTERRUPT
     - read and an event
     - the read returns the value before the event, and the bit is set
       after the cycle
   * - RS_FAILURES, RS_CORRECTED
     - read and an event
     - the read returns the count before the event, and the count restarts
       at 1, so the next read reports the event
   * - RS_FAILURES, RS_CORRECTED
     - event at a count of 255
     - the count stays at 255
   * - RS_FAILURES, RS_CORRECTED, ID, STATUS
     - write and an event
     - the write is ignored and the event counts as usual
   * - INTERRUPT_ENABLE
     - write while an event sets INTERRUPT
     - the interrupt level follows both one clk_core cycle later
   * - STATUS
     - read while a level changes
     - the read returns the level before the clk_core edge that ends the
       cycle
   * - CONTROL
     - write of a new stream select
     - the select changes at the end of the cycle. The TS FIFO samples it at
       the first byte of each packet from the RS decoder, so the change
       applies from the next such packet, and packets already in the FIFO
       are still sent
   * - CONTROL
     - write of 1 to bit 7
     - one relock request, whatever bits 2:0 hold. The stream select is
       written in the same access

RS_CORRECTED events can come in consecutive cycles, one for every corrected
byte, and each counts. Two ring accesses never meet in the core, because the
handshake carries one access at a time.

Resets seen at the ring
~~~~~~~~~~~~~~~~~~~~~~~

While rst_ring_n is asserted, RING_OUT_STROBE is low and bytes are not
forwarded. The delay line keeps sampling RING_IN during the reset, and the
release passes a two-flop synchronizer. If rst_ring_n rises in the clk_ring
cycle that ends at edge r, RING_OUT is driven again from edge r + 2, so the
bytes sampled from edge r - 6 on still leave. The remaining bytes of a frame
whose header did not leave pass unchanged, as a short burst does. Register
contents are kept across a ring reset, and a pending interrupt shows in the
status byte of the next frame that leaves whole.

While rst_core_n is asserted, bytes are forwarded and the registers hold
their reset values.

If either reset is released in the clk_ring cycle that ends at edge r, a
frame for node 5 whose header is sampled at edge r - 2 or later is served,
because its access starts at edge r + 2 or later, when both halves of the
handshake are out of reset. This includes a frame whose header arrives in the
first clk_ring cycle after the release (sampled at edge r + 1). A frame for
node 5 whose header was sampled earlier is not performed, and its header leaves with 11 if it leaves
at all. After either reset, the core performs an access only after it has
seen the ring side's request idle, so a request raised before the reset is
never performed after it. A core reset does not change the data byte of a
read answered 01, also when it is asserted as the header leaves, so the read
carries the value read before the reset.

A ring reset that cuts a frame for node 5 after its status byte has arrived
(sampled at edge k + 3 for a header sampled at edge k) leaves a write either
performed once, with its own address and data, or not performed, never
twice. Nothing of the frame is answered, because RING_OUT is silent during
the reset. If rst_ring_n is asserted before edge k + 4, the access never
starts and the write is not performed. If it is asserted after edge k + 5,
the write has been performed, because the core takes the request within
40 ns of edge k + 4 (see the handshake budget under "Frames"). If it is
asserted between edges k + 4 and k + 5, the outcome is free, since it
depends on where the assertion falls against the core's request
synchronizer. A read cut in the same way changes
no register, apart from RS_FAILURES and RS_CORRECTED, which are cleared
under the same rule without their value being returned. A ring reset that
cuts a frame before its status byte has arrived never starts the access.

Acquisition
-----------

From reset, or after a loss of lock, the block acquires in the order of the
table. Each STATUS bit changes when the unit that drives it reaches the
symbol, frame or byte named. Bits 0 to 2 come from frame sync, bit 4 from
carrier recovery and bit 3 from the deinterleaver, after the Viterbi decoder.

.. list-table:: STATUS during acquisition
   :header-rows: 1

   * - Bit
     - Rises
     - Falls
   * - 0 frame lock
     - at the sync word that confirms a candidate found exactly one frame
       (39,936 symbols) earlier, so one frame after the first sync word at
       the earliest
     - after 4 missed sync words in a row (INTERRUPT bit 0 is set), or two
       clk_core cycles after a relock write
   * - 1 superframe lock
     - at the first W2 after frame lock, in a frame whose sync word passed
       the check
     - with frame lock, on a relock, or when the identification field
       disagrees with the frame count
   * - 2 slot map valid
     - at the first symbol of the superframe after the one whose TMCC was
       decoded and accepted, which is 8 frames after the first W2 when that
       TMCC decodes
     - with superframe lock, or at the start of the second superframe in a
       row without a newly accepted map
   * - 3 output valid
     - when the first TMCC byte of the eighth decoded frame since the last
       restart leaves the Viterbi decoder
     - at a restart of the deinterleaver: a frame without decode, a map
       change, a frame out of sequence or a core reset
   * - 4 carrier lock
     - when 16 consecutive bursts after the first have a phase error below
       22.5 degrees, 18 bursts after the first one without noise and about
       30 at Es/N0 = 5 dB
     - after 4 consecutive bursts with larger errors, and when frame sync
       loses lock

The first TS packet leaves about 15 to 22 frames after the frame in which
frame lock rises (21 to 31 ms). It is 15 frames when lock is declared in the
first frame of a superframe, whose own W2 sets the position, and 23 - p frames
when lock is declared in frame position p (1 to 7) of the transmitted
superframe. The packets of the codewords sent in a frame leave while the frame
7 frames later arrives, and from then on every data slot of the selected
stream gives one packet a frame.

