Carrier recovery
~~~~~~~~~~~~~~~~

``carrier_recovery`` removes the carrier phase and frequency offset from the
tagged symbols of ``frame_sync``. A second-order loop measures the phase of
every burst, and a numerically controlled oscillator (NCO) derotates the
symbols. The symbol stream is delayed by one block (207 symbols) in M1, so that
each data symbol is derotated with the phase interpolated between the burst
before it and the burst after it. M1 holds I and Q only. The tag of each symbol
is made again as the symbol leaves the delay, from its place in the frame and
the data fields of its block, and the frame fields of every first sync symbol
are filled in from ``frame_sync``. Symbols keep their radius (64 nominal).

Symbol buffer
^^^^^^^^^^^^^

M1 (``symbol_buffer``, a ``sram_256x32``) holds 512 symbols of 8-bit I and Q,
two to a word. Symbol n goes to word n / 2 (modulo 256), the even symbol in
bits 15:0 and the odd one in bits 31:16, each with I in its upper byte. The
even symbol waits in a register and is written with its odd partner.

The symbol 207 places older is read 13 cycles after each write, so a symbol
leaves the unit 207 symbols plus 19 cycles after it arrives. The read waits for
the loop to finish the burst just received. Each read fetches the whole word,
which is registered as it arrives from the macro, and the half is chosen after
that register, so every word is read twice. The word read is still at least
305 writes away from being overwritten. The first 207 symbols after reset fill
the buffer and give no output.

Tags
^^^^

The tag of a symbol follows from its place in the frame, so the unit keeps
only what places the symbols and what the slot map adds. This takes about 80
flip-flops, where a 16-bit tag for each of the 512 symbols would take 8,192.

At the input two kinds of record are kept:

* The write addresses of the last first sync symbol (kind 1, first set), where
  a frame opens, and of the first symbol with tag 0 after it, where the frame
  closes (a relock, a lost frame or a failed confirmation). A frame can open
  and close within one block, but two opens or two closes are at least a
  frame apart, so one address of each is enough.
* The fields of each block, taken from its first two data symbols: the first
  flag and code of the first symbol, whether that symbol's fields are set, and
  whether the second symbol's are. The fields of two blocks are kept, by block
  parity.

At the output a position counter follows every read, also before the buffer is
full. It starts at header symbol 0 when the read reaches the address where a
frame opens, counts the 192 header symbols and then blocks of 207 symbols from
block 0. The block's fields are copied when the count enters the block, because
the block after next writes its parity again and can do so before the block's
last data symbol has been read. The tag is then made as the table gives. Every
tag is 0 from the address where a frame closes to the next one where a frame
opens, and from reset to the first frame.

.. list-table:: Tags made after the delay
   :header-rows: 1

   * - Place in the frame
     - Kind
     - Other fields
   * - header symbol 0
     - 1
     - first set
   * - header symbols 1 to 31
     - 1
     - zero
   * - header symbols 32 to 171
     - 2
     - zero
   * - header symbols 172 to 191
     - 3
     - zero
   * - block symbol 0
     - 4
     - the first symbol's first flag and code, slot time block / 4, or zero
       where the first symbol's fields were zero
   * - block symbols 1 to 202
     - 4
     - first clear, the code and slot time block / 4, or zero where the second
       symbol's fields were zero
   * - block symbols 203 to 206
     - 5
     - zero

Only the kind, the first flag and whether the fields apply travel down the
derotator pipeline with the symbol. The code and slot time are added as the tag
is registered at the output. They change only when the count enters the next
block, and the four bursts at the end of every block keep the last data symbol
of a block clear of that change by at least one cycle.

The slot time is block / 4, because a slot of 812 data symbols is exactly four
blocks. The second symbol's fields are kept apart from the first's, because
``frame_sync`` drops its slot map after the first data symbol of a frame whose
superframe identification disagrees with the frame count. A slot map can give
code 0 in slot 0 with the first flag clear, and such fields read as zero. They
are made again as zero, which is the same tag.

Phase measurement
^^^^^^^^^^^^^^^^^

