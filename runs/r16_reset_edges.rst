Run r16: reset-edge ring tests on release 1.2
=============================================

Release 1.3 adds a directed bench run, ``+test=reset_edges``, that holds the
register ring to the interface specification's section "Resets seen at the
ring" in the clk_ring cycles around each reset. It is the bench patch
``eco/release-1.3/02_bench_reset_edges.patch``, which applies after release
1.2's two patches to a copy of ``rtl/``, ``tb/`` and ``design.json``. The RTL
is release 1.2's patched RTL, unchanged. This record gives what each case
expects, what release 1.2 did, and the sign-off bench, coverage and mutant
figures with the patch applied.

How the run works
-----------------

Every case is a line of RING_IN cycles sent by the bench's ring master, with
one reset (rst_ring_n, rst_core_n or rst_adc_n) asserted and released 2 ns
after a falling clk_ring edge, so that no reset change meets a clk_ring or
clk_core edge. The edge r ends the clk_ring cycle in which the reset rises,
and k is the edge that samples a frame's header. RING_OUT is compared cycle
by cycle with a model of the specification, strobe included, and CONTROL and
INTERRUPT_ENABLE are read back over the ring after every case. Each write in
a case goes to one of those two registers with a value that differs from the
register's present value and from the last value written to it, so a write
that must not happen, a write performed twice or late, and a write with the
wrong address or data all show in the read-back. There is no ADC signal in
this run, so the interrupt level is 0. The forwarding-boundary cases run a
second time inside the ``modes`` run, after the ADC reset that leaves the
lock-lost interrupt pending, so that the interrupt bit is checked there.

Every case prints its name when it starts, and every error names the case.
The run simulates 344 us in 105 cases, which takes 0.4 to 0.6 s.

The clk_ring and clk_core edges repeat every six ring cycles (300 ns), and
the outcome in the free window depends on where the clk_core edges fall. The
cases at the edges of that window, and the frames at r-2, therefore also run
with edge k at each of the six phases, which puts the first clk_core edge
after edge k+4 at 0.3 to 10.3 ns in steps of 2 ns.

Cases and outcomes
------------------

All references are to the interface specification unless the
Vitrel-DEM specification is named. "Resets seen at the ring" is abbreviated
RSR and its paragraphs are counted from 1. Every case below passed on release
1.2's patched RTL.

.. list-table:: Reset-edge cases on release 1.2
   :header-rows: 1
   :widths: 30 40 20 10

   * - Case
     - Expected
     - Rests on
     - Seen
   * - Ring reset, write with its header at r-3
     - Header leaves with 11, address and data unchanged, status with the
       interrupt level. Not performed.
     - RSR 1 (bytes from r-6 on leave), RSR 3 (earlier header not performed,
       11 if it leaves)
     - as expected
   * - Ring reset, write with its header at r-2 (seven runs, six phases),
       r-1, r and r+1, and a read at r+1
     - Header leaves with 01, the write is performed, the read's data byte
       carries the register value
     - RSR 3 (header at r-2 or later is served, including the first cycle
       after the release)
     - as expected
   * - Core reset, write with its header at r-3
     - All four bytes forwarded, header 11, not performed (the register
       reads its reset value)
     - RSR 2, RSR 3, table "Response to a frame for node 5"
     - as expected
   * - Core reset, write with its header at r-2 (seven runs, six phases),
       r-1, r and r+1, and a read at r+1
     - Header 01, performed on top of the reset values, read value returned
     - RSR 3
     - as expected
   * - ADC reset, write with its header at r-3, r-2, r-1, r and r+1, and a
       read at r+1
     - Every frame served and performed, registers kept
     - Vitrel-DEM specification, "Resets" (the ring and registers keep
       running)
     - as expected
   * - Ring reset asserted after byte 1, 2, 3 or 4 of a write or a read
     - Nothing of the frame leaves, no register changes
     - RSR 1, RSR 4 (asserted before edge k+4, or before the status byte,
       never starts the access)
     - as expected
   * - Ring reset asserted between edges k+4 and k+5, write (seven runs,
       six phases)
     - Nothing leaves. The write is performed once or not at all, never
       partly
     - RSR 4 (free outcome)
     - not performed in five runs, performed in the two phases whose first
       clk_core edge comes 0.3 and 2.3 ns after edge k+4
   * - Ring reset asserted between edges k+4 and k+5, read
     - Nothing leaves, no register changes
     - RSR 4 (a cut read changes no register)
     - as expected
   * - Ring reset asserted between edges k+5 and k+6 (write seven runs),
       k+6 and k+7, or k+7 and k+8, write or read
     - Nothing leaves. The write is performed, the read changes nothing
     - RSR 4 (asserted after edge k+5, the write has been performed)
     - as expected
   * - Ring reset asserted between edges k+8 and k+9, write or read
     - The header has left with 01 and the rest of the frame is lost. The
       write is performed
     - "Frames" (the header leaves at k+8), RSR 1
     - as expected
   * - Core reset asserted after byte 1, 2, 3 or 4, or between edges k+4
       and k+8, of a write or a read
     - All bytes forwarded, header 11, data byte unchanged, registers at
       their reset values
     - RSR 2, table "Response to a frame for node 5", Vitrel-DEM
       specification "Resets" (aborts a transfer in flight)
     - as expected
   * - Core reset asserted between edges k+8 and k+9, write or read
     - Header has left with 01. The read's data byte carries the value
       before the reset. Registers at their reset values afterwards
     - "Frames", RSR 2
     - as expected
   * - Ring reset, burst of 1, 2 or 3 bytes (the head of a write to CONTROL)
       sampled from r-2, r-1, r or r+1, then a read of CONTROL four idle
       cycles later
     - Burst leaves unchanged, no write, the read is served with the old
       value
     - "Frames" (short bursts), RSR 1
     - as expected
   * - Ring reset, write or read with its header at r-9, r-8 or r-7, then a
       read at r+2 of the same register
     - Bytes sampled before r-6 do not leave, the later bytes leave
       unchanged with no interrupt bit, not performed
     - RSR 1 (bytes from r-6 on leave, the rest of a frame whose header did
       not leave passes unchanged)
     - as expected, also with the interrupt pending
   * - Ring reset, write or read with its header at r-6, then a read at r+2
     - Whole frame leaves, header 11, status with the interrupt level, not
       performed
     - RSR 1, RSR 3
     - as expected, also with the interrupt pending
   * - Ring reset, 3-byte burst sampled at r-8 to r-6, then a read at r+2
     - Only the byte at r-6 leaves, unchanged
     - RSR 1, "Frames" (short bursts)
     - as expected, also with the interrupt pending

