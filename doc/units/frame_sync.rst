Frame sync
~~~~~~~~~~

``frame_sync`` finds the frame in the symbol stream from ``timing_recovery``,
tags every symbol with its place in the frame and keeps the slot map that the
TMCC announced for the current superframe. Symbols leave the unit unchanged, 5
clock cycles after they arrive, with a tag as defined in the "Symbol tag" table
of the specification. The frame fields of that table (decode, map change,
superframe count and frame position) are not put on the first sync symbol here.
They are presented on ``frame_fields``, and ``carrier_recovery`` writes them
into the first sync symbol one block later. The unit accepts one symbol in
every cycle.

Frame search and lock
^^^^^^^^^^^^^^^^^^^^^

Each symbol is multiplied by the conjugate of the symbol before it. The product
keeps the modulation and loses the carrier phase, and a carrier offset of
20 kHz turns it by only 0.25 degrees. The unit keeps the sign of the real part,
computed from the six most significant bits of I and Q. The signs of the last
31 symbol pairs are compared with the pattern that W1 gives, and the number of
pairs that agree (0 to 31) is the correlation.

.. list-table:: Correlation thresholds
   :header-rows: 1

   * - Threshold
     - Agreements
     - Used for
   * - detect
     - 29 or more
     - a new candidate while searching, and its confirmation
   * - check
     - 24 or more
     - the sync word at its expected place while locked

A candidate found while searching is confirmed only if the detect threshold is
passed again exactly 39,936 symbols later. ``frame_lock`` rises at that symbol,
so you get frame lock one frame after the first sync word at the earliest.
While the candidate waits for confirmation, other peaks are ignored, and a false
candidate therefore costs one frame. For random BPSK data the detect threshold
is passed by chance about once in 100 frames. At Es/N0 = 5 dB the true sync word
passes it in about 97 % of frames and at 3 dB in about 65 %, from the binomial
distribution of pair errors.

While locked, the correlation is checked at the last symbol of each expected
sync word. After 4 consecutive misses, frame lock falls, ``lock_lost_event``
pulses for one cycle and the search starts again. A ``relock_request`` pulse
drops lock in the cycle after it and starts the search without
``lock_lost_event``.

Tags
^^^^

Tagging starts with the first symbol of the sync word that confirms a
candidate, so the frame in which lock is declared is tagged from its first
symbol. Every symbol before it, during search and confirmation, has tag 0. If
the confirming sync word fails the detect threshold, the tags return to 0
after its symbol 31, as they do at a loss of lock. Downstream units then see a
first sync symbol with decode 0, 31 more sync symbols and tag 0 after them.
When lock falls, the tags return to 0 at once.

The first sync symbol of a frame leaves with kind 1, first set and all other
bits 0. Data symbols carry kind 4 in every tagged frame. Their modulation
code, slot time and first flag are set only in frames with decode. The first
flag marks the first symbol of each group, where a group is k slot times of
one modulation code, counted from the start of the code's run.

Superframe position
^^^^^^^^^^^^^^^^^^^

The superframe identification is detected coherently, against a reference
that follows the carrier through the header. The unit sums the W1 symbols,
weighted by the sync bits, into a reference vector. From the first TMCC symbol
to the last identification symbol it projects every symbol on the multiple of
45 degrees nearest to the reference and takes the sign of the projection as
the symbol's BPSK decision. The symbol, with its sign corrected, then goes into
the reference as an exponentially weighted mean: at each symbol the reference
loses one eighth of itself and gains the symbol. The W1 sum has faded after
about 40 TMCC symbols, and from then on the reference lags the carrier by 10 or
11 symbols, which is 9.5 degrees at 69.7 kHz, the noise-free limit of the
pull-in range of carrier recovery. The projections of the 20 identification symbols on the
tracked direction are weighted by the bits of W2 and summed. A positive sum
means W2 and therefore frame 0. The decision is used only in frames whose sync
word passed the check threshold, and it takes effect one symbol after the
field.

.. list-table:: Identification decisions
   :header-rows: 1

   * - State
     - Field seen
     - Result
   * - ``superframe_lock`` low
     - W2
     - frame position set to 0 and ``superframe_lock`` set
   * - locked, frame position 0
     - W2
     - none
   * - locked, frame position 1 to 7
     - W2
     - ``superframe_lock`` cleared
   * - locked, frame position 0
     - complement
     - ``superframe_lock`` cleared
   * - locked, frame position 1 to 7
     - complement
     - none

