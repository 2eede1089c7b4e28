Sample FIFO
~~~~~~~~~~~

``sample_fifo`` carries the samples from clk_adc to clk_core. It holds 16 words
of 16 bits (I in the upper byte) in flops and has 5-bit pointers. The write
pointer is kept in binary and in Gray code, and its Gray register crosses into
clk_core through a ``sync_2ff``. The synchronizer and both pointers run on the
free clocks with plain enables, so an empty FIFO always sees its next write.
Each storage word has its own clock gate, enabled by its write, and the read
register is gated by the pop.

The read side pops a word in every cycle in which the synchronized write
pointer differs from its own, and ``read_valid`` is high for one cycle with
each word. Samples arrive at 0.693 a clk_core cycle, so two words come one or
two cycles apart. ``read_valid`` rises 2 to 3 clk_core cycles after the
clk_adc edge that writes the sample, and one cycle later when the
synchronizer's first stage resolves late.

The write side has no full flag. The read side is faster and never waits, so
the FIFO holds at most 4 words (measured in the front-end testbench, counted
from the write to the delivery to the filter). An assertion on the read side
fails if it ever sees more than 16 words outstanding. The assertion is
evaluated at every clk_core edge without regard to reset, and from a start
state of all ones it sees 22 words outstanding and fails, so it is meaningful
only after a reset has cleared both pointers.

Reset
^^^^^

The write side is held in reset by ``write_rst_n`` (the adc reset) and by
``write_peer_rst_n`` (the core reset synchronized into clk_adc). The read side
is held by ``read_rst_n`` (the core reset) and ``read_peer_rst_n`` (the adc
reset synchronized into clk_core). Either reset therefore clears both pointers,
the synchronizer and ``read_valid`` at once, and the pointer jump to zero is
never seen by a running synchronizer. During the reset the write side drops
samples. ``read_valid`` stays low until both sides are out of reset and the
first sample written after the release has crossed.

Note that an adc reset clears ``read_valid`` asynchronously to clk_core, while
the matched filter behind it keeps running. The sample popped in the cycle
where the reset is asserted may or may not enter the filter, and in rare cases
it enters corrupted. The sample stream is broken at that point anyway and
timing recovery reacquires after the gap.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``write_clk``
     - in
     - clk_adc tree
   * - ``write_rst_n``, ``write_peer_rst_n``
     - in
     - adc reset and core reset, both synchronized into clk_adc
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``write_valid``, ``write_i[7:0]``, ``write_q[7:0]``
     - in
     - sample from ``adc_capture``, written at the next clk_adc edge
   * - ``read_clk``
     - in
     - clk_core tree
   * - ``read_rst_n``, ``read_peer_rst_n``
     - in
     - core reset and adc reset, both synchronized into clk_core
   * - ``read_valid``, ``read_i[7:0]``, ``read_q[7:0]``
     - out
     - one sample for one cycle, in the order written
