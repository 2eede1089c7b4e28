Mutants
=======

The sign-off mutants check draws 30 mutants over all modules and 20 in control
logic from the RTL, runs both bench runs on each and counts a mutant as caught
when a run fails or hangs. On the RTL of commit 58a7929 the bench caught 26 of
30 and 17 of 20, which meets both bars, and seven mutants survived. Each
survivor was traced through the RTL to decide whether a run could reach it
from the pins. One could, and the workload run now catches it. The other six
can't be reached in functional mode or change nothing that an output shows,
and the Verification section of the specification says why for each.

Both checks were run with their own output folders:

.. code-block:: text

   signoff run signoff/vitrel_dem.toml --only mutants -j 4 --out build/mut0
   signoff run signoff/vitrel_dem.toml --only lock,design,bench -j 2 --out build/bench1
   signoff run signoff/vitrel_dem.toml --only mutants -j 4 --out build/mut1

Survivors
---------

The first run (2,661 s) printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2661 s
     survivor 4 (all): rtl/acs_array.sv:322: 'fourth_below_first & fourth_below_second & fourth_below_third' stuck at 1 in 'third_wins | fourth_wins', in the logic of u_acs_array.quad_choice
     survivor 15 (all): rtl/ring_interface.sv:173: u_ring_interface.reply_read is never reset
     survivor 26 (all): rtl/clock_mux.sv:9: u_clock_reset.adc_root.clk_test stuck at 1 at pin A1 of u_clock_reset.adc_root.mux_cell
     survivor 28 (all): rtl/acs_array.sv:320: 'third_below_first & third_below_second' stuck at 0 in 'third_below_first & third_below_second & ~fourth_below_third', in the logic of u_acs_array.quad_choice
     survivor 91 (control): rtl/rs_chien_forney.sv:221: u_rs_decoder.chien_forney.push stuck at 1 in 'push && (push_slot == entry)', in the logic of u_rs_decoder.chien_forney.g_entry[11].entry_push
     survivor 99 (control): rtl/traceback.sv:105: 'staged_valid & staged_step[0]' stuck at 1, in the logic of u_traceback.odd_write_enable
     survivor 109 (control): rtl/acs_array.sv:339: u_acs_array.quad_written is never reset

.. list-table:: Outcome of each survivor
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Outcome
   * - 15
     - Caught by the new test. reply_read is set at every header that leaves
       and replaces the byte two cycles behind it. In a four-byte frame that
       byte is the frame's own data byte, and the internal ring reset lasts
       at least two clk_ring edges after rst_ring_n rises, so a value kept
       across a reset shows only on a burst without a header. The workload
       run now reads ID (answered 01), resets the ring for 12 cycles and then
       sends the data and status bytes of a frame alone, as a node upstream
       passes them on after its own ring reset. They must leave unchanged.
   * - 4, 28
     - Not reachable from the pins at the Es/N0 that the bench uses. The
       best-state search picks a state next to the best one, and the
       decoded bits stay the same. In the modes run both mutants read 25
       corrected bytes in frame 40 and 0 in the six QPSK 7/8 frames, as the
       design does. The traceback unit testbench catches both (see below).
   * - 26
     - Not reachable. The mux selects clk_test only while test_mode is high,
       which the bench never sets, and the RTL ties scan_out low. The scan
       shift check shifts the adc chain through this pin on the netlist.
   * - 91
     - No output changes. Entry 11 of the error list is loaded only while it
       is the first free entry, and a real push overwrites it before the RS
       decoder reads it. The decoder reads only the front entry, and only
       while the codeword being corrected has errors left.
   * - 99
     - Not reachable. The stray write goes to the upper row of the next odd
       step, which that step overwrites one cycle after it arrives. The row
       still holds the oldest step in the memory, which the decode pointer
       reads at most about 68 cycles after the step that ends the period of
       its trace (3 cycles for the best state, at most 8 of trace lag and 57
       reads). Reading it after the stray write would take 56 steps in that
       time (0.82 a cycle), and QPSK 7/8 gives at most 0.606.
   * - 109
     - No output changes in functional mode. The next state of quad_written
       is metrics_written, which the same reset holds at 0, and the reset
       synchronizer keeps the core reset for at least two clk_core edges
       after rst_core_n rises.

Checks by hand
--------------

Each finding was tried on a scratch copy of the repository outside the work
tree, with the mutant written into the RTL by hand. None of these copies was
committed.

.. list-table:: Scratch runs
   :header-rows: 1
   :widths: 30 30 40

   * - Copy
     - Run
     - Result
   * - reply_read moved to a flop without reset, new bench
     - ``signoff run ... --only bench -j 1``, workload run only
     - FAIL: ``data byte 0xa5 of a frame with header 0x00 left the ring as
       0x00 (its header did not leave the ring)``
   * - the design, new bench
     - ``--only lock,design,bench -j 2``
     - PASS, 8 of 8 items, ``bench_ts_mbps=52.171``; workload run 90.9 s
       and modes run 172.8 s of wall time
   * - mutant 4 (quad choice bit 1 tied to 1)
     - ``tests/units/run.sh traceback``
     - 3 of 4 runs FAIL, ``best state of step 0 is 2, model 0``; decoded bit
       errors 0, 297 and 9, the same as the design
   * - mutant 28 (third winner tied to 0)
     - ``tests/units/run.sh traceback``
     - 3 of 4 runs FAIL, ``best state of step 5 is 0, model 46``; decoded
       bit errors 0, 297 and 9
   * - the design
     - ``tests/units/run.sh traceback``
     - 4 of 4 pass, decoded bit errors 0, 297 and 9
   * - the design, new bench without the ring reset between the read and
       the frame tail
     - ``signoff run ... --only bench -j 1``, workload run only
     - FAIL: ``data byte 0xa5 of a frame with header 0x00 left the ring as
       0xd5``

Results
-------

The second run (2,336 s) caught mutant 15 in the workload run with
``data byte 0xa5 of a frame with header 0x00 left the ring as 0x00``, and
printed the other six survivors unchanged. The draw is the same in both
runs, because the RTL did not change.

.. list-table:: Mutants check
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Survivors
   * - before (commit 58a7929)
     - 26 of 30
     - 17 of 20
     - 4, 15, 26, 28, 91, 99, 109
   * - with the frame tail after a ring reset
     - 27 of 30
     - 17 of 20
     - 4, 26, 28, 91, 99, 109

Open points
-----------

The last scratch run shows a weakness of the ring interface that the
interface specification doesn't settle. After a read answered 01, reply_read
stays set until the next header leaves, so a burst shorter than a frame that
arrives before any other frame gets its second-to-last byte replaced with the
read value (0xA5 left as 0xD5 above). Such a burst reaches the block when a
node upstream is reset in the middle of a frame. The specification says that
every byte is repeated, but defines frames only as four bytes. The bench
sends the frame tail only after a ring reset, where the design passes it, so
this case is not a bench failure. It needs a rule in the interface
specification and, if that rule is to repeat such bursts unchanged, an RTL
change.

The quad choice mutants are caught only by the traceback unit testbench,
which the mutants check doesn't run. The bench's Es/N0 of 9 dB leaves the
decoded bits unchanged, and a run at lower Es/N0 would have to compare error
counts with a threshold taken from one noise seed. That was not tried.
