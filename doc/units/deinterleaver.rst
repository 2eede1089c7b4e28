Deinterleaver
~~~~~~~~~~~~~

The deinterleaver (``deinterleaver``) undoes the inter-frame interleaver. Byte
b of the slot s codeword of frame f arrives as byte b of slot s in frame
f + (b mod 8), so the unit writes every decoded byte to the chip's stream
memory and reads each codeword back once slot s of frame f + 7 is complete.
The last eight received frames are held in the memory, and the unit keeps
only a few bytes in flip-flops.

Stream memory map
^^^^^^^^^^^^^^^^^

Each received frame is written into one of eight frame buffers, chosen by its
frame position p (0 to 7). A buffer holds the 48 slots of 203 bytes of one
frame, 9,744 bytes, without gaps, and the buffers follow each other from
address 0. The 8 TMCC bytes of every frame go above them, into one of two
TMCC buffers chosen by bit 0 of the superframe count c. Every byte has a byte
address A. It sits in word A / 4, in lane A mod 4 (lane j in bits 8j + 7 to
8j).

.. list-table:: Stream memory byte address
   :header-rows: 1

   * - Byte
     - Byte address A
     - Words
   * - Data byte b of slot s, frame position p
     - 9,744p + 203s + b
     - 0 to 19,487 (2,436 a buffer, buffer p from word 2,436p)
   * - TMCC byte i, frame position p, superframe count c
     - 77,952 + 64 (c mod 2) + 8p + i
     - 19,488 to 19,519

The unit therefore drives word addresses 0 to 19,519 only. The eight frames
take 77,952 bytes, and with the TMCC buffers the unit needs 19,520 words
(78,080 bytes), within the 19,968 words of a 78 KB memory. Data bytes with a
slot number above 47 are ignored, so no input can move an address beyond
word 19,519.

Writes
^^^^^^

Bytes are packed four to a word as they arrive. A word is complete with the
byte that fills its lane 3, or with byte 202 of a slot. The lower lanes come
from a three-byte shift register of the incoming bytes, and the lanes above
the last byte are written as zero. The word and the byte's offset in its
buffer (203s + b) are registered, the buffer's base is added in the next
cycle, and SM_WR_EN is high in the cycle after that, two cycles after the
byte. SM_WR_DATA is loaded one cycle ahead of SM_WR_ADDR, which is safe
because bytes arrive at most one in four cycles.

A slot is 203 bytes, so unless s mod 4 is 3, the last word of slot s also
holds the first bytes of slot s + 1. That word is written at byte 202 of slot
s and again when slot s + 1 fills it, with the same bytes of slot s taken
from the shift register. If slot s + 1 is a dummy slot, the first write
stands. The lanes of a dummy slot, or of a slot before which a slot was cut
short, hold undefined values, and no complete codeword is read from them.

Codeword output
^^^^^^^^^^^^^^^

When byte 202 of slot s of frame g is written, the data codeword of slot s of
frame g - 7 is complete and joins a queue of two entries. An entry holds the
slot, the superframe count of frame g - 7 (the count of frame g, less one
unless g is at position 7) and the buffer of frame g - 7 (position of g plus
one). Byte b of the codeword is read from buffer (g - 7 + b) mod 8.

The sequencer takes one codeword at a time, waiting data codewords first and
the TMCC codeword when no data codeword waits. It steps once a cycle. At step
k it reads the word that holds byte k, and at step k + 3 it sends byte k from
one of four byte registers, chosen by k mod 4. Each byte register is loaded
at the clock edge where its read data arrives, with the lane of byte k.

Step 3 waits until ``rs_ready`` is high, so the first byte of a codeword
(``codeword_first``) leaves in the cycle after a cycle with ``rs_ready``
high. The other 202 bytes of a data codeword, or 63 of a TMCC codeword, follow
on consecutive cycles whatever ``rs_ready`` does. ``codeword_kind``,
``codeword_slot`` and ``codeword_superframe`` hold their values for the whole
codeword. A TMCC codeword has slot 0.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Value
   * - Last byte of a slot to ``codeword_first``, idle unit, ``rs_ready`` high
     - 6 cycles
   * - Gap between two codewords sent back to back
     - 4 cycles
   * - Stream memory accesses of a data slot
     - 51 or 52 writes, 203 reads
   * - Stream memory rate, TC8PSK, 48 slots a frame
     - 0.021 writes and 0.085 reads a cycle
   * - Queue
     - 2 waiting data codewords, plus the one being sent
   * - Cells (Yosys, tt library)
     - 1,084, of which 230 flip-flops and 12 clock gates

The queue overflows only if ``rs_ready`` holds a codeword for more than about
two slot times, which a simulation assertion flags as a design error.

Ordering in the stream memory
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The unit writes at most one word and reads at most one word a cycle. Bytes
arrive at most one in four cycles, so writes are at least four cycles apart,
and a read is issued only in a cycle where the sequencer steps.