The read at r and r+1 after each reset is the access in the first cycle after
the reset ends that the requirements ask for.

Where the specification was read
--------------------------------

The table "Response to a frame for node 5" answered 11 to a frame "while
rst_core_n is asserted, apart from its last two clk_ring cycles", which did
not say at which edge those cycles begin, and "the first clk_ring cycle after
the release" could mean a header sampled at r or at r+1. The bench follows
the third paragraph of "Resets seen at the ring" (r-2 or later is served) and
sends headers at both r and r+1. For a core reset asserted after a read's
header has left with 01, the bench expects the data byte to carry the value
read before the reset, which release 1.2 does. After this run the interface
specification was made exact on all three points: the table names edge r-2,
the first cycle after the release is the one sampled at edge r+1, and a read
answered 01 keeps its data byte across a later core reset.

Checks seen failing
-------------------

The same bench was built with release 1.1's RTL, which has no ring patch,
and run with ``+keep_going``. It ended ``BENCH FAIL: 32 errors in test
reset_edges``. Every frame at r-2 after a ring or core reset came back 11
with its write not performed, and a write cut after its status byte was
performed in two phases, for example::

    ERROR ring reset, write with its header sampled at r-2: header 0x54 of the frame sampled at r-2 (ring edge 105) left the ring as 0x57, expected 0x55
    ERROR ring reset, write with its header sampled at r-2: CONTROL reads 0x00, expected 0x01
    ERROR ring reset asserted after byte 4 of a write, edge k at phase 2: CONTROL reads 0x03, expected 0x02

A copy of release 1.2's RTL in which the ring side's handshake ignores the
core reset (``transfer_rst_n`` taken from the ring reset alone) ended ``BENCH
FAIL: 8 errors in test reset_edges``, all in the core reset cases. The frame
at r-3 was answered 01 and performed after the reset, and frames cut between
edges k+5 and k+8 were answered 01, for example::

    ERROR core reset, write with its header sampled at r-3: header 0x54 of the frame sampled at r-3 (ring edge 423) left the ring as 0x55, expected 0x57
    ERROR core reset, write with its header sampled at r-3: INTERRUPT_ENABLE reads 0x04, expected 0x00

Sign-off figures
----------------

The figures come from a scratch configuration that includes the locked
limits and points at the patched copy's ``design.json``, run from the
project's root:

.. code-block:: text

   signoff run build/h_bench/x.toml --only bench -j 4 --out build/h_bench/signoff_bench
   signoff run build/h_bench/x.toml --only coverage,mutants -j 4 --out build/h_bench/signoff_coverage_mutants

.. list-table:: Bench, coverage and mutants
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With the patch
   * - Bench runs
     - 3, all pass (9 of 9 items)
     - 4, all pass (10 of 10 items)
   * - Run time of all runs
     - 165 s (modes 106 s, workload 59 s, short_bursts 0.06 s)
     - 127 s (modes 85 s, workload 42 s, reset_edges 0.43 s, short_bursts 0.03 s)
   * - TS payload rate
     - 52.171 Mb/s
     - 52.171 Mb/s
   * - Line coverage
     - 99.2%
     - 99.2% (1,985 of 2,002)
   * - Branch coverage
     - 98.6%
     - 98.6% (847 of 859)
   * - Mutants, all modules
     - 27 of 30
     - 27 of 30 (90%)
   * - Mutants, control logic
     - 17 of 20
     - 17 of 20 (85%)

Release 1.2's bench was run the same way on a copy with its two patches
alone. Both bench runs shared the machine with a long build, so the two run
times differ by load more than by the bench. Both are within the bench's
budget of 270 s in ``design.json`` and above the 40 s that sign-off
recommends. Release 1.2's coverage and mutant figures are those of its
release run r15 and were not run again here.

Coverage and mutants took 173 s and 1,351 s. They ran on the patch as it
stands except for one comment line in the ``modes`` run, which was reworded
afterwards, and the bench check above was run again on the final patch. The
six survivors (mutants 4, 26, 28, 91, 99 and 109) are the six that the
project's mutants record lists for release 1.2, so no mutant that was caught
before survives now::

    PASS  coverage     3 of 3 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 1351 s

The mutants check credits every catch to the first run that fails, and the
short_bursts and workload runs catch the ring mutants before this run does.
Run alone on the check's mutant build, ``reset_edges`` catches mutants 12,
13, 15 and 93 and passes the rest. It misses mutant 10 (frame_departing
inverted in the status byte's interrupt OR), because its interrupt level is
0. Only a run with the interrupt pending can see it. The ``modes`` run was
not run alone on that mutant.

Not checked
-----------

The cut reads of RS_FAILURES and RS_CORRECTED are not tested, because the
counters stay at 0 without an ADC signal. Gate-level simulation of the new run
and the cases with the interrupt pending during a core reset were not run.
