Vitrel-DEM design review
========================

The plan was reviewed before design work, against the requirements and the
plan alone. Each finding below is a concrete case that failed
under the plan as first written, with its severity, the fix now in the plan
(or the reason for none), the run that covers it and where that run stands.
The top-level testbench has two runs, workload and modes, described in the
Vitrel-DEM specification, section "Verification". The unit testbenches named
below are run by ``make unit-tests`` and described in the same section, with
their figures.

In the status column, "passes" means that the last named run met the case.
A change to the RTL or the placement needs the run again. "Open, needs
routing" marks a row whose covering check runs only on a routed database,
and "open" alone a row whose covering run has been made and still misses.

Findings
--------

.. list-table:: First review
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A workload of ten frames gives no TS output (lock, then a superframe
       boundary, then 8 frames of fill). One packet lost at the edge of a
       2-frame window reads 51.63 Mb/s, under 52.0.
     - high
     - The workload starts just before the sync word of the last frame of a
       superframe, so lock is declared in a frame 0. It runs lock, one
       superframe of TMCC, 7 more frames until the first codeword is
       complete and 8 measured frames (about 24 frames), and counts whole
       packets between TS_SYNC markers.
     - top-level workload run, figure bench_ts_mbps
     - passes, 52.171 Mb/s over 384 packets
   * - R2
     - With 64-step blocks both traceback pointers sat on odd steps and shared
       one read port, so blocks were overwritten unread at QPSK 3/4 and
       above. Decode had no start state, and both words of a step went to
       one write port in one cycle.
     - high
     - Pointers one step apart on opposite macros, second word staged one
       cycle, decode from the previous trace's state, L = 88 and D = 56 in
       256 steps, next word chosen by a state bit known ahead.
     - ``make unit-tests``, traceback (QPSK 7/8 at 1.06 times the symbol
       rate, 0.642 steps a cycle inside a block, with the same-macro,
       read-in-write-cycle and overwrite assertions, every byte matched to
       the model), top-level modes run (QPSK 7/8 in every slot, symbol clock
       60 ppm fast)
     - passes in both
   * - R3
     - A trace depth of 64 is short of the usual truncation depth at QPSK 5/6
       and 7/8 (about 90 and 120 steps) and leaves an error floor.
     - medium
     - Depth 88, the most the two macros allow. The loss with the trace
       started from the best state is given in the specification's
       "Traceback depth" (see R18).
     - model run ``depth``
     - passes, loss 0.013 dB at 5/6 and 0.033 dB at 7/8
   * - R4
     - Clock gates enabled by data valid stop logic that must run without
       data: an empty sample FIFO gates its own pointer synchronizer,
       TS_VALID stays high through the 898-cycle gap, the divider, NCOs and
       ring acknowledge stop.
     - high
     - Each bank is enabled by its own load condition. Synchronizers,
       pointers, handshakes, the divider, NCOs and free-running counters are
       never gated by a data valid. Crossing receive registers are gated by
       the synchronized flag.
     - top-level workload run (20 us stop of clk_adc, so the sample FIFO
       empties and refills, and TS_VALID low between packets), sign-off
       crossing check
     - bench passes, crossing check not yet run
   * - R5
     - Flow control rested on frame averages. In QPSK 7/8 a symbol completes
       one or two steps and symbols can bunch, so the ACS array was busy when
       a step arrived, with no buffer.
     - medium
     - A step FIFO between branch_metric and acs_array with an occupancy
       assertion, and M1 read at its write rate. Timing recovery can send two
       symbols one cycle apart (at most 2 in any 3 cycles), which bounds the
       FIFO at 3 entries. It has 8.
     - model run ``spacing``, ``make unit-tests`` front_end (at most 2
       symbols in any 3 cycles) and branch_metric (FIFO peak 2 with spacings
       of 2 or 3 cycles, 5 and 4 with 5% of them cut to one cycle), top-level
       modes run in QPSK 7/8
     - passes. The model holds at most 3 entries, and the unit testbench
       reaches 4 with spacings harsher than the RTL gives
   * - R6
     - A core reset alone cleared only the FIFO's read pointer, so the ADC
       side overflowed and stale samples were replayed. An ADC reset alone
       showed the read side 22 junk entries.
     - high
     - Each reset is synchronized into the other domain, both pointers clear
       on either reset, and the read side holds valid low until both sides
       are out of reset. The sample popped in the cycle in which an ADC reset
       is asserted may still enter the filter, which timing recovery rides
       out like the gap itself.
     - ``make unit-tests``, front_end (ADC reset and core reset alone in
       traffic, 1 us and one cycle, every sample into the filter checked in
       order, the first after each release from the third clk_adc edge),
       top-level modes run (ADC reset, then core reset, in traffic)
     - passes in both
   * - R7
     - A ring write in flight during a core reset was performed after
       release, or lost so that the ring stalled. A ring reset alone made the
       core perform a phantom write of address 0.
     - high
     - Resets synchronized both ways, both halves idle while either side is
       in reset, frames answered 11 during a core reset, and the core takes
       a request only after seeing the ring side idle.
     - top-level workload run (ring reset with a write in flight, read at
       the first ring edge after it), top-level modes run (accesses during a
       core reset, write at the first ring edge after it)
     - passes in both
   * - R8
     - With the clock tap at the sink centroid and the clock gate left out,
       clk_core insertion came to 3.3 to 3.7 ns at ss with the 5% derate,
       against 3.5 ns.
     - high
     - Tap at the centre of the sinks' bounding box, core registers in the
       band, a budget of 3.25 ns (3.41 ns derated) stage by stage, and a
       trial clock tree on the first placement. Above 3.3 ns the floorplan
       moves.
     - trial clock tree (``make cts_trial``), insertion and skew script at
       every corner
     - passes in run r13. The floorplan moved to the L of run r08, the tap
       was split per quadrant, and the ECO delays the early leaves (R28).
       Run r13 gives 2.675 to 3.301 ns at ss, extracted, with a skew of
       0.626 ns against 0.7 ns (run r12: 0.735 ns, run r11: 0.757 ns, run
       r09: 0.852 ns, run r07: 3.247 to 5.282 ns, 2.035 ns)
   * - R9
     - After a core reset or relock the deinterleaver read 7 frames of stale
       stream memory, up to 336 codewords output as valid, some miscorrected
       without a flag. Stream select with the current slot map leaked
       another stream's packets for a superframe.
     - medium
     - Output invalid until 8 frames are written since the restart, RS
       failure detected by root count against degree and marked with
       transport_error_indicator, and stream select with the slot map of the
       superframe being output.
     - top-level workload run (forced relock), top-level modes run
       (uncorrectable codeword, stream select change, stream map change,
       core reset)
     - passes in both
   * - R10
     - In shift mode clk_scan reached the port registers through four trees
       whose insertion differed by about 2 ns, against a window of 1.2 ns.
     - high
     - Delay on the clk_scan input of each root multiplexer, every tree
       brought up to the latest one and the ts tree held a little later for
       TS_CLK's output hold, functional insertion unchanged.
     - sign-off clocks check in shift mode, insertion script per tree
     - sign-off window passes (0.648 ns in shift mode at ss, run r11). The
       tree means pass in run r12 after the shift-mode ECO (R29): ts
       +0.153 ns at ss, adc +0.112 ns, ring -0.011 ns
   * - R11
     - The LEF puts port 0 on the south and west macro edges, so with every
       macro's read port facing the band the write nets ran about 1.8 mm
       through channels without cell sites.
     - medium
     - Pin sides from the LEF, macros 100 um inside the core edges with
       80 um channels and a 10 um halo, and a register stage on the outer side
       of each port 0, clocked from clk0's leaf.
     - floorplan check (``make check-floorplan``), placed timing and hold
       into the macros
     - replaced in run r08 by the L floorplan (R33). The floorplan check
       now holds each macro to its place, orientation and grid in the L
       entry of the flow settings, a 60 um channel between every pair, the
       halos, blockages, pins and outline, and passes in run r18. In the L
       the north row is flipped, so port 0's write data face the north
       strip, and each wrapper registers its write port from the macro's own
       leaf. The hold miss into survivor_odd (0.257 ns, run r07) closed with
       a buffer on each SRAM clock pin (R25): SRAM input hold at ff
       +0.183 ns in run r09 and +0.242 ns into survivor_odd in run r23
       (estimates on the typical-only SRAM views)
   * - R12
     - Choosing ACS_WIDTH by cell count could pick 32, which can't sustain
       QPSK 3/4 to 7/8 (58,464 to 68,208 steps a frame against 57,658).
     - medium
     - ACS_WIDTH is 64, 32 stays a build option, the first synthesis counts
       both, and a miss on 37,000 cells corrects the planned size.
     - synthesis at both widths (``make synth``, ``make synth-acs32``), the
       unit counts in "Add-compare-select array"
     - both widths synthesized. The record in runs/ is still to be written
   * - R13
     - Macro coordinates broke the plan's own spacing and the core was off the
       row grid, so the real margins were 37 to 38 um.
     - low
     - Core snapped to whole rows and sites first, macros placed from the
       snapped edges.
     - floorplan check (``make check-floorplan``)
     - passes

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - What this design does
     - Covered by
     - Status
   * - R14
     - Stale stream memory after a restart in mid-superframe, assuming a
       block interleaver aligned to superframes. Codewords read after the
       restart would mix bytes of old and new frames.
     - none here
     - The inter-frame interleaver is convolutional across frames (byte b
       of a codeword travels in frame f + (b mod 8)), so eight consecutive
       frames written since any restart make every byte of every output
       codeword fresh, wherever the restart falls.
     - ``make unit-tests``, deinterleaver (a restart at each of the eight
       frame positions, 24 codewords after each, all from the frames written
       since), top-level workload run (relock in frame position 7), top-level
       modes run (map change)
     - passes
   * - R15
     - TMCC decoded ahead of the Viterbi and RS decoders that it needs, so
       frame sync would use undecoded TMCC bits.
     - fixed
     - TMCC is coded at rate 1/2 with a 6-bit tail and RS(64,48), decoded
       through the Viterbi decoder (with 256 flush steps after the TMCC
       field while there is no slot map) and the RS decoder, and returned to
       frame_sync.
     - both top-level runs, which acquire from reset, model self-test
     - passes
   * - R16
     - Falling-edge flops at the end of a scan chain take the bit of the
       rising-edge flop before them in the same shift cycle, so the chain
       loses a test bit.
     - high
     - Falling-edge flops go at the start of each chain, ahead of the
       rising-edge flops. This replaces the plan's rule that put them at the
       end.
     - scan shift check (``scripts/scan_shift_check.py``), which checks the
       exact chain length and loads different values on both sides of each
       edge change
     - passes on the present placement, all eight chains. With the ts
       chain's falling-edge flops put last, the check measures 11 flops
       against 12. It must be run again on the routed netlist