A data codeword is queued with byte 202 of its slot in frame g. The word that
holds that byte is written two cycles later, and the codeword's first read of
the same buffer (byte 7) is driven at least eight cycles after the write, so a
word is never read before it is written. While frame g is received, writes go
to buffer g mod 8 only. The codeword of slot s of frame g - 7 reads that
buffer only for the bytes with b mod 8 = 7, of which byte 199 is the last.
Their words lie wholly inside slot s, because a word that holds byte 199 ends
at byte 202 at the latest. The writes that follow in frame g belong to slot
s + 1 and later, and the word that slot s shares with slot s + 1 holds bytes
200 to 202 at most, which are read only in frames g + 5 to g + 7. A word of
buffer (g - 7) mod 8 is overwritten only when slot s of frame g + 1 arrives, a
frame later. A TMCC codeword is read after byte 7 of frame position 7, and the
next superframe writes the other TMCC buffer. The unit therefore never drives
a read and a write of the same word at the same edge, as long as ``rs_ready``
never holds a codeword long enough to overflow the queue.

Restart and fill
^^^^^^^^^^^^^^^^

The frame fields are taken from ``byte_frame`` with the first TMCC byte of
every frame (``byte_first`` with kind 1). A frame is in sequence when its
superframe count and frame position, read as one 5-bit number, are one more
than those of the frame before. The unit restarts at the first TMCC byte of a
frame in any of these cases:

* the first frame after a core reset,
* decode = 0, in which case the frame is not counted,
* map change = 1,
* a frame out of sequence.

A restarted frame with decode = 1 counts as the first written frame, and each
following frame in sequence counts one more. ``output_valid`` rises with the
first TMCC byte of the eighth counted frame and falls with the restart.
While it is high, every completed slot queues the codeword of the frame seven
back, whose bytes were all written since the restart. While it is low no data
codeword is queued, so stale stream memory never reaches the RS decoder as
data.

A restart also empties the queue and drops a data codeword that has not sent
its first byte, because the new frame can overwrite words that it has not
read yet. A codeword whose first byte has been sent is completed, which takes
at most 203 cycles. Its remaining reads all come before the new frame can
write the same words.

TMCC codewords
^^^^^^^^^^^^^^

The 8 TMCC bytes of every frame are written whatever the decode flag, into
the TMCC buffer chosen by bit 0 of the superframe count. When byte 7 of frame
position 7 is written and every frame from position 0 of that superframe
arrived in sequence, the 64 bytes are sent as one TMCC codeword (kind 1) with
``codeword_superframe`` set to that superframe's count. TMCC collection
restarts only with a frame out of sequence or a core reset. A waiting TMCC
codeword survives a restart of the data path.

Reset and bad input
^^^^^^^^^^^^^^^^^^^

During a core reset all SM\_ outputs are zero, ``codeword_valid``,
``codeword_first``, ``codeword_last`` and ``output_valid`` are low, and the
queue, the waiting TMCC codeword and the frame count are cleared. The stream
memory is not cleared. The fill rule above keeps its old contents out of the
output.

The unit expects bytes 0 to 202 of every slot in order, and the 8 TMCC bytes
of every frame. A slot that stops early is never queued. A missing byte inside
a slot shifts the packing of that slot, and the RS decoder will then flag the
codeword as uncorrectable. Simulation assertions flag a queue overflow, a
TMCC codeword overwritten before it was sent and two words packed in
consecutive cycles.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and its reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``byte_valid``, ``byte_data``
     - in
     - 1, 8
     - decoded byte from the traceback
   * - ``byte_kind``
     - in
     - 2
     - 1 TMCC, 2 data
   * - ``byte_first``
     - in
     - 1
     - first TMCC byte of a frame, or first byte of a slot
   * - ``byte_slot``, ``byte_index``
     - in
     - 6, 8
     - slot time, and byte index (0 to 202, or 0 to 7 for TMCC)
   * - ``byte_frame``
     - in
     - 8
     - decode, map change, superframe count and frame position, read with the
       first TMCC byte
   * - ``sm_wr_en``, ``sm_wr_addr``, ``sm_wr_data``
     - out
     - 1, 15, 32
     - stream memory write, from flip-flops
   * - ``sm_rd_en``, ``sm_rd_addr``
     - out
     - 1, 15
     - stream memory read, from flip-flops
   * - ``sm_rd_data``
     - in
     - 32
     - read data, registered at the second edge after the address
   * - ``rs_ready``
     - in
     - 1
     - a codeword may start
   * - ``codeword_valid``, ``codeword_data``
     - out
     - 1, 8
     - codeword byte
   * - ``codeword_first``, ``codeword_last``
     - out
     - 1, 1
     - first and last byte of a codeword
   * - ``codeword_kind``
     - out
     - 2
     - 1 TMCC (64 bytes), 2 data (203 bytes)
   * - ``codeword_slot``, ``codeword_superframe``
     - out
     - 6, 2
     - slot, and superframe count of the frame that sent the codeword
   * - ``output_valid``
     - out
     - 1
     - eight frames written since the last restart
