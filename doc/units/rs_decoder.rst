RS decoder
~~~~~~~~~~

The RS decoder (``rs_decoder``) corrects the RS(204,188) data codewords and
the RS(64,48) TMCC codewords that the descrambler delivers, and turns them
into transport packets and TMCC results. Both codes are RS(255,239) over
GF(256) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 and roots alpha^0 to
alpha^15, shortened, and up to 8 byte errors are corrected. A data codeword
arrives as 203 bytes, and the decoder takes the sync byte 0x47 as byte 0 of
the 204.

The decoder is a pipeline of four stages that work through a codeword at one
byte a cycle:

#. The syndrome accumulator folds each byte into the 16 syndromes as it
   arrives, and writes it into the codeword buffer (M4, instance
   ``codeword_buffer``).
#. The key equation solver (``rs_key_equation``) copies the syndromes into its
   own bank and runs an inversionless Berlekamp-Massey algorithm for the error
   locator, then forms the error evaluator from the locator and the
   syndromes. One coefficient is processed a cycle with three GF(256)
   multipliers (``gf_multiplier``). Finally it scales both polynomials so that
   the search can start at byte 0.
#. The Chien search (``rs_chien_forney``) evaluates the locator at every one
   of the n positions of the codeword, one position a cycle in output order,
   and computes the error value at each root with the Forney formula. Each
   root goes into an error list as a position and a value.
#. The output walk reads the codeword from the buffer, puts 0x47 in byte 0 of
   a data codeword, applies the corrections from the error list and sends the
   result.

A codeword is decodable when the number of roots equals the degree that the
Berlekamp-Massey algorithm found and, in a data codeword, no root falls at
byte 0. A degree above 8 never matches, because the locator holds at most
eight roots.

The solver's syndrome bank is free again once the evaluator is formed, so the
next codeword's syndromes move in while the solver finishes. Up to five
codewords are therefore in flight: in the accumulator, in the syndrome bank,
in the solver, in the search and in the walk. The codeword buffer holds five
codewords of 204 bytes, at byte addresses 0, 204, 408, 612 and 816, and the
slots are used in turn without a count. Parity bytes are stored and walked so
that their corrections can be counted, but they are not sent.

Flow control
^^^^^^^^^^^^

``rs_ready`` tells the deinterleaver that it may start a codeword, which it
then sends without a gap. It is low while the syndrome accumulator holds a
finished codeword that the solver has not taken. While a codeword is being
received, ``rs_ready`` stays high only if the solver's syndrome bank is free,
because the syndromes of that codeword must move on in the cycle after its
last byte when the next codeword follows at once. Back-to-back data codewords
are therefore accepted without a gap until the solver falls behind.

Every stage takes the codeword from the one before as soon as it is free.
The output walk is never stalled, so a codeword always leaves in bounded
time.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Value
   * - Key equation solver
     - 186 cycles a codeword (132 for 16 iterations, 44 for the evaluator,
       9 to scale for the search, 1 to start)
   * - Chien search
     - n cycles, plus 3 to drain
   * - Output walk
     - n cycles, plus 3 to drain
   * - Last input byte to first output byte, empty decoder
     - 399 cycles (data), 259 cycles (TMCC)
   * - Sustained input, back-to-back data codewords
     - 0.972 bytes a cycle (measured on 400 codewords)
   * - Cells (Yosys, tt library)
     - 4,586, of which 1,149 flip-flops and 60 clock gates, and the M4 macro

Outputs
^^^^^^^

A data codeword gives a packet of 188 bytes on consecutive cycles:
``packet_first`` marks byte 0 (0x47) and ``packet_last`` byte 187.
``packet_slot`` and ``packet_superframe`` hold the codeword's tags for the
whole packet. When the codeword can't be corrected, the packet carries the
received bytes unchanged, bit 7 of byte 1 (transport_error_indicator) is set,
and ``failure_event`` pulses with ``packet_first``.

A TMCC codeword gives its 48 information bytes on consecutive cycles with
``tmcc_valid``, ``tmcc_index`` counting 0 to 47 and ``tmcc_superframe``.
``tmcc_done`` follows one cycle after byte 47, with ``tmcc_ok`` high when
the codeword was corrected. When it was not, the bytes are the received ones,
and ``tmcc_failure_event`` pulses with ``tmcc_done``. ``tmcc_ok`` is only
meaningful while ``tmcc_done`` is high.

``corrected_event`` pulses once for every corrected byte of a corrected data
codeword, parity bytes included, in the cycle in which the walk passes its
position. For bytes 0 to 187 that is the cycle in which the byte is sent, and
for parity bytes one of the 16 cycles after ``packet_last``. TMCC corrections
are not counted.

Note that a decode that corrects byte 0 of a data codeword can only be a
miscorrection, since that byte is known. Such a decode counts as a failure, and
none of its corrections is applied or counted.

Reset and bad input
^^^^^^^^^^^^^^^^^^^

Reset empties every stage and the error list. ``rs_ready`` is low during
reset and rises in the second cycle after it. Simulation assertions flag a
codeword that starts while the decoder is not ready, a first byte of kind 0
or 3, a byte outside a codeword, an overwritten syndrome bank and an
overflowing error list. The hardware does not guard against these, because
the deinterleaver never produces them.

An uncorrectable codeword is sent with its received bytes, as described
above. Roots are only searched at the n real positions, so an error pattern
whose locator has roots among the shortened positions is flagged as well.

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
   * - ``codeword_valid``, ``codeword_data``
     - in
     - 1, 8
     - codeword byte from the descrambler
   * - ``codeword_first``, ``codeword_last``
     - in
     - 1, 1
     - first and last byte of a codeword
   * - ``codeword_kind``
     - in
     - 2
     - 1 TMCC (64 bytes), 2 data (203 bytes)
   * - ``codeword_slot``, ``codeword_superframe``
     - in
     - 6, 2
     - tags, taken with the first byte
   * - ``rs_ready``
     - out
     - 1
     - a codeword may start
   * - ``packet_valid``, ``packet_data``
     - out
     - 1, 8
     - packet byte
   * - ``packet_first``, ``packet_last``
     - out
     - 1, 1
     - byte 0 and byte 187
   * - ``packet_slot``, ``packet_superframe``
     - out
     - 6, 2
     - tags of the packet
   * - ``tmcc_valid``, ``tmcc_data``, ``tmcc_index``
     - out
     - 1, 8, 6
     - TMCC information byte and its index
   * - ``tmcc_superframe``
     - out
     - 2
     - superframe that carried the TMCC
   * - ``tmcc_done``, ``tmcc_ok``
     - out
     - 1, 1
     - end of the TMCC bytes and whether they are valid
   * - ``failure_event``
     - out
     - 1
     - uncorrectable data codeword, with ``packet_first``
   * - ``corrected_event``
     - out
     - 1
     - one corrected byte of a data codeword
   * - ``tmcc_failure_event``
     - out
     - 1
     - uncorrectable TMCC codeword, with ``tmcc_done``