The burst bits come from the PRBS 1 + x^14 + x^15, loaded with 100101010000000
at the first burst symbol after a first sync symbol (tag kind 1 with first set)
and advanced by one bit for each burst symbol. The first bit is the XOR of
stages 14 and 15 of the loaded register, which is 0. The four burst symbols,
each negated where its bit is 1, are summed, and a vectoring CORDIC (a fold
into the right half plane and 11 iterations, 2^-14 turn) finds the angle of
the sum. The angle belongs to the burst centre, half a symbol after burst
symbol 1. The phase error is the angle less the loop's prediction for that
point, truncated to 12 bits (2^-12 turn, 0.088 degrees).

The prediction comes from an input NCO, which advances by the loop frequency at
every symbol. Phases are 26-bit words in 2^-26 turn. The frequency is a 19-bit
signed word in 2^-26 turn a symbol, which gives steps of 0.43 Hz and a range of
+-112 kHz.

Loop
^^^^

For burst m with phase error e, the loop computes a slope s = f + g e for the
block that ends with the burst, where f is the loop frequency, and a new
frequency f + h e. The corrected phase at the burst centre is the prediction
plus 207 g e, so the derotator reaches it exactly by following slope s across
the block. Its start phase at the first data symbol is the input NCO phase at
data symbol 16 of the same block, less 16 f, plus 2.5 g e. The gains change
after a restart, which keeps the frequency.

.. list-table:: Loop gains
   :header-rows: 1

   * - Burst after a restart
     - g (per symbol)
     - h (per symbol)
     - Phase gain per burst
     - Frequency gain per burst
   * - 1st
     - phase set to the measurement
     - 0
     - 1
     - 0
   * - 2nd to 8th
     - 2^-8
     - 2^-9
     - 0.81
     - 0.40
   * - 9th and later
     - 2^-10
     - 2^-13
     - 0.20
     - 0.025

With the later gains the closed loop has a complex pole pair of radius 0.89
per burst, which is a time constant of about 9 bursts. The frequency saturates
at its range. A restart happens at every symbol with tag 0, which
``frame_sync`` sends before the sync word that confirms its lock and after a
loss of lock.

The phase error is registered 13 cycles after the last burst symbol, and the
derotator's start phase and slope for the next block are written exactly 2
cycles after it. An assertion checks that every update of the start phase and
slope comes 2 cycles after a registered phase error, and that no update comes
otherwise. The input NCO takes its correction and the new frequency at data
symbol 15 of the next block, which is at least 16 cycles after the burst.

Derotation
^^^^^^^^^^

The derotator NCO is loaded at the first data symbol of each block with the
phase interpolated for that symbol and then advances by the slope s. At the
first sync symbol of a frame its slope becomes the loop frequency, so the
header is derotated by extrapolation from the last burst of the previous frame.

A frame that opens with no burst measured since the last restart has no burst
before its header. This is the frame in which frame lock is declared, also
after a relock. Its header is derotated from its own W1 instead. As the sync
symbols arrive, they are summed in two halves (symbols 0 to 15 and 16 to 31),
each negated where its bit of W1 is 1, in the burst sum registers, which are
13 bits wide. The CORDIC, which is idle during the header and works on 14-bit
x and y, finds the angle of each half, the second one starting at minus the
first so that it ends as the difference d. The derotator is loaded at header
symbol 0 with the first angle less 15d/32, the phase extrapolated to that
symbol, and advances by d/16 a symbol, limited to 2.8 degrees, until the first
data symbol loads it. The estimate is ready about 16 cycles after sync symbol
31, long before header symbol 0 leaves M1. A restart before it is ready
discards it, and that header is derotated as any other. Until the first frame
opens, the derotator runs freely with its last slope (zero after reset, which
passes the symbols unrotated).

.. list-table:: Lock frame estimate, model, offsets from -69.7 to +69.7 kHz at every phase
   :header-rows: 1

   * - Es/N0
     - Phase error over the TMCC field
     - Lock frames with a TMCC byte wrong after the Viterbi decoder
   * - no noise
     - 4.7 degrees at most
     - none
   * - 8 dB
     - 33 to 35 degrees rms, 54 to 57 degrees rms at the last TMCC symbol
     - 10 to 13 %, with 1 to 7 of the frame's 8 bytes wrong

Without noise the error comes from the 8-bit quantization of the sync
symbols. In noise it comes from the slope that 32 symbols can measure, so it
does not depend on the offset. RS(64,48) still corrects such a frame when the
other seven frames of the superframe add few enough byte errors.

