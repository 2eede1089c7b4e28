Run r27: release 1.4's four RTL mends, their tests and the first ECO trials
==========================================================================

Release 1.3.1's layout was rebuilt from an empty build folder (`make
sram-handoff`, 1 h 30 min, 6.8 GB peak) and its hand-off checksums equal
those that the integration notes list. The four mends are patches in
`eco/release-1.4/`, applied after release 1.2's and 1.3's.

Tests, seen to fail before the mends
------------------------------------

The top-level runs were built with Verilator 5.046 (`--timing --timescale
1ns/1ps`), on release 1.3.1's RTL and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3.1
     - With 03 to 06
   * - ``superframe_offsets``
     - fails: superframe lock not set at 60 kHz
     - passes, 128 s
   * - ``superframe_offsets +esn0=8``
     - fails: superframe lock not set at 60 kHz
     - fails at -68 kHz: TMCC uncorrectable after the lock frame (INTERRUPT 0x08), 44 s
   * - ``lock_frame_tmcc``
     - fails: INTERRUPT bit 3 set with one error in TMCC byte 20
     - passes, 110 s
   * - ``lock_frame_tmcc +carrier_offsets``
     - fails: superframe lock not set at +40 kHz
     - passes, 79 s
   * - ``sync_byte_miscorrection``
     - fails: a TS packet starts with 0x71
     - passes, 24 s
   * - ``workload``, ``modes``, ``short_bursts``, ``reset_edges``
     - pass
     - pass (with the acknowledge one cycle after the access: 40, 84, 0.04 and 0.42 s)
   * - unit ``ring_handshake`` (6 runs)
     - 4 runs fail, for example a CONTROL write performed with 0x00 and a
       read answered 01 carrying 0x00
     - 6 pass
   * - unit testbenches, ``make unit-tests-r14``
     - (no ``ring_handshake`` before)
     - 21 pass
   * - ``make reset-x-r14``
     -
     - 251 checks, no unknown control output

The -68 kHz miss at 8 dB: inside the block, the lock frame's TMCC decodes
correctly and the headers of the next five frames decode with every bit
inverted. The carrier loop starts from zero frequency and, with the phase
advance between bursts 0.012 turn short of the half turn, settles on the alias
139.4 kHz away in roughly a third of acquisitions, an estimate from the burst
noise. The candidate mend in `eco/release-1.4/candidate/` loads the loop
frequency from the lock frame's header (W1 and the identification field); on
it this run passed, but ``modes`` failed with carrier lock one burst early, and
``reset_edges`` and ``sync_byte_miscorrection`` were not run. It is not
applied.

Models
------

`make model-margins` runs `model/identification_margin.py` (2 min 34 s) and
`model/header_estimate.py` (5 s), whose figures the frame sync and carrier
recovery sections quote: no wrong identification in 205,200 clean and
4,104,000 decisions at 8 dB over -69.7 to +69.7 kHz with the mend, where
release 1.3.1's decision was wrong in 26,384 of 68,400 clean cases; the lock
frame's header within 4.7 degrees clean, 33 to 35 degrees rms at 8 dB.

ECO trials
----------

`eco/cone_diff.py` compares release 1.2's patched synthesis with release
1.4's: 229 changed endpoints, 253 added, 123 removed, 118 registers added, 46
removed, 2,377 gates copied, and 22 kept registers that lose their reset, whose
reset pins are tied inactive. Three options were added for this release and
are off for release 1.2's patch, which comes out byte for byte the same.
`eco/func_eco.tcl` gained the cell prefix, buffers ahead of start cells on
new drivers' nets and a setup repair of the new paths, each behind a setting.

The trials on release 1.3's final database stopped at, in turn: a register
whose reset value changed (mended in the RTL: the request synchronizer keeps
its reset and a two-flop fill count holds the request as seen), the repair
buffering ahead of a start cell (RSZ-3006), a start cell resized by the repair,
a setup miss of 0.362 ns on `u_carrier_recovery.burst_i[11]_reg/D`, and, after
the setup repair added 28 buffers and every endpoint met setup, a crash of the
timer (signal 11 in `getProperty`) when a slack was read after the next path
search. The script now reads each slack before the next search; it was not
rerun in this session, so there is no routed layout, sign-off or hand-off of
release 1.4.