.. list-table:: Findings of the specification work
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R17
     - The plan gave the trace 92 cycles per decode block (56 steps at 0.606 a
       cycle), but steps come in whole symbols and bunch after a short
       spacing. In QPSK 7/8 the model saw consecutive blocks complete 89
       cycles apart, and the arrival curves allow 83, so a trace of 88 reads
       is still running when the next block is complete. A traceback that
       starts traces only on the completion event loses that block.
     - medium
     - The traceback keeps a completed block waiting and starts its trace in
       the cycle after the running trace ends. The average block time
       (92.4 cycles) is above the trace time, so the lag stays within 5 to 8
       cycles for a trace of 88 to 91 cycles.
     - model run ``spacing``, ``make unit-tests`` traceback (QPSK 7/8 at
       1.06 times the symbol rate with the assertion on a second waiting
       period. At 1.08 times the run must stop on an assertion, and the
       first to fire is the one on a step written over the block being
       decoded, 70 cycles after the first wrong byte), top-level modes run
       in QPSK 7/8
     - passes. At 1.08 times the symbol rate the unit assertion fires, as
       expected
   * - R18
     - A trace of 88 steps started from a fixed state instead of the best one
       needs 1.00 dB more Es/N0 at QPSK 7/8 and 0.41 dB more at 5/6 for a
       decoded error rate of 2e-4.
     - medium
     - Each trace starts from the best state, which acs_array gives on
       decision_best_state three cycles after the step.
     - model run ``depth``, ``make unit-tests`` traceback (every best state
       and byte matched to the model, 297 bit errors at Es/N0 = 6.5 dB)
     - passes, loss 0.033 and 0.013 dB
   * - R19
     - The plan made the deinterleaver's output valid only once 8 frames
       are written since the last restart. After a core reset there is no
       slot map, every frame lacks decode and restarts the count, so TMCC
       codewords held to the same rule would never reach the RS decoder and
       no slot map would ever be decoded.
     - medium
     - TMCC codewords leave the deinterleaver once the eight TMCC fields of
       a superframe are written in sequence, whatever the data fill. The fill
       counts only frames with decode.
     - both top-level runs, ``make unit-tests`` deinterleaver (a superframe
       of frames without decode gives its TMCC codeword alone)
     - passes
   * - R20
     - The plan held the block's own grid to a 3% static drop. The chip
       grid's drop at the block's feed points adds to it, so a block at 3%
       fails the 3% limit at the chip.
     - low
     - The block takes 2% (36 mV) of each rail, measured from its feed
       points, and leaves 1% to the chip grid.
     - sign-off IR check against 36 mV
     - closed in run r18: 7.94 mV (0.44%) on VPWR and 7.50 mV on VGND from
       the feed points at the west and east ends of the met5 straps, at
       87.6 mW (48.7 mA a rail), of which 18 mW is the 3 mW that sign-off adds
       for each SRAM on top of its Liberty power. That is under a quarter of
       the 36 mV at 1.8 times the plan's 48 mW (estimates, since the SRAM
       power rests on their typical-only views)