The derotator phase is rounded to 1/512 turn (0.70 degrees). A quarter turn is
removed by exchanging I and Q and negating products, and the rest by a table
of 65 cosine and sine values (256 for one) and four products. The sums are
rounded and saturated to 8 bits.

Pipeline and timing
^^^^^^^^^^^^^^^^^^^

Every stage holds at most one adder or one 8 by 10 bit multiplier, and no
phase sum is wider than 14 bits in one cycle, so that each stage fits the
12 ns cycle at the slow corner as ripple adders. The 26-bit phase sums are
therefore cut into parts.

.. list-table:: Split phase sums
   :header-rows: 1

   * - Sum
     - Parts (bits, low first)
     - Timing
   * - input NCO
     - 9, 9, 8
     - the low part in the symbol's cycle, each higher part one cycle later
       with the carry of the part below
   * - reference phase, prediction
     - 9, 9, 8
     - read from the input NCO in the same order, written 2 cycles after
       data symbol 16 and burst symbol 1
   * - corrected step (correction plus frequency)
     - 9, 9, 8
     - gain state, update state and the cycle after
   * - start phase, slope, new frequency
     - 14 and 12, 10 and 10, 13 and 8
     - gain state and update state
   * - derotator NCO
     - 8, 8, 10
     - all parts at every symbol, with the carries between them held in
       registers

The loop gain 207 is formed as 3 x 64 + 15, with 3e and 15e in the error state
and their sum in two parts. The CORDIC angle starts at minus the prediction in
the fold step, so that it ends as the phase error and the error state needs no
subtraction. The prediction is written 2 cycles after burst symbol 1, in time
for the fold, which comes at least 3 cycles after it. The derotator NCO's held
carries are added to its top ten bits where the phase is rounded. The
multipliers take the 8-bit symbols, exchanged in odd quadrants. The signs of the quarter turn are applied
in the final sums by inverting products, with their carries in the rounding
constant. None of this changes an output or its cycle.

Frame fields
^^^^^^^^^^^^

``frame_sync`` decides the frame position only at symbol 192, after the
frame's first sync symbol has left it, and sends that symbol (kind 1, first
set) with its fields at 0. When the symbol leaves this unit, its bits 11:10
(decode, map change) and 8:4 (superframe count, frame position) are taken from
``frame_fields`` in the cycle that loads ``out_tag``. At that point
``frame_sync`` has passed symbol 207 of the same frame and has not reached the
next frame, so the fields are final. Every other field is made as "Tags"
gives. While ``frame_sync`` searches, no symbol has kind 1 with first set, so
nothing is replaced.

Lock
^^^^

``carrier_lock`` rises when 16 consecutive bursts after the first have a phase
error below 1/16 turn (22.5 degrees) in magnitude. It falls after 4
consecutive bursts with larger errors and at a restart.

.. list-table:: Loop performance, bit-true model, 15 kHz offset
   :header-rows: 1

   * - Es/N0
     - Bursts from the first to ``carrier_lock``
     - Derotation error, rms of 203-symbol means
   * - no noise
     - 18
     - 0.09 degrees
   * - 12 dB
     - 18
     - 2.1 degrees
   * - 8 dB
     - 26
     - 3.3 degrees
   * - 5 dB
     - 30
     - 4.6 degrees

The phase advance between bursts must stay within half a turn, so without
noise the pull-in range is +-69.7 kHz, half the burst rate of 139.4 kHz. At
Es/N0 = 8 dB the pull-in range is +-50 kHz. Beyond it the first frequency
measurements can wrap past the half turn, and the loop can settle on the alias
139.4 kHz away and report lock, since the bursts cannot tell the two apart. A
model of the loop's equations from zero frequency (``model/pull_in.py``, run by
``make model-margins``) settled on the alias in 2 and 3 of 1,000,000
acquisitions at +50 and -50 kHz, in none of 100,000 at +-45 kHz, and in 0.02 %
at +-55 kHz, 1.3 % at +-60 kHz and 35 % at +-68 kHz. The bit-true model of the
table above locked at -20 kHz and +20 kHz (Es/N0 = 8 dB). At 75 kHz it locked
to the alias and reported lock, so offsets beyond the range are not detected.
The +-20 kHz of the tuner is well inside.

Reset and bad input
^^^^^^^^^^^^^^^^^^^

