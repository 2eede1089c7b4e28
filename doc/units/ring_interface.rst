Ring interface
~~~~~~~~~~~~~~

The ring interface (``ring_interface``) is the clk_ring half of the register
ring. It repeats every byte of RING_IN on RING_OUT, serves the frames that are
addressed to this block (node 5) through the registers in clk_core, and ORs
the interrupt into bit 5 of the status byte of every frame. A burst of one to
three bytes is repeated unchanged and starts no access.

Each byte goes through an eight-stage delay line and a RING_OUT register, so
a byte sampled at clk_ring edge k is driven on RING_OUT from edge k + 8. Frame
positions are taken from the strobe pattern in the delay line. A frame is
four strobed bytes after an idle cycle, so a byte is recognised as a header
on the way in when the three bytes after it follow and the byte before it was
idle, and on the way out when the three bytes behind it follow and the byte
after them is idle. ``frame_departing`` is set when such a header leaves and
cleared after its status byte. The data and status bytes are changed only
while it is set, so the bytes of a shorter burst leave as they came.

Serving a frame
^^^^^^^^^^^^^^^

At edge k + 4, when the whole frame sampled from edge k is in the delay line,
a frame for node 5 with command 01 (write) or 10 (read) raises ``request``.
Waiting for the status byte keeps a burst cut short from starting an access.
``request_write``, ``request_address`` and ``request_data`` are loaded at the
same edge. They have no reset and are loaded again only by the next frame for
node 5, so they stay unchanged for as long as the registers can act on the
request, also across a reset of either side. The request and
acknowledge follow a four-phase handshake, and both levels cross through
two-flop synchronizers. ``response_data`` is taken at every edge while the
synchronized ``acknowledge`` is high, and the request drops at the first of
them.

The header leaves at edge k + 8 with response 01 if the synchronized
acknowledge is high after edge k + 7, also when it arrives only at that edge,
and with response 11 otherwise. The registers act two to three core cycles
after the request reaches them, so the synchronized acknowledge is normally
back by edge k + 6. The worst-phase budget is given in the interface
specification, section "Register ring". A transfer that is still open when its
header leaves is dropped. For a read answered 01, the data byte leaving at
edge k + 10 carries the register value. A frame for node 5 with command 00 or
11 is answered 11 and not served. Frames for other nodes are repeated
unchanged apart from the status bit.

If the previous handshake has not returned to idle when a frame arrives, the
request is raised as soon as it has, within the same deadline. Frames that
keep the minimum spacing of four idle cycles always find it idle.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Value
   * - RING_IN to RING_OUT
     - 8 clk_ring cycles
   * - Request raised
     - edge k + 4 for a header sampled at edge k
   * - Synchronized acknowledge needed by
     - edge k + 7
   * - Interrupt to status bit
     - two-flop synchronizer, 2 to 3 clk_ring cycles
   * - Cells (Yosys, tt library)
     - 165, of which 115 flip-flops and 2 clock gates

Resets
^^^^^^

During a ring reset RING_OUT is idle with the strobe low, and ``request`` is
low. The request fields keep their values, so a request cut by the reset is
performed by the registers once, with its own address and data, or not at
all. The delay line has no reset and keeps sampling RING_IN, so that a frame
whose header arrives in the first cycle after the reset ends is served even
though the reset synchronizer releases the block two cycles later. A frame
whose header arrived in the last two cycles of the reset is served as well,
because its request rises four cycles after the header. Bytes that arrived in
the six cycles before those can still appear on RING_OUT after the reset,
and a frame for node 5 among them is answered 11. The remaining bytes of a
frame whose header was not forwarded leave unchanged.

During a core reset (``peer_rst_n`` low) the handshake is held cleared. A
transfer in flight is dropped at once, and every frame for node 5 whose
request would rise in that time is answered 11 and never reaches the
registers. A frame whose header arrives in the last two cycles of the core
reset is served, as after a ring reset. The registers, in turn, only accept a
request after they have seen ``request`` low, so a request can't be served
late after either reset.

The clear reaches the handshake at any time, also at the edge where a header
leaves. Only the response bits sample it there, and the read value is placed
from those bits as they left. ``read_data`` is loaded while the synchronized
acknowledge is high, from ``response_data``, which the core reset does not
clear. A read answered 01 therefore carries the value read before the reset,
and a read answered 11 leaves its data byte unchanged.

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
     - clk_ring and its reset
   * - ``peer_rst_n``
     - in
     - 1
     - core reset, synchronized into clk_ring
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``ring_in_data``, ``ring_in_strobe``
     - in
     - 8, 1
     - RING_IN, registered at the pins
   * - ``ring_out_data``, ``ring_out_strobe``
     - out
     - 8, 1
     - RING_OUT, from registers
   * - ``request``
     - out
     - 1
     - request level to the registers
   * - ``request_write``, ``request_address``, ``request_data``
     - out
     - 1, 8, 8
     - access, held from the rise of ``request`` until the next frame for
       node 5, with no reset
   * - ``acknowledge``
     - in
     - 1
     - acknowledge level from the registers (clk_core)
   * - ``response_data``
     - in
     - 8
     - read value, held from the rise of ``acknowledge`` until the next
       access, also across a core reset
   * - ``interrupt``
     - in
     - 1
     - interrupt level from the registers (clk_core)
