Registers
~~~~~~~~~

The registers (``registers``) are the clk_core half of the register ring.
They hold the register map of the specification's Registers table, perform
the accesses that the ring interface requests, and drive ``stream_select``,
``relock_request`` and ``interrupt``.

``request`` crosses through a two-flop synchronizer. An access is accepted in
the first cycle in which the synchronized request is high after it has been
seen low, so each rise of the request is served once. The write or the read
takes effect at the end of that cycle, when the read value is also loaded
into ``response_data``, and ``acknowledge`` rises one cycle later. The
request fields are read only in that cycle, and ``response_data`` then holds
until the next access. ``acknowledge`` falls once the synchronized request is
low.

``relock_request`` is a one-cycle pulse after a write of CONTROL with bit 7
set. ``interrupt`` is registered from INTERRUPT and INTERRUPT_ENABLE, so it
follows them by one cycle. The status levels are read as they are in the
cycle of the access.

Accesses and events in one cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An access and the status events can meet on one register in the same cycle.
The outcomes are fixed as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Access and event in one cycle
     - Outcome
   * - INTERRUPT
     - write of 1 to a bit and an event of that bit
     - the bit is set after the cycle
   * - INTERRUPT
     - write of 1 to a bit and an event of another bit
     - the written bit is cleared and the other bit is set
   * - INTERRUPT
     - read and an event
     - the read returns the value before the event, and the bit is set
       after the cycle
   * - RS_FAILURES, RS_CORRECTED
     - read and an event
     - the read returns the count before the event, and the count restarts at
       1, so the event is reported by the next read
   * - RS_FAILURES, RS_CORRECTED
     - event at a count of 255
     - the count stays at 255
   * - RS_FAILURES, RS_CORRECTED, ID, STATUS
     - write
     - ignored, and any event is counted as usual
   * - INTERRUPT_ENABLE
     - write while an event sets INTERRUPT
     - both take effect at the end of the cycle, and ``interrupt`` follows one
       cycle after that
   * - STATUS
     - read while a level changes
     - the read returns the level present in the cycle of the access

``rs_corrected_event`` can pulse in consecutive cycles, and every pulse
counts.

Resets
^^^^^^

A core reset clears every register to the reset values of the map and holds
``acknowledge`` low. Because ``acknowledge`` rises one cycle after the access,
a core reset that reaches some register flops before the accepting edge
reaches ``acknowledge`` before it can rise (the reset pins are held to one
clk_core cycle of delay), so a read value taken from partly cleared registers
is never acknowledged. ``response_data`` has no reset, so the ring side can
still take the value of an access made before the reset. The request
synchronizer resets high, so after a core reset an access is accepted only
once the synchronized request has been seen low, and a request left over from
before the reset is never performed.

A ring reset (``peer_rst_n`` low) holds ``acknowledge`` low and changes
nothing else, so the register contents are kept. The decision to accept is
taken from flops that only the core reset clears, and the request fields
have no reset on the ring side. A ring reset asserted at any time therefore
leaves a request that has reached the synchronizer performed once, with its
own address and data, or not performed at all.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Value
   * - Request to access
     - 2 to 3 clk_core cycles (synchronizer), access at the next edge,
       ``acknowledge`` one edge later
   * - Cells (Yosys, tt library)
     - 162, of which 42 flip-flops and 3 clock gates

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
     - clk_core and its reset
   * - ``peer_rst_n``
     - in
     - 1
     - ring reset, synchronized into clk_core
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``request``
     - in
     - 1
     - request level from the ring interface (clk_ring)
   * - ``request_write``, ``request_address``, ``request_data``
     - in
     - 1, 8, 8
     - access, held from the rise of ``request`` until the next frame for the
       block, also across a reset of either side
   * - ``acknowledge``
     - out
     - 1
     - acknowledge level
   * - ``response_data``
     - out
     - 8
     - read value of the last access, kept across a core reset
   * - ``frame_lock``, ``superframe_lock``, ``map_valid``, ``output_valid``, ``carrier_lock``
     - in
     - 1 each
     - STATUS bits 0 to 4
   * - ``lock_lost_event``, ``rs_failure_event``, ``ts_overflow_event``, ``tmcc_failure_event``
     - in
     - 1 each
     - INTERRUPT bits 0 to 3, one-cycle pulses
   * - ``rs_corrected_event``
     - in
     - 1
     - one corrected byte, counted in RS_CORRECTED
   * - ``stream_select``
     - out
     - 3
     - CONTROL bits 2:0
   * - ``relock_request``
     - out
     - 1
     - pulse after a write of 1 to CONTROL bit 7
   * - ``interrupt``
     - out
     - 1
     - INTERRUPT and INTERRUPT_ENABLE have a common bit set