After reset both NCOs and the frequency are zero, ``carrier_lock`` is low and
no output is valid until the buffer is full. A burst of zero amplitude gives an
arbitrary phase error, which the loop treats as noise. Assertions flag a burst
or header sum that ends while the CORDIC is busy, a header that leaves M1 before
its estimate is ready, a correction applied before it is ready, a block that reaches the
derotator before its burst was measured and a start phase and slope written
other than 2 cycles after a phase error. The block assertion would fire for a
read delay below 13 cycles at one symbol a cycle. Further
assertions flag a frame that opens or closes again before the read reaches the
address of the last one, and a code that differs between the first two data
symbols of a block.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk_core and its asynchronous reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates and of M1's write gate
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_tag``
     - in
     - 1, 8, 8, 16
     - tagged symbols from ``frame_sync`` (tag bits 2:0 are not used)
   * - ``frame_fields``
     - in
     - 7
     - decode, map change, superframe count and frame position of the frame
       in progress, from ``frame_sync``
   * - ``out_valid``, ``out_i``, ``out_q``, ``out_tag``
     - out
     - 1, 8, 8, 16
     - derotated symbols to ``branch_metric``
   * - ``carrier_lock``
     - out
     - 1
     - status level

Verification
^^^^^^^^^^^^

The unit was checked with a testbench that compares every output symbol and
tag with the bit-true Python model and checks ``carrier_lock`` at every burst.
Its input is the model output of ``frame_sync``, symbols and ``frame_fields``,
for frames with a carrier phase of 37 degrees and an offset of 15 kHz. The
error vector magnitude (EVM) is measured on data symbols where the loop has
settled, against the sent symbols rounded to radius 64. The 8-bit quantization
of the input alone gives 0.63 %. The testbench also checks the first sync
symbol of the first frame 0 after frame lock, and of the 7 frames after it,
against the frame number sent: each must leave with kind 1, first set and the
frame's position in the superframe, starting at 0.

A second testbench connects the two units as ``vitrel_dem`` does, drives
``frame_sync`` with the same stimulus and compares the output of
``carrier_recovery`` with the model. It covers the timing between
``frame_fields`` and the buffer, which the first testbench takes from the
model. It ran the map, carrier, acquire and candidate runs (see the frame sync
section), and map and acquire with a symbol in every cycle, without a
mismatch and with every checked first sync symbol correct.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Symbols
     - Covers
     - EVM
   * - carrier, 1 to 4 cycles apart and every cycle
     - 289,488
     - acquisition, a 180 degree phase step, loss and return of lock
     - 1.13 %
   * - map
     - 2,126,544
     - frame lock loss and ``relock_request`` upstream, restarts
     - 1.07 %
   * - noise, Es/N0 = 12 dB
     - 249,552
     - tracking in noise
     - 25.37 % (25.12 % with the true carrier removed)
   * - acquire
     - 449,232
     - lock declared in the header of a frame 0, which leaves with position 0
     - 1.08 %
   * - candidate
     - 449,232
     - a tagged first sync symbol whose confirmation fails, then lock
     - 1.08 %

All runs matched the model in every output. The derotation of a lock frame's
header from its own W1 is not covered by these runs or by the comparison
below. The pipeline for timing was also
checked against the previous design by running both side by side on all five
runs, with the stimulus gaps and with a symbol in every cycle. Every output,
``carrier_lock`` and the loop registers (input NCO, frequency, start phase,
slope, reference phase, prediction, phase error and derotator phase) agreed in
every cycle once each split sum was complete. The identities behind the split
sums, the frequency limit and the loop gain were proven with the Yosys SAT
solver. The quarter turn was simulated for every symbol pair and quadrant with
72 pairs of cosine and sine values, among them 256 and 0, 181 and 181, and 511
and 511.

The buffer of two symbols a word and the tags made after the delay were
checked in the block testbench. A simulation copy of the unit kept every
incoming tag and symbol beside M1 and compared them with the symbol read and
the tag made for it, at every symbol of the workload and modes runs (about 0.8
and 2.0 million symbols, with two frame closes). All matched. No run has a
frame whose slot map is dropped after its first data symbol, so the second
symbol's flag never differed from the first's. The unit testbench runs above
were made with one symbol a word in M1 and have not been repeated since.

A synthesis of the unit alone (Yosys, tt Liberty, before scan) gives 5,322
cells besides M1, of which 851 are flip-flops, with 19 clock gates.