A bit-true model of this arithmetic gives the margins below over the whole
noise-free pull-in range. It was run with symbols at radius 64 quantised to 8 bits, at
offsets from -69.7 to +69.7 kHz in steps of 0.5 kHz and carrier phases every 3
degrees, for W2 and for its complement, with symbols in every cycle and with
gaps between them. The amplitude fraction is the identification sum divided by
the sum that symbols lying exactly on the chosen directions would give.

.. list-table:: Identification margin over the noise-free pull-in range (model)
   :header-rows: 1

   * - Input
     - Decisions
     - Wrong
     - Least amplitude fraction
   * - no noise
     - 205,200
     - 0
     - 0.90
   * - Es/N0 = 8 dB
     - 4,104,000
     - 0
     - 0.59

The tracking takes one symbol in every cycle, with one adder in each stage and
none wider than 14 bits. The step of a symbol (the sign-corrected symbol less
one eighth of the reference) is registered at that symbol and added into the
reference at the next. The magnitudes of the reference, in ones' complement
with two bits dropped, and five times each magnitude are registered at the
following symbol, and the comparison that picks the direction at the one after
that. A symbol is therefore decided on a reference that holds the symbols up
to 4 before it, or up to 5 before it when symbols arrive in every cycle. The
projection of each symbol is formed one pipeline stage before the sums, and
the sign of the W2 bit is applied there by inversion with a carry in. The bits
of W1 and W2 and the first-symbol flag of a field are looked up one symbol
ahead, with the field counter.

The frame position counts the tagged frames and wraps from 7 to 0, when the
superframe count (modulo 4) advances. A position set by W2 applies to the
frame that carries that W2, whose first sync symbol has already left the unit.
This is why the frame fields travel on their own port.

Frame fields
^^^^^^^^^^^^

``frame_fields`` holds the fields of the frame whose header is passing. They
are set at its first sync symbol, and the position is set to 0 at symbol 192
when W2 is found. ``carrier_recovery`` reads them as that first sync symbol
leaves it, when this unit has passed symbol 207 of the same frame. The first
frame 0 after lock therefore leaves carrier recovery with position 0, even when
its own header declares lock, and its TMCC is the first that the deinterleaver
can collect. With a decodable TMCC, decode begins 8 frames after the first W2
that the unit sees.

.. list-table:: Frame fields
   :header-rows: 1

   * - Bits
     - Field
     - Set
   * - 6
     - decode, equal to ``map_valid``
     - at the first sync symbol, cleared at once with ``map_valid``
   * - 5
     - map change
     - at the first sync symbol
   * - 4:3
     - superframe count
     - at the first sync symbol
   * - 2:0
     - frame position
     - at the first sync symbol, and to 0 by W2 at symbol 192

Because decode follows ``map_valid``, a frame whose lock or map is lost before
its first sync symbol leaves ``carrier_recovery`` is not decoded. This covers
a loss of lock at symbol 31, ``relock_request`` and a disagreeing
identification at symbol 192. After a loss of lock the other fields keep
their values until the next frame is opened. In a frame whose sync word misses
the check threshold the identification is not used, so the position simply
counts on.

Slot map
^^^^^^^^

``rs_decoder`` delivers the TMCC of superframe N as 48 bytes and then
``tmcc_done``. The unit keeps bits 2 to 0 of each byte (the modulation code)
and checks the map while it arrives. A result is accepted when all of these
hold at ``tmcc_done``:

* ``tmcc_ok`` is high,
* exactly 48 bytes came, with ``tmcc_index`` 0 to 47 in order,
* no byte has code 7, and every run of one code is a multiple of its group size,
* ``tmcc_superframe`` equals the unit's superframe count, and ``superframe_lock``
  is high.

The accepted map is adopted at the first symbol of superframe N + 1, so it must
be complete before that symbol. A result that completes in the same cycle as
that symbol is dropped. A new byte after an accepted result discards it.

.. list-table:: Map at the first frame of a superframe
   :header-rows: 1

   * - Condition
     - ``map_valid`` and decode
     - Map change bit
   * - accepted map
     - 1
     - 1 if its codes differ from the map in use or no map was in use
   * - no accepted map, a map in use that was adopted for the last superframe
     - 1, the map is kept
     - 0
   * - no accepted map, a map already kept once or none in use
     - 0
     - 0