.. list-table:: Findings of the unit work
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R21
     - Frame sync put the frame fields on the first sync symbol's own tag,
       but the frame position is known only at the superframe identification
       (symbol 192). The first frame 0 after lock then left with a wrong
       position, its TMCC could not be collected, and decode began 16 frames
       after the first W2 instead of 8.
     - medium
     - frame_sync sends the fields on their own port (frame_fields), and
       carrier_recovery writes them into the first sync symbol as it leaves
       the one-block delay, when they are final.
     - ``make unit-tests``, frame_carrier (the two units together, acquire
       and candidate runs, every first sync symbol checked, decode from
       frame 16 after lock in frame 8), both top-level runs (first packet
       from the first decoded frame)
     - passes

.. list-table:: Findings against the requirements after RTL freeze
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R22
     - The deinterleaver spread 21,536 words (86,144 bytes) over the whole
       15-bit stream memory space, up to word 31,747. A chip that provides
       the contiguous 78 KB of the requirements would lose data.
     - high
     - The eight frames (77,952 bytes) are packed from address 0, four bytes
       to a word in arrival order (2,436 words a frame), with the TMCC bytes
       in the 32 words above them. Every address the block drives is at most
       19,519. Each read returns one byte, 0.085 reads a cycle.
     - both top-level runs, whose stream memory holds 19,968 words and fails
       the run on an address beyond it or on a read and a write of one word
       at one edge, ``make unit-tests`` deinterleaver
     - passes, 52.171 Mb/s. Each of the two bench checks was seen to fail
       on a copy of the RTL with a wrong frame pitch and with a forced
       collision
   * - R23
     - The carrier symbol buffer M1 held 256 symbols, each with a 16-bit tag,
       where the requirements have one 256x32 macro hold 512 symbols for the
       phase interpolation between bursts.
     - medium
     - M1 holds 512 symbols of 8-bit I and Q, two to a word. The tag is made
       again after the one-block delay from the block position and the frame
       fields, with no tag bits stored per symbol.
     - both top-level runs, ``make unit-tests`` frame_carrier (every first
       sync symbol's tag checked)
     - passes, 52.171 Mb/s
   * - R24
     - The requirements bound the carrier loop from burst phase error to
       derotator update at 8 core cycles. The specification gave 2, and
       nothing checked it.
     - low
     - An assertion in carrier_recovery, which every simulation runs,
       checks that every update of the derotator's start phase and slope
       comes exactly 2 cycles after a registered burst phase error, and that
       no update comes otherwise.
     - both top-level runs
     - passes. The assertion was seen to fire on a copy that delays the
       update by one cycle
   * - R25
     - One buffer drove clk0 and clk1 of a macro on opposite macro edges and
       arrived after the write registers once extracted, so macro input hold
       failed by up to 0.257 ns (run r07).
     - high
     - Each SRAM clock pin has its own buffer beside it. clk0's buffer hangs
       on the macro's leaf with the write gate, delayed to 0.05 ns ahead of
       its write registers' mean. clk1's buffer joins the register tree
       beside the read registers and is balanced like a leaf.
     - insertion and skew script at every corner, sign-off slack check
     - passes in run r09: SRAM input hold at least +0.183 ns at ff, met at
       every corner in both modes. Measured at the launching registers'
       clock pins (R37), clk0 leads its write registers' mean by 0.099 to
       0.110 ns at ss on five macros and by 0.017 to 0.022 ns at ff, not the
       0.05 ns stated, and on M5 it trails by 0.003 ns at ss and 0.017 ns at
       ff. SRAM input hold stays at +0.230 ns or more at ff under the SRAM
       corner derate (run r23, estimates)
   * - R26
     - After a read that the block answered, a burst shorter than a
       four-byte frame (as a node upstream sends when it is reset in mid
       frame) leaves the block with a byte replaced by the read value, and a
       three-byte write burst for node 5 is performed. The interface
       specification defined only four-byte frames.
     - low
     - The interface specification has the short-burst rule (section
       "Register ring"): such a burst passes unchanged and makes no access.
       The ring interface starts an access only once all four bytes have
       arrived, puts the read value and the interrupt bit only into a frame
       that leaves whole (register frame_departing), and counts an
       acknowledge taken in the cycle before the header leaves. Release 1.2
       brings the change in as an RTL patch in ``eco/`` and a functional ECO
       on release 1.1's layout.
     - top-level short_bursts run, with the patched RTL and on the gate-level
       netlists; sign-off equiv and rtl of the ECO's configuration
     - closed in run r14: on the patched RTL the short_bursts, workload and
       modes runs pass (sign-off bench, and gatesim on the resynthesised
       and the ECO'd netlists), and equiv and rtl prove the ECO'd netlist
       against the resynthesis and the patched RTL. On release 1.1's RTL
       the short_bursts and modes runs fail: a two-byte burst after a read
       leaves with byte 1 replaced by 0xD5, a one-byte burst gets the
       pending interrupt in bit 5, and a three-byte write burst to CONTROL
       is performed

.. list-table:: Findings of the layout work
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R27
     - The ECO's repair_design reads extracted wires for the routed nets and
       has none for the nets that its buffers create, so it sized those
       buffers for pin loads alone: a buf_1 drove 640 um of wire at 2.63 ns
       and a buf_6 a reset net of 1,300 um at 0.83 ns, and the electrical
       check failed on 41 pins at ss (run r11).
     - high
     - The ECO creates no net whose wires it can't see while it sizes:
       drivers over 90% of the slew limit are upsized within their family on
       the extracted wires; a clock leaf net over it is split between its
       driver and a copy beside it; a net still over the limit at its
       driver's largest size gets a buf_8 half way along; an SRAM output over
       its load gets a buf_4 beside its pin.
     - sign-off electrical check at ss, tt and ff in both modes
     - passes in run r12: the sign-off electrical check passes at every
       corner in both modes, 0 pins over at ss in the ECO's own count
   * - R28
     - Extraction widened the clk_core spread by about 0.3 ns over the tree
       stage's 0.45 ns window on the wire estimate, so skew at ss was
       0.757 ns against 0.7 (run r11), the third layout to miss it.
     - medium
     - The ECO delays, on the extracted wires, each core leaf whose earliest
       register leads the latest core clock pin by more than 0.65 ns at ss,
       with a clkbuf_2 in front of its driver, before any edit that creates
       a clock net.
     - project clock script at ss, tt and ff in both modes
     - passes in run r13. In run r12 the earliest pin came up from 2.560
       to 2.675 ns at ss, but the gate clones that the clock split had moved
       to a new net, which has no extracted wire in the ECO's session, were
       delayed too, and their write registers arrived last (3.410 ns): skew
       0.735 ns. In run r13 the leaf delay pass runs before any edit that
       creates a clock net: 2.675 to 3.301 ns, skew 0.626 ns at ss, 0.360 ns
       at tt, 0.236 ns at ff, in both modes
   * - R29
     - In shift mode the ts tree was held 0.64 ns after the core tree at ss
       (0.3 ns allowed, design review R10) so that TS_CLK, which leaves
       through it, meets its shift output hold at ff.
     - medium
     - A shift-mode ECO, one corner a session, takes delay cells off the ts
       tree's clk_scan input until its lag at ss is under 0.2 ns and gives
       TS_CLK alone delay cells until its shift hold has 0.08 ns at ss and
       ff.
     - project clock script in shift mode, sign-off slack check in shift mode
     - passes in run r12: the ts tree's mean lies 0.153 ns after the core
       tree's at ss (0.023 tt), three delay cells removed and one added on
       TS_CLK; TS_CLK's shift hold 0.290 ns at ss and 0.088 ns at ff in the
       stage's own sessions
   * - R30
     - The functional timing models have no arcs for TS_DATA, TS_VALID and
       TS_SYNC, and TS_CLK's arcs are related to TS_CLK itself, which the
       timer ignores, so the chip can't time the TS interface from them. In
       the shift models the Liberty writer fills the edge that a clk_scan
       edge does not cause with a value it never computed: TS_CLK's falling
       edge arc rises at -20.005 ns, and its shift hold reads -2.733 ns from
       the ss model against +0.628 ns flat (release 1.1).
     - medium
     - A constraint set for each mode, read only by the model session
       (``constraints/vitrel_dem_models_func.sdc`` and
       ``constraints/vitrel_dem_models_shift.sdc``), gives the TS ports arcs
       from clk_core in func mode and TS_CLK a combinational arc from clk_scan
       in shift mode. The session writes the model as before and takes the TS
       pins from a second model written with that set. The integration notes
       give the chip's generated clock and multicycle paths for the TS data.
     - project model check (``make check-models``), each model in its own
       mode against flat timing, one corner a session; seen to fail on a
       model without the TS_SYNC arc
     - closed in run r14: every functional and shift model within 28 ps of
       flat timing, 45 rows. With release 1.1's shift models the check
       fails TS_out hold in shift mode at ss, tt and ff
   * - R31
     - The SRAM address and data inputs reach 0.73 ns of slew at ss
       (run r13), and the macro's constraint tables end at 0.04 ns, so the
       macro's setup and hold at those pins rest on the last entry of a flat
       table, not on characterisation.
     - low
     - Release 1.3 drives each of the 284 switching SRAM inputs (addr0,
       addr1, din0, csb0, csb1) from a buf_6 at the edge of the macro's halo
       beside its pin, and the SRAM views that its stage and sign-off read
       hold those pins to 0.10 ns, the target that the specification derives
       in "SRAM input drivers". The tied web0 and wmask0 pins keep their tie
       cells. No sky130hd driver reaches 0.04 ns at ss, so the macro's
       timing at ss and tt still rests on the tables' last column.
     - sign-off electrical check with release 1.3's SRAM views (seen to fail
       on release 1.2's layout), the SRAM report of the run record
       (estimates, typical-only SRAM views)
     - partly closed in run r17: worst buffered input 0.099 ns at ss, 0.058
       tt, 0.042 ff (0.734, 0.453, 0.310 before), SRAM input hold at ff
       +0.255 ns (+0.190 before). Open: every corner but ff stays above the
       tables' 0.04 ns
   * - R32
     - A logic fix found after tape-out of release 1.2's layout needs every
       mask again, because the layout holds no spare cells.
     - medium
     - Release 1.3 places groups of spare cells (inv, nand2, nor2, aoi, mux,
       xor, buf and a reset flop, inputs tied) in free sites by the plan of
       the specification's "Spare cells": at least 45 groups, every register
       in the rows within 200 um of each kind, and those in the macro
       channels, which hold no spares, within 450 um. The spare flops' clocks
       are tied, and they stay off the chains. The integration notes give
       the metal-only fix procedure and what a spare flop loses.
     - project spare check (``make check-spares``, seen to fail on bad
       copies); the scan shift check, the clock script and the hold-closure
       report leave out the spare flops by name and fail on one on a clock
       net
     - closed in run r17: 55 groups, 495 cells, every register within
       192.2 um in the rows and 406.2 um in the channels

.. list-table:: Findings of the hand-off review of release 1.3
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R33
     - With the plan's floorplan (macros in two rows 100 um inside the north
       and south core edges, 80 um channels), clk_core insertion at ss came
       to 3.247 to 5.282 ns once extracted, skew 2.035 ns, and 8,202 of the
       8,252 clk_core pins lay between 3.2 and 3.9 ns (run r07). The trunk
       ran 2 mm to a tap whose sinks spread over most of the core. No review
       row covered the floorplan that replaced it.
     - high
     - The L floorplan. M1, M2 and M3 stand in a row along the north edge
       (MX) and M5, M6 and M4 in a column along the east edge (M5 and M4 R0,
       M6 MX), 45.54 to 62.18 um from the core edges (105.70 um north of
       M4), with channels of 60.26 um in the row and 100.26 um in the
       column, a 10 um halo and soft blockages in the channels. The outline
       is unchanged. Of three arrangements taken through the clock tree
       stage on the same netlist, L gave the lowest insertion (3.319 /
       3.509 / 3.831 ns min / mean / max on the wire estimate, against
       3.558 and 3.792 ns mean), and with the split tap 2.534 / 2.699 /
       3.103 ns (run r08).
     - floorplan check (``make check-floorplan``), seen to fail on a
       database with a moved macro before it was rewritten for the L; the
       project clock script at every corner; the unit extents (``make
       unit-extent``)
     - passes in run r18 (clk_core 2.675 to 3.319 ns at ss, skew 0.644 ns).
       With no region set, the ACS array lies mostly in one body of
       517 x 313 um that holds 81% of its cells (run r20)
   * - R34
     - Both SDC files derated the six macros by 10% with ``-cell_delay``
       only, so the derate reached clock-to-dout but not the macros' setup
       and hold arcs, and no document gave the basis of the 10%. At ss the
       layout's standard cells are 1.73 to 2.01 times slower than at tt
       (run r19), and the kit's smaller SRAM reads 13.2 times TT at 100 C.
     - medium
     - The SRAM corner derate of the specification ("SRAM corner derate"):
       late 2.05 on clock-to-dout and setup, early 0.60 on clock-to-dout,
       and 0.075 ns hold uncertainty at the macro clock pins for the hold
       arcs, in ``constraints/vitrel_dem_sram_derate.sdc``, which sign-off
       configuration ``vitrel_dem-eco2-sram`` reads after each mode's
       constraints. Release 1.3's layout is unchanged.
     - the SRAM corner report (``make sram-corners``), which fails when a
       path misses under the derate that sign-off reads and was seen to fail
       on a derate of 16.3; sign-off slack and constraint checks of
       ``vitrel_dem-eco2-sram``
     - closed in run r23: worst read setup +2.550 ns at ss (M4), zero at
       8.71 times clock-to-dout (M5); SRAM input hold +0.230 ns at ff
       (estimates). Open: the kit's 100 C view of the smaller macro, if it
       were right, would break every read path
   * - R35
     - The integration notes' "Hand-off views" built release 1.1's views
       from release 1.1's database (``make handoff``), so a chip team that
       followed them got a layout without the ring fix, the SRAM input
       buffers and the spares, and a netlist without frame_departing_reg,
       which the committed chain file lists.
     - high
     - The section names ``make sram-handoff``, its folder, the release and
       its release run, and gives the SHA-256 of the DEF, netlist and each
       SPEF with its date line left out, and of the GDS with the dates of
       its library and structure headers zeroed
       (``eco/release-1.3.1/gds_checksum.py``).
     - ``make handoff-checksums`` on the release run's build
     - closed in run r23, and in release run r24, whose build gave the
       same sums line for line
   * - R36
     - The integration notes gave the chip 48 mW (27 mA) at typical, the
       specification's estimate before synthesis, while run r18 measured
       87.6 mW on the workload, 40.0 mW of it on the SRAMs, against an IR
       plan of 3 mW a macro.
     - medium
     - The notes give the sign-off power check's figures by group and by
       kind, the current of each rail at 1.80 V, how the SRAM figure is made
       (22.0 mW of Liberty power at the workload's activity plus the 3 mW a
       macro that sign-off adds) and the power the IR figure rests on.
     - sign-off power and IR checks
     - closed in run r18; R20 closed on the same figures
   * - R37
     - The hold-closure report took each SRAM path's startpoint, the
       launching register's output, where its clock pin was meant, so its
       launching registers read 3.661 to 4.152 ns at ss (run r13), above
       the 3.5 ns insertion limit and the clock script's 3.301 ns, and clk0
       seemed 0.83 ns ahead of them. It also filed a check derate under
       cell delay.
     - low
     - ``scripts/hold_closure.tcl`` measures each launching register at its
       clock pin, splits them by macro port (clk0 and clk1), and lists delay
       and check derates apart, with any clock pin's own uncertainty.
     - hold-closure report on release 1.3's layout (``make
       hold-closure-eco2``)
     - closed in run r23: the launching clock pins of M2's port 0 read
       3.138 / 3.285 / 3.319 ns at ss, whose latest is the clock script's
       latest clk_core sink (3.319 ns)
   * - R38
     - In release 1.3's tape-out ECO the router moved 337 nets that the
       stage had not released (49 of them in the comparison's clock class),
       while setup at ss fell from +0.242 to +0.226 ns and the latest
       clk_core sink moved from 3.301 to 3.319 ns, and run r17 traced neither
       change to a cause.
     - low
     - None, traced. Each moved net lies within one routing track of a
       released net's wire, a new cell or another moved net, or within 10 um
       of a released net or new cell. The moved clock nets' own wires move
       the mean arrival at their sinks by 1.1 ps at most. The clock and setup
       changes come from coupling on clock nets that kept their wires,
       chiefly clock_core_west_north_b_out (+10.8 fF), which delays the
       launch clock of the worst setup path by 13 of the 16 ps it lost.
     - the rerouted-net trace (``make trace-rerouted``), seen failing on a
       timing file with an unparsed line and on a folder without a layout;
       func mode at ss (setup) and ff (hold), coupling taken as grounded
       capacitance
     - closed in run r21: 286 data, 29 clock, 8 clock gate enable, 12 scan
       enable and 2 reset nets; 2,868 of 20,963 setup endpoints moved by
       more than 10 ps at ss (1,335 worse). Open: the ECO's antenna repair
       added 28 diodes that sign-off's count of 779 added cells leaves out
   * - R39
     - The metal-only fix procedure of the integration notes had never been
       run. Run as written on a scratch copy of release 1.3's layout, with
       li1 under ``layers`` as the notes' mask list implies, the frozen
       check fails every fix, because each new pin via carries an li1
       square. An empty ``layers`` list passes it with no layer compared,
       and a held wire that moves on a layer the fix may use, or a met1 rail
       of the grid, passes it too. A scratch run from the database stops on
       the nets' old guides (DRT-0218, DRT-0155).
     - medium
     - The integration notes give the procedure as run: the patch on the
       database, the scratch OpenROAD run from the patched DEF with every
       other net held as special wires, the fewest routing layers, the
       splice and a database built from the DEF. ``layers`` names every
       layer above the routing layers and leaves out li1. The routing
       comparison must list released nets alone, the special nets must
       equal the release's, and the frozen report must hold a layer item for
       every layer above the routing layers.
     - ``make metal-only-qualify`` (``eco/metal-only/qualify.sh``): one
       spare input moved to its tie's high output, with faulted copies for a
       moved cell, a changed met4 wire, a moved met2 wire of a held net, a
       shortened met1 rail, an unrouted DEF and an empty ``layers`` list,
       each seen failing its guard
     - closed in run r22: two nets rerouted, frozen check 12 of 12 items
       with via2 to met5 compared; equiv, routing, antenna, drc and lvs pass
       on the scratch layout. Only a tie move was made, not a cone or a
       spare flop on a clock leaf

.. list-table:: Findings of the review of the release 1.3.2 plan
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R40
     - Factors of 2 late and 0 early hold only for equal edges. A slow data
       net of a hold path at ff beside a sharp clock-buffer output that
       switches its way is sped up beyond factor 0, toward -1, so a path
       could meet such a bound and still fail, and
       ``read_spef -coupling_reduction_factor`` takes no negative factor.
     - high
     - The specification's crosstalk bound: a factor for each coupling
       capacitance and side from the ratio of the two nets' transition
       times (2 and 0 up to a ratio of 1, 1 + *r* and 1 - *r* up to 2, then
       3 and -1), written into SPEF copies with the capacitances to ground
       spelled out, read with ``-max`` and ``-min``. A net whose early
       capacitance to ground falls below zero is listed and its paths count
       as failing. Factors of 2 and 0 everywhere are called an estimate.
     - ``make crosstalk-bound``; a net's capacitance and wire delay and a
       setup and a hold report checked by hand against the copies (run r25)
     - closed in run r25 as a method: the timer takes the copies as
       intended, and clamps a wire below zero to no capacitance, so those
       nets are counted, not timed
   * - R41
     - With late and early parasitics read apart, the timer removes the
       whole late-early spread at the common clock pin for setup too,
       although launch and capture are edges a period apart. The worst
       setup path shares the clk_core root, trunk and west tap, so its
       margin under the bound would be overstated.
     - high
     - Full removal for hold and skew only. For setup, only the removal at
       factor 1 is credited, and its growth under the bound is taken off
       each slack.
     - ``scripts/crosstalk/report.py``, which finds each setup path's common
       pin and was checked against the timer's removal in both reports
       (0.0715 and 0.0989 ns at ``clock_trunk/Y``, run r25)
     - closed in run r25: worst setup at ss -2.682 ns as timed, -2.710 ns
       credited
   * - R42
     - Tagging "on the records commit" would mark the candidate's
       recorded-figures commit, which has no release-run record, and for
       release 1.3.2 the commit that holds the recorded figures has no bound
       target, so a release run from it would not run the bound.
     - medium
     - The release run starts from a fresh clone of a commit that holds the
       recorded figures and the bound's make target, and the tag goes on the
       commit that adds the release run's record, as for ``v1.3`` and
       ``v1.3.1``.
     - the release run's record and ``git show-ref --tags``
     - open: no release of the crosstalk work has been made, because the
       bar is not met (R47)
   * - R43
     - A delay cell next to the capturing pin of a buffered SRAM input would
       drive the macro pin with a slow edge and break the 0.10 ns slew limit
       that release 1.3's views set (worst pin 0.099 ns at ss).
     - medium
     - For an SRAM input, the delay goes on the input net of its
       ``sram_drive_*`` buffer, and the slew limit is checked again at every
       corner.
     - sign-off's electrical check and the SRAM report on the ECO's layout
     - open: no hold ECO has been made (R47)
   * - R44
     - The flow's SPEF and sign-off's own extraction differ at factor 1
       (+0.2245 against +0.226 ns on the worst setup path, run r21), so
       figures under the bound beside signed-off ones would mix the
       crosstalk change with an extraction difference.
     - medium
     - The exposure and the bound use the SPEF that sign-off's timing check
       writes into its run folder, and its own libraries, constraints and
       layout, taken from the head of its timing script.
     - the factor-1 step of ``make crosstalk-bound``, which is compared with
       the worst slack of sign-off's own reports
     - closed in run r25: equal to the fourth decimal in both modes at
       every corner

.. list-table:: Findings of the crosstalk work
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R45
     - With sign-off's SPEF read after the constraints, shift-mode hold at
       ss came to +0.209 ns against sign-off's +0.311 ns, because the
       constraints take their port budgets from the clock arrivals that the
       parasitics give.
     - medium
     - Sign-off's SPEF is read before the constraints and again after them,
       as sign-off reads it, and the bound's copies after them, so the
       budgets under the bound are the signed-off ones.
     - the factor-1 comparison of ``make crosstalk-bound``
     - closed in run r25
   * - R46
     - The clock figures counted the antenna diodes on clock nets as sinks,
       so clk_adc's skew at factor 1 read 1.805 ns at ss, where the clock
       script gives 0.177 ns.
     - low
     - A sink is a flop's CLK or CLK_N or an SRAM's clk0 or clk1 pin on an
       instance that drives no clock net, and no diode.
     - clk_core at factor 1 against the clock script (0.644 ns skew at ss
       in both)
     - closed in run r25
   * - R47
     - Under the crosstalk bound, release 1.3.1's layout misses hold at every
       corner in both modes (-1.012 ns at ss, -0.786 ns at tt, -0.550 ns on
       1,395 endpoints at ff, SRAM inputs -0.499 ns), and 281 to 423 nets a
       corner fall below zero to ground. The clk_core nets between the
       trunk and the leaves run at default spacing on met3 and met4, and
       under the bound the launching and capturing branches part by 0.48 ns
       on average at ff and 1.12 ns at ss over the 200 worst hold paths.
     - high
     - None in this release. With the 71 clk_core nets from the trunk to the
       regions and the macro leaves held at factor 1, hold under the bound
       comes to +0.006 ns at ss and -0.069 ns on 7 endpoints at ff. Three
       ECO trials with a double-spacing rule on clock nets either did not
       route or left hold at -0.637 ns at ss at best (run r26), so the
       specification proposes a tree built with shields on those nets from
       CTS onward, delay cells for the rest, and spacing or a noise
       analysis with timing windows for the nets below zero.
     - ``make crosstalk-bound``, which ``make signoff`` runs last, and
       ``make crosstalk-trial``
     - open after three trials (runs r25 and r26)

.. list-table:: Findings against release 1.3.1's RTL
   :header-rows: 1
   :widths: 5 24 7 26 22 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R48
     - At carrier offsets from about 33 kHz to the pull-in limit, frame sync
       projected the identification symbols on a reference taken from W1
       of the same frame, 166 symbols earlier and not derotated, so the
       decision read W2 in frames 1 to 7 and its complement in frames 0,
       superframe lock came and went, and no TMCC was accepted.
     - high
     - The reference follows the carrier through the TMCC and the
       identification field, decision-directed, as an exponentially
       weighted mean of the sign-corrected BPSK symbols (frame sync,
       "Superframe position").
     - ``superframe_offsets``, clean and at Es/N0 8 dB, and the margin model
       of ``make model-margins``
     - passes clean; see R52 for 8 dB
   * - R49
     - The header of the frame that declares lock was derotated by the
       free-running derotator, so at a carrier phase away from its own every
       BPSK TMCC symbol of that frame could be inverted, the TMCC codeword
       of the superframe held 8 byte errors before any other, and one more
       error cost the superframe.
     - high
     - The header of a frame opened before any burst since the last
       restart is derotated from an estimate taken from that frame's own
       header (carrier recovery, "Derotation").
     - ``lock_frame_tmcc``, with and without carrier offsets, after reset
       and after relocks
     - passes
   * - R50
     - A decode of a data codeword that put a root at byte 0, the known
       sync byte, passed as a correction, and the packet left with another
       first byte under TS_SYNC and no transport_error_indicator.
     - high
     - A root at position 0 of a data codeword fails the decode (the RS
       decoder unit section).
     - ``sync_byte_miscorrection``
     - passes
   * - R51
     - The ring reset reached the request fields and the core side's
       acceptance by two paths in no fixed order, so a write could be
       performed at a wrong address, with cleared data or twice, and a core
       reset could leave a read answered 01 with a cleared value.
     - high
     - The request fields and the read value have no reset, each rise of
       the request is taken once by flops that only the core reset clears,
       the acknowledge rises one cycle after the access, and the ring side
       places the read value from the response bits that left with the
       header (registers and ring interface, "Resets").
     - the unit testbench ``ring_handshake`` (``make unit-tests-r14``), with
       the two clears of each reset swept in both orders
     - passes