The map change bit is set only on the first sync symbol of the superframe that
adopts the map. Loss of frame lock, ``relock_request`` and loss of
superframe lock clear ``map_valid`` at once. The stream index bits of the TMCC
are not used here.

Reset and bad input
^^^^^^^^^^^^^^^^^^^

After reset the unit searches, all status outputs and ``frame_fields`` are low
and no map is held.
The symbol pipeline registers carry no reset, because their valid bits have
one. A map with code 7, a run that is not a multiple of its group size, bytes
out of order, a wrong superframe number or ``tmcc_ok`` low leave the previous
state unchanged, apart from discarding a waiting map. Assertions flag a slot
time beyond 47, an illegal field code and an illegal search state.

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
     - test enable of the clock gates
   * - ``in_valid``, ``in_i``, ``in_q``
     - in
     - 1, 8, 8
     - symbols from ``timing_recovery``
   * - ``out_valid``, ``out_i``, ``out_q``, ``out_tag``
     - out
     - 1, 8, 8, 16
     - tagged symbols to ``carrier_recovery``
   * - ``frame_fields``
     - out
     - 7
     - decode, map change, superframe count and frame position of the frame
       in progress, to ``carrier_recovery``
   * - ``tmcc_valid``, ``tmcc_data``, ``tmcc_index``, ``tmcc_superframe``
     - in
     - 1, 8, 6, 2
     - TMCC bytes from ``rs_decoder``
   * - ``tmcc_done``, ``tmcc_ok``
     - in
     - 1, 1
     - end of a TMCC result and its outcome
   * - ``relock_request``
     - in
     - 1
     - pulse, restarts the search
   * - ``frame_lock``, ``superframe_lock``, ``map_valid``
     - out
     - 1
     - status levels, updated with the output symbol that changes them
   * - ``lock_lost_event``
     - out
     - 1
     - one-cycle pulse when 4 sync words were missed

Verification
^^^^^^^^^^^^

The unit was checked with a testbench that compares every output symbol, its
tag, ``frame_fields`` and the status outputs with a bit-true Python model. The
model's tags were checked separately against the frame layout and the maps
sent. The frames carry W1, random BPSK TMCC, the identification field, QPSK and
TC8PSK data and the bursts, with a carrier phase of 37 degrees and an offset of
15 kHz. Symbols arrive 1 to 4 cycles apart, and in one run in every cycle. In
the acquire and candidate runs the model returns each superframe's TMCC to the
unit once the frame fields at carrier recovery's output show a complete
superframe from position 0, as the deinterleaver collects it. The frame
position that reaches the output of ``carrier_recovery`` is checked in its own
section.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Symbols
     - Covers
     - Result
   * - map, and map with a symbol in every cycle
     - 2,126,544
     - lock, superframe lock, three adopted maps (change, no change, change),
       five rejected TMCC results, a kept map, a cleared map, identification
       disagreements both ways, lock loss after 4 corrupted sync words,
       ``relock_request``
     - no mismatch
   * - carrier
     - 289,488
     - lock with a phase step of 180 degrees
     - no mismatch
   * - noise
     - 249,552
     - lock at Es/N0 = 12 dB
     - no mismatch
   * - acquire
     - 449,232
     - lock declared in the header of a frame 0, the first decode 8 frames
       later
     - no mismatch
   * - candidate
     - 449,232
     - confirming sync word lost after its first sync symbol was tagged, lock
       on the next candidate
     - no mismatch

The pipeline for timing was checked against the previous design by running
both side by side on all five runs, with the stimulus gaps and with a symbol in
every cycle. Every output, ``frame_fields``, the status outputs and the
correlation sums agreed in every cycle. The identities behind the changed
arithmetic were proven with the Yosys SAT solver.

The Python model was also run from lock in each of the eight frame positions
with the TMCC returned as above. Decode begins 8 frames after the first W2 in
every case, where the unit with the fields on the first sync symbol's own tag
took 16.

Synthesis with the Yosys command of the RTL rules gives 2,433 cells (tt
Liberty, before scan), of which 651 are flip-flops, with 11 clock gates.
