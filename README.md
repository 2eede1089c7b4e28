# Vitrel-DEM

Vitrel-DEM is the ISDB-S demodulator partition of a BS tuner-demodulator
chip. It takes I and Q from the dual 8-bit ADC at two samples a symbol
(28.86 Mbaud), recovers timing, frame and carrier, decodes the TMCC and the
data through a 64-state Viterbi decoder, the inter-frame deinterleaver in the
chip's stream memory and an RS(204,188) decoder, and delivers one selected
transport stream on a forwarded byte clock. It is built in sky130 with the
sky130hd cells and six OpenRAM SRAM macros, about 40,900 standard cells, as
one flat level named `vitrel_dem` with clk_core at 83.33 MHz.

![Routed layout of release 1.4, run r32](runs/r32_release_1_4_layout.png)

## Release 1.4, signed off, not released

Release 1.4 mends four departures of release 1.3.1's RTL from the
specification and the interface specification (design review R48 to R51).
Release 1.3.2's RTL is release 1.3.1's. The mends are patches that make
applies, after release 1.2's and 1.3's, to a copy of `rtl/` and `tb/` in
`build/release-1.4/src/`:

| Patch in `eco/release-1.4/` | Mend |
|---|---|
| `03_superframe_identification.patch` | frame sync tracks the carrier through the header, decision-directed, so the superframe identification holds over the whole noise-free pull-in range |
| `04_lock_frame_derotation.patch` | carrier recovery derotates the header of the frame that declares lock from that frame's own W1 |
| `05_byte0_miscorrection.patch` | the RS decoder fails a data codeword whose decode puts a root at byte 0 |
| `06_ring_reset_order.patch` | the ring handshake gives a write once or not at all, and a read answered 01 its register value, whatever the order in which the two sides' resets arrive |
| `20_bench_acquisition.patch` | the top-level runs `superframe_offsets` (clean, and at Es/N0 8 dB at the ends of the pull-in range in noise), `lock_frame_tmcc` (with and without carrier offsets) and `sync_byte_miscorrection` |

The five new top-level runs and four of the six runs of the unit testbench
`ring_handshake` fail on release 1.3.2's RTL, and all of them pass on
release 1.4's (run r32, `runs/r32_release_1_4_layout.rst`; run r27 saw the
same on release 1.3.1's). `superframe_offsets` acquires at +60, -68, +45 and
-45 kHz without noise and at +-50 and +-45 kHz at Es/N0 8 dB, the ends of the
pull-in range in noise (carrier recovery, "Lock"; `model/pull_in.py`), and
decodes every packet from the documented frame on. A mend that would load
the loop frequency from the lock frame's own header is kept unapplied in
`eco/release-1.4/candidate/`: it fails the `modes` run (carrier lock one
burst early).

Release 1.4 is a new layout of the patched RTL. `make signoff` builds it
from an empty build folder in five steps, each saved and redone only when
its inputs' content changes:

1. `make r14-layout`: the base flow's stages, from synthesis to the
   finished database, on the release's RTL, in `build/release-1.4/layout/`
   (release 1.1's outline, floorplan and flow scripts).
2. `make r14-slew`: a slew and load repair stage of this release
   (`eco/release-1.4/slew_eco.tcl`). The flow's electrical ECO finds the
   nets over their limit by the pin names of the timing report, and passes
   over cells whose names carry bus brackets; on this layout that leaves
   51 pins on 6 nets over the 0.75 ns slew limit or a load limit, up to
   0.81 ns. The stage gives each such net a buffer, a buf_8 half way between
   its driver and the far pins or a buf_4 beside the pin of an SRAM output.
   It also gives the clock leaf driver of the register clock pins over
   145 ps of slew at tt, 5 ps inside the specification's 150 ps, the next
   larger clock buffer (clock_leaf_67, a clkbuf_4, became a clkbuf_8), and it fails when a pin is still
   over either bound. No other cell is sized or moved.
3. `make r14-tapeout`: release 1.3's tape-out ECO
   (`eco/release-1.3/tapeout_eco.tcl`): a buf_6 beside each of the 284
   switching SRAM inputs and 60 groups of spare cells. With
   `SPARE_FREE_SITES=1`, which this release sets, a spare site needs free
   row spans for its whole group and each spare cell goes to the nearest
   free span, since on this layout legalization otherwise moved groups out
   of the plan's 200 um reach.
4. `make r14-antenna`: release 1.3.2's antenna ECO
   (`eco/release-1.3.2/antenna_eco.tcl`), driven by the project's GDS
   antenna check of the tape-out's GDS, which finds the nets over the
   technology LEF's antenna rules that the database's check passes, and puts
   a buffer in front of the pins at risk of each.
5. `make r14-handoff`: the hand-off in `build/release-1.4/handoff/`, with
   timing models and SDC written under release 1.3.1's SRAM corner derate,
   and its checksums.

`signoff/vitrel_dem-1.4.toml` signs release 1.4 off. Its `[frozen]` table
starts from the repaired layout (`build/release-1.4/slew/`) and holds the
tape-out and antenna ECOs together to the tape-out plan's goals, as release
1.3.2's configuration does; its equivalence and RTL checks prove the layout
against the new layout's own synthesis of the patched RTL. Its crossing
entries for the ring handshake's request fields and read value give the
mended construction: fields without reset, taken only at the first
synchronized request edge after a low, and a read value that the core holds
through a core reset.

In run r32 (`runs/r32_release_1_4_layout.rst`) the whole sign-off of this
layout, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`, ended
`SIGNOFF PASS vitrel_dem-1.4` (31 checks passed, `--record` in place of the
record check), with the two ECOs together at 839 cells added and
2,371 nets rerouted against goals of 924 and 8,000, setup
+0.368 ns at ss and hold +0.051 ns at worst, and drc, lvs,
routing, antenna, frozen, equiv, rtl, crossings and gatesim passed. Every
project check passed on it, the GDS antenna check among them; `make
signoff` then fails on the crosstalk bound. A first whole sign-off of the
same flow had failed its clocks check on 8 register clock pins at 150.27 ps
of slew at tt, which the slew stage's clock leaf resize mends.

Release 1.4 is not released. A release run (`--release`) allows no open
item, and the crosstalk bound (`signoff/pending`, `own:crosstalk_hold`)
stays open on this layout as on release 1.3.1's: hold under the bound
misses by up to 0.962 ns at ss and 0.558 ns at ff, and 307 to 474 nets a
corner fall below zero to ground (run r32).
Release 1.3.1 (tag `v1.3.1`) stays the released hand-off; its GDS has 18
nets over the antenna rules (see "Earlier releases").

The functional ECO on release 1.3's routed database that was tried first
gave no layout that passes its checks (runs r29 and r30). Its make rules are
kept in `eco/release-1.4/functional.mk` and its configuration in
`eco/release-1.4/vitrel_dem-1.4-func.toml`, with its stages
(`eco/func_eco.tcl` with the late path, `eco/func_eco_diodes.tcl`,
`eco/antenna_diodes.tcl`, `eco/func_eco_resume.tcl`,
`eco/func_eco_finish.tcl`) and `eco/release-1.4/frozen_except.py`; make
reads none of them, and they ran at commit 6eae008 (`make r14-func` there).

## Earlier releases

Release 1.3.2 (commit 6eae008, not released) is release 1.3's layout with
one more ECO, the antenna ECO (`make eco2-antenna`,
`eco/release-1.3.2/antenna_eco.tcl`), signed off with release 1.3.1's
configuration (`signoff/vitrel_dem-eco2-sram.toml`, `make signoff-sram`;
`make signoff` up to commit 6eae008). The GDS of release 1.3.1's layout
breaks the technology LEF's antenna rules on 18 nets (run r31,
`runs/r31_antenna_eco.rst`): on each, a long met3 or met4 wire ends at one
or two small gates, with a ratio of side area to gate area of up to 7,564
against limits of 2,774 to 5,657. Sign-off's antenna check and the flow's
own repair read the database, where the kit's LEF gives the antenna diode's
pin a gate area of 0.4347 um2 as well as its diffusion: each diode then
raises the limit and also lowers the ratio, which the layout's diode does
not. The project's GDS antenna check (`scripts/antenna_gds.py`, see
"Sign-off") finds them, and the antenna ECO puts a buffer in front of the
pins at risk of each net over its limit or above 90% of it. In run r31 it
added 24 buffers on 23 nets of release 1.3.1's layout, the GDS check then
found no net over its limit, and the whole sign-off ended `SIGNOFF PASS
vitrel_dem-eco2-sram` (31 checks passed, `--record`); `make signoff` then
failed on the crosstalk bound (hold -1.000 ns at ss). Release 1.4 runs the
same ECO on its own layout.

Release 1.3.1 is release 1.3's layout, unchanged, signed off and handed off
with an SRAM corner derate that has a stated basis (design review R34): the
macros' delay and setup arcs take 2.05 late and their delay arcs 0.60 early
at every corner, the largest and smallest ratios of the layout's own
standard cells between tt and ss or ff (run r19), and their hold arcs get
0.025 ns more hold uncertainty at the macro clock pins. Every path meets it,
the worst SRAM read path with +2.550 ns at ss. Its integration notes build
and name the released layout with its checksums, give the supply figures and
the hold figures of this layout, and give the metal-only fix procedure as it
was run once on a scratch copy (run r22). Release 1.3.1 is signed off and
tagged `v1.3.1`: its release run r24, an uninterrupted `make signoff
SIGNOFF_ARGS=--release` from an empty build folder in a fresh clone, ended
`SIGNOFF PASS vitrel_dem-eco2-sram` with every project check passing (see
"Release"), on a layout byte for byte that of release run r18, and its
hand-off checksums equal those that the integration notes list.

Release 1.3.1 is signed off at the sign-off command's own reading of the
parasitics, in which every coupling capacitance counts as a capacitance to
ground at its own value. Under the crosstalk bound of the specification
("Crosstalk bound"), which scales each coupling capacitance by the worst
factor that its neighbour's edge allows, its layout does not meet the bar of
the crosstalk release: hold misses at every corner in both modes, by up to
1.012 ns at ss and 0.550 ns at ff, and 281 to 423 nets a corner fall below
zero to ground (run r25). No release of the crosstalk work has been made
(see "Open items").

Release 1.3 is release 1.2's layout with one all-layer tape-out ECO: a buf_6
beside each of the 284 switching SRAM inputs, which holds their slew to
0.10 ns (design review R31), and 55 groups of spare cells spread over the
rows, so that a later logic fix can be made in the metal layers alone
(R32). Its bench adds directed runs at the edges of the ring and core resets
(run r16), all of which release 1.2's RTL meets, so the RTL is release 1.2's.
Release 1.3 was signed off and tagged `v1.3`: its release run r18, an
uninterrupted `make signoff SIGNOFF_ARGS=--release` from an empty build
folder in a fresh clone, ended `SIGNOFF PASS vitrel_dem-eco2` with every
project check passing (see "Release"), on a layout byte for byte that of its
candidate run r17.

Release 1.2 (tag `v1.2`, release run r15) is release 1.1's layout (run r13)
with one functional ECO on the register ring, the short-burst rule of the
interface specification (design review R26), and hand-off timing models that
carry arcs for the TS ports (design review R30).

## Targets and measured results

Figures are from run r32 on release 1.4's final layout (the new layout,
the slew stage, the tape-out ECO and the antenna ECO), read from the whole
sign-off of `signoff/vitrel_dem-1.4.toml` with `--record` and from the
project's scripts in the same `make signoff`; where a row has a figure of
release 1.3.1's layout (runs r23 and r24) in parentheses, it is there for
comparison. SRAM timing rests on their typical-only Liberty views, so every
slack that includes a macro path is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| TS payload rate, TC8PSK, all slots one stream | 52.0 Mb/s or more | 52.171 Mb/s (`FIGURE ts_mbps`) | sign-off bench check, r32 |
| Standard cells | 37,000 planned, 74,000 ceiling | 40,949 after synthesis of the patched RTL, 8,470 registers | sign-off size check, r32 |
| Starting utilization | 44% | 44.08% in the frozen core of 2,468.36 x 1,645.60 um (43.97%) | project floorplan check, r32 |
| Die area at RTL freeze | 4,100,000 to 4,148,000 um2 | 4,147,858 um2 | sign-off goals check, r32 |
| Setup, all modes and corners | met | +0.368 ns in func at ss (+0.226), +3.338 at tt, +3.891 at ff; +3.453 ns in shift at ss | sign-off slack check, r32 |
| Hold at ss, tt, ff, both modes | met | func +0.291 / +0.124 / +0.051 ns, shift +0.243 / +0.124 / +0.051 ns; SRAM inputs +0.236 ns at ff (+0.230) | sign-off slack check and SRAM corner report, r32 |
| SRAM paths under the corner derate (the specification's "SRAM corner derate") | met at 2.05 late and 0.60 early | worst read setup +2.024 ns at ss (+2.550), on the RS codeword buffer; read slack reaches zero at 7.04 to 12.59 times the typical clock-to-dout (8.71 to 12.76) | SRAM corner report, r32 |
| clk_core insertion, every corner | 3.5 ns or less | 2.588 to 3.191 ns at ss, 1.449 to 1.811 tt, 0.980 to 1.226 ff | project clock script, r32 |
| clk_core skew | 0.7 ns or less | 0.603 ns at ss (0.644), 0.362 tt, 0.246 ff, both modes | project clock script, r32 |
| Other clocks' skew | 0.5 ns or less | adc 0.123, ring 0.096, ts 0.211 ns at worst | project clock script, r32 |
| Tree means in shift mode | within 0.3 ns of the core tree | adc +0.044, ring +0.054, ts +0.129 ns at ss | project clock script, r32 |
| Port registers in shift mode | within 1.2 ns of the clk_scan mean | 0.286 ns | sign-off clocks check, r32 |
| Clock pin slew at tt | 150 ps | 144.2 ps (137.4) | sign-off clocks check, r32 |
| Slew and load | Liberty's and the SDC's limits | 0 pins over at every corner in both modes | sign-off electrical check, r32 |
| Buffered SRAM inputs (addr0, addr1, din0, csb0, csb1) | 0.10 ns at every corner (the specification's target) | 0.092 ns at ss (0.099), 0.056 tt, 0.040 ff | sign-off electrical check and SRAM report, r32 |
| Hold buffers | under 8% of standard-cell area | 118 buffers, 0.21% (0.24%) | project hold-buffer script, r32 |
| Static IR drop | 3% per rail | 0.44% (7.99 mV) at the full 85.5 mW (0.44%, 7.94 mV); an estimate, since the SRAM power rests on their typical-only views | sign-off ir check, r32 |
| Power, workload run | | 85.5 mW at tt: 40.0 mW SRAMs, 24.6 mW clock, 11.8 mW sequential, 9.0 mW combinational (87.6 mW) | sign-off power check, r32 |
| Scan shift through all eight chains | exact length, no loss | 8 chains, 8,470 flops, every chain its exact length on the routed netlist; 60 spare flops left out by name | project scan shift check, r32 |
| No control output unknown after reset | none | none (Icarus, four-state, 251 checks of the patched RTL) | project reset X check, r32 |
| RTL coverage by the bench | 90% of lines and branches | 99.1% of lines, 98.5% of branches | sign-off coverage check, r32 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%) | sign-off mutants check, r32 |
| Timing models against flat timing | within 2% of each port group's clock period | every port group, mode and corner within its bound | project model check, r32 |
| Spare cells (the specification's plan) | at least 45 groups; every register within 200 um of each kind in the rows, 450 um in the macro channels | 60 groups of 9 cells; 187.1 um in the rows, 420.2 um in the channels (55 groups; 192.2 and 406.2 um) | project spare check, r32 |
| GDS antenna rules (technology LEF) | no net over its limit | none over, none above 90% | project GDS antenna check, r32 |
| Hold under the crosstalk bound, SRAM inputs and outputs among them (the specification's "Crosstalk bound") | met at ss, tt and ff in both modes, no net below zero to ground | missed: -0.962 ns at ss, -0.777 at tt, -0.558 at ff in shift mode (func -0.941, -0.762, -0.548), the worst at u_traceback.survivor_odd.write_data_q[27]_reg/D; SRAM inputs met (+0.367 ns at ss, +0.037 at ff; release 1.3.1: -0.499); 307, 474 and 449 nets below zero to ground at ss, tt and ff (release 1.3.1: -1.012, -0.786, -0.550; 281 to 423) | project crosstalk bound, r32 |
| Setup and clk_core under the crosstalk bound (reported, not a bar) | setup met, insertion 3.5 ns, skew 0.7 ns | setup -2.308 ns at ss in func mode (pessimism removal credited at factor 1 only; release 1.3.1: -2.710); clk_core 3.942 ns latest, 1.782 ns skew at ss, 1.539 and 0.732 ns at ff | project crosstalk bound, r32 |
| Size of the tape-out and antenna ECOs (own goals, set from the tape-out plan) | at most 924 cells added, none removed, resized or moved, 8,000 nets rerouted | 839 added, 0 removed, 0 resized, 0 moved, 2,371 nets | sign-off frozen and goals checks, r32 |

## Building

You need the installed tools: `signoff` (the project's sign-off command,
which the project requires), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A
PDK under `$PDK_ROOT`. Make `build/` a link to a scratch folder before a long
run, since the flow writes several gigabytes there.

Release 1.4's commands come first. The others build and check the earlier
releases: release 1.1's base layout, release 1.2's functional ECO
(`eco/eco.mk`), release 1.3's tape-out ECO and release 1.3.2's antenna ECO
on release 1.2's layout, release 1.3.1's hand-off and reports, the
metal-only fix procedure (`eco/metal-only/`) and the clock spacing trials
(`eco/crosstalk/`). Release 1.4's layout needs none of them, and neither
`make signoff` nor `make ci` runs them; they ran at commit 6eae008, where
`make signoff` built release 1.3.2. Release 1.4 reuses two of their scripts,
the tape-out ECO and the antenna ECO, on its own layout.

| Command | What it does |
|---|---|
| `make signoff` | everything that release 1.4's layout needs, from a clean checkout (the patched source, the base flow's stages on it, the slew stage, the tape-out ECO, the GDS antenna check of its GDS, the antenna ECO, the hand-off), then its whole sign-off (`signoff run signoff/vitrel_dem-1.4.toml`, both modes, every corner) and the project's checks on the layout, the SRAM corner report and the GDS antenna check among them and the crosstalk bound last; it fails if any of them fails, and fails now on the crosstalk bound |
| `make ci` | the test command: model self-test, reset X check and unit testbenches of release 1.4's RTL, the rerouted-net comparison and the GDS antenna check on their small cases, sign-off of lock, design and bench of release 1.4 while the flow places its layout, then the floorplan check, the early sign-off of the placed database, the scan shift check and the power feed points on that placement |
| `make r14-source` | copies `rtl/`, `tb/` and `design.json` to `build/release-1.4/src/` and applies release 1.2's patches, release 1.3's and then those in `eco/release-1.4/`, in name order |
| `make r14-layout` | the base flow's stages from synthesis to `finish` on release 1.4's RTL, each saved under `build/release-1.4/layout/<stage>/` and redone only when its inputs' content changes; the base's own targets (`make place`, `make finish` and the rest) take `FLOW_OUT=build/release-1.4/layout` and the release's `RTL_FILES` for the same |
| `make r14-slew` | the slew and load repair of the new layout (`eco/release-1.4/slew_eco.tcl`) in `build/release-1.4/slew/`: a buffer on each net with a pin over its limit, legalization among locked start cells, the touched nets and their neighbours rerouted, antennas, fill, extraction, and a failure on any pin still over its limit |
| `make r14-tapeout` | release 1.3's tape-out ECO on the repaired layout, with spares on free row spans (`SPARE_FREE_SITES=1`), in `build/release-1.4/tapeout/`, then the comparison of every net's routing with the start |
| `make r14-antenna`, `make antenna-gds-r14` | the GDS antenna check of the tape-out's GDS and release 1.3.2's antenna ECO after it, in `build/release-1.4/final/`; and the GDS antenna check of that final layout, which fails on any net over its limit |
| `make r14-handoff`, `make r14-views-update` | release 1.4's hand-off in `build/release-1.4/handoff/` (layout, netlist, SPEF, timing models and SDC under the SRAM corner derate, chains, checksums), and the copy of its small views in `views/` |
| `make check-floorplan-r14`, `make check-power-sources-r14`, `make check-routed-r14`, `make check-scan-routed-r14`, `make check-models-r14`, `make check-spares-r14`, `make sram-corners-r14` | the project's checks of release 1.4's placement and final layout: floorplan targets, power feed points, clock insertion, skew and hold-buffer share, scan shift, timing models against flat timing, spare groups, SRAM corner report |
| `make unit-tests-r14`, `make reset-x-r14`, `make check-function-r14`, `make model-margins` | the unit testbenches (with `ring_handshake`) and the reset X check on release 1.4's RTL, the sign-off of its RTL and bench with coverage and mutants, and the bit-level margin models that the frame sync and carrier recovery sections quote |
| `make signoff-sram` | release 1.3.2's whole sign-off (`signoff/vitrel_dem-eco2-sram.toml`) and the project's checks on release 1.3's layout with the antenna ECO, as `make signoff` ran them up to commit 6eae008 |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages of the base, by default on `rtl/` (release 1.1's layout), each saved under `build/vitrel_dem/<stage>/` and redone only when its inputs' content changes |
| `make eco` | the electrical ECO stage on the routed database, from extracted wires in func mode: tie splits, delay cells on early clk_core leaves (before any edit that creates a clock net), clock leaf splits, driver upsizing, a buffer half way along long nets and beside SRAM outputs over their load, last hold misses; it starts again from the routed database, at most three times, when detailed routing stops on a pin without an access point |
| `make eco-shift` | the shift-mode ECO after it, one corner a session: delay cells off the ts tree's clk_scan input and onto TS_CLK alone, for the tree means in shift mode and TS_CLK's shift hold |
| `make handoff`, `make views-update` | release 1.1's hand-off views in `build/vitrel_dem/handoff/`, and the copy of its LEF, Liberty, SDC and chain definition in `views/release-1.1/` |
| `make signoff-base` | the base's whole sign-off (`signoff/vitrel_dem.toml`) and the project's checks on release 1.1's layout |
| `make eco-source` | copies `rtl/`, `tb/` and `design.json` to `build/eco/src/` and applies the patches in `eco/` in name order |
| `make eco-synth`, `make eco-patch` | synthesis of the patched RTL with the release's script, and the patch of the changed cones (`eco/cone_diff.py`) |
| `make eco-func` | the functional ECO on release 1.1's final database (`eco/func_eco.tcl`): cones copied in, dead cells removed, new cells legalized among locked start cells, their endpoints timed, the touched nets rerouted, antennas repaired, fill, extraction and GDS in `build/eco/final/` |
| `make eco-handoff`, `make eco-views-update` | release 1.2's hand-off views in `build/eco/handoff/`, with the TS arcs of the model constraint sets, and their copy in `views/release-1.2/` |
| `make signoff-eco` | release 1.2's whole sign-off (`signoff/vitrel_dem-eco.toml`) and the project's checks on its layout, with its views |
| `make eco2-source` | copies `rtl/`, `tb/` and `design.json` to `build/eco2/src/` and applies release 1.2's patches and then those in `eco/release-1.3/`, in name order |
| `make eco2-tapeout` | release 1.3's tape-out ECO on release 1.2's final database (`eco/release-1.3/tapeout_eco.tcl`): SRAM input buffers, spare groups, legalization among locked start cells, slew repair of the buffers' nets, incremental routing, antennas, fill, extraction and GDS in `build/eco2/tapeout/`, then the comparison of every net's routing with the start (`eco/release-1.3/rerouted_nets.py`) |
| `make eco2-antenna` | release 1.3.2's antenna ECO on the tape-out's layout (`eco/release-1.3.2/antenna_eco.tcl`): the GDS antenna check of the tape-out's GDS (`build/eco2/tapeout/antenna_gds/`), a buffer in front of the pins at risk of each net over its limit or above 90% of it, legalization among locked start cells, the touched nets and their neighbours rerouted, antennas, fill, extraction and GDS in `build/eco2/final/`, then the comparison of every net's routing with the tape-out's |
| `make antenna-gds`, `make antenna-gds-fault` | the GDS antenna check of the final layout (`scripts/antenna_gds.sh`: `scripts/antenna_gds.py` on the GDS, `scripts/antenna_gds_names.py` on the database for the names), which fails on any net over its limit, in `build/eco2/final/antenna_gds/` (about 4 minutes); and the check on two small layouts and a missing GDS, of which the bad layout and the missing GDS must fail |
| `make eco2-handoff`, `make eco2-views-update` | release 1.3's own hand-off views of the tape-out's layout in `build/eco2/handoff/` and their copy in `views/release-1.3/` |
| `make signoff-eco2` | release 1.3's whole sign-off as released (`signoff/vitrel_dem-eco2.toml`) and the project's checks on its layout, with its own views |
| `make sram-handoff`, `make sram-views-update` | release 1.3.1's hand-off: release 1.3's layout, netlist, SPEF and chains with timing models and SDC written under the SRAM corner derate (`constraints/vitrel_dem_sram_derate.sdc`), in `build/release-1.3.1/handoff/` with its checksums, and the copy of the small views in `views/` |
| `make crosstalk-trial TRIAL=upper71` | a trial of release 1.3's layout with chosen clock nets rerouted at twice the default spacing (`TRIAL_NETS`, `TRIAL_SCOPE`, `TRIAL_LAYERS`, `TRIAL_AFTER_GLOBAL`), extracted as sign-off does and timed under the crosstalk bound, in `build/crosstalk-trials/` (26 to 37 minutes in run r26); nothing enters a release |
| `make crosstalk-bound`, `make crosstalk-bound-fault` | the coupling exposure and the timing under the crosstalk bound of the last sign-off run's layout, in `build/crosstalk/`, which fails on a hold miss or a net below zero to ground (about 3 minutes); and the SPEF copy writer on four bad inputs, each of which must stop it |
| `make sram-corners`, `make sram-corners-fault` | SRAM read and input slack under each derate case, the ratios of the standard cells between corners on named paths, the clock-to-dout multiple at which each macro's read paths reach zero, and the small macro's corner views combined; it fails when a path misses under the derate that sign-off reads, and the fault target shows it failing on a derate of 16.3 |
| `make sram-report-derated` | the SRAM report of release 1.3's layout with the SRAM corner derate read after each mode's constraints |
| `make hold-closure-eco2 RUN_LABEL=r18 HOLD_DOC=doc/hold_closure.rst` | the hold-closure report on release 1.3's layout with the SRAM corner derate |
| `make unit-extent`, `make trace-rerouted`, `make metal-only-qualify` | the placed extent of each unit with the worst setup path and its picture (run r20); the trace of the nets that release 1.3's router moved without release (run r21); the metal-only fix procedure on a scratch copy of release 1.3's layout with its fault cases (run r22) |
| `make handoff-checksums` | the SHA-256 of the released DEF, netlist, SPEF (without its date line) and GDS (dates zeroed) |
| `make sram-report` | the slew of every SRAM input and the setup and hold into the SRAMs of a final layout (`SRAM_REPORT_FINAL`), each mode and corner |
| `make check-models`, `make check-models-eco2`, `make check-models-fault` | each of release 1.2's or 1.3's timing models against the flat timing of its layout, one mode and corner a session; and the same check on a copy without the TS_SYNC arc, which must fail |
| `make check-spares`, `make check-spares-fault` | holds release 1.3's spare groups to the plan (reach of every register, count, ties, open outputs); and the spare rules of the scan shift check, the clock script, the hold-closure session and the spare check on good and bad copies of release 1.1's layout |
| `make hold-closure RUN_LABEL=rNN` | the hold-closure report by class of path, from the base flow's final layout (HOLD_FINAL for another) |
| `make unit-tests` | the unit testbenches in `tests/units/` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets, starting utilization among them |
| `make check-routed`, `make check-routed-eco`, `make check-routed-eco2` | clock insertion and skew of every tree at ss, tt and ff in both modes, from the extracted parasitics, and the hold-buffer share, on release 1.1's, 1.2's or 1.3's layout |
| `make check-scan`, `make check-scan-routed`, `make check-scan-routed-eco`, `make check-scan-routed-eco2` | shift patterns through all eight chains of the placed netlist or of a routed netlist |
| `make model-selftest` | runs the Python reference model end to end |
| `make reset-x`, `make reset-x-eco`, `make reset-x-eco2` | four-state Icarus run of release 1.1's RTL or of a release's patched copy: no control output unknown after reset |
| `make power-sources` | copies the grid's feed points into `flow/power_sources.toml`, which sign-off reads |

A full `make signoff` from an empty build folder builds release 1.4's
source, the new layout, the slew stage, the tape-out ECO, the two GDS
antenna checks, the antenna ECO and the hand-off, with 12 threads for the
backend stages. In run r32, on a machine of 15 cores with a sign-off or a CI
trial beside some stages, the new layout took 59 min from synthesis to the
finished database (22 min of it in detailed routing and its antenna rounds,
13 min in the electrical ECO), the slew stage 5 min, the tape-out ECO 13 min
with its GDS, each GDS antenna check about 5 min, the antenna ECO 9 min with
its GDS, the hand-off 6 min, the whole sign-off with 12 jobs 2 h 46 min
(the gate-level runs of the final netlist most of it) and the project's
checks about 17 min. Earlier releases' runs, for
comparison: release run r24 of release 1.3.1 took 2 h 18 min, with 51 min
for its whole sign-off (`runs/r24_release.rst`), and release run r18 of
release 1.3 2 h 29 min (`runs/r18_release.rst`).

CI runs `.ci/run`, which checks the tools, installs numpy in a virtual
environment in `build/venv` (a distribution's Python may refuse pip), and
calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module a file; `vitrel_dem.sv` is the top; releases 1.2 to 1.4 patch a copy of it |
| `tb/` | the self-checking top-level testbench of release 1.1 and its transmitter |
| `eco/` | release 1.2's functional ECO: the RTL and bench patches, the cone comparison, the ECO script and its make fragment; in `eco/release-1.3/` release 1.3's bench patch, tape-out ECO, rerouted-net comparison and trace, SRAM report and make fragment; in `eco/release-1.3.1/` the SRAM corner report, the small macro's view ratios, the GDS checksum and release 1.3.1's make fragment; in `eco/release-1.3.2/` the antenna ECO and its make fragment; in `eco/release-1.4/` release 1.4's RTL and bench patches, its slew and load repair stage, an unapplied candidate mend and its make fragment, and the functional ECO that was tried first (`functional.mk`, `vitrel_dem-1.4-func.toml` and `frozen_except.py`, with the stages `eco/func_eco.tcl`, `eco/func_eco_diodes.tcl`, `eco/antenna_diodes.tcl` and `eco/func_eco_resume.tcl`), which make does not read; in `eco/metal-only/` the metal-only fix procedure's scripts and its scratch sign-off configuration; in `eco/crosstalk/` the clock spacing trials (reroute, extraction as sign-off does, make fragment) |
| `model/` | the Python reference model and the measurements quoted in the specification |
| `constraints/` | SDC for the modes `func` and `shift`, the SRAM corner derate that the sign-off and views of releases 1.3.1 to 1.4 read after them, and the constraint sets that only the timing models' sessions read |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the make fragments |
| `scripts/` | the project's own checks (floorplan, clock report, hold share, scan shift, hold closure, timing models, spare cells, the antenna check on the GDS, and in `scripts/crosstalk/` the crosstalk bound and exposure) and the unit extent report |
| `signoff/` | the sign-off configurations of release 1.4 (`vitrel_dem-1.4.toml`), of the base, the two ECOs and release 1.3.1, the locked limits and the pending list |
| `views/` | release 1.4's hand-off LEF, Liberty, SDC and scan chain definition, generated by `make r14-views-update`; release 1.3's in `views/release-1.3/`, release 1.2's in `views/release-1.2/` and release 1.1's in `views/release-1.1/` |
| `doc/` | the specification, interface, integration notes, hold-closure report and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reset X check, the unit testbenches, and the faults that the model check, the spare rules and the GDS antenna check must fail on |

## Sign-off

`signoff run signoff/vitrel_dem-1.4.toml` is the sign-off of release 1.4,
and `make signoff` runs it on the layout that make builds, with the
project's checks after it. It is release 1.3.1's configuration
(`signoff/vitrel_dem-eco2-sram.toml`) on release 1.4's files: the patched
design in `build/release-1.4/design.json`, the new layout's synthesis as the
netlist that the layout is proven against, the final database and GDS in
`build/release-1.4/final/`, and the views in `views/` for its rebuilt
check. It reads `constraints/vitrel_dem_sram_derate.sdc` after each mode's
constraints: the derate takes the SRAMs' delay arcs to 2.05 late and 0.60
early and their setup arcs to 2.05 at every corner, the largest and smallest
ratios of release 1.3's standard cells between corners (run r19), and gives
the SRAM clock pins 0.075 ns of hold uncertainty for the hold arcs, because
sign-off's constraint check reads an early check derate under 1 as help
(the specification's "SRAM corner derate"). Every configuration includes the
same locked limits. The `[frozen]` table holds the final layout to the
repaired new layout (`build/release-1.4/slew/vitrel_dem.odb`: pins, pin
order, outline, placement and clock tree), with the spare flops listed,
since each adds a cell with a clock pin, and its goals on the cells added,
removed, resized and moved and the nets rerouted are those that release
1.3's plan set for the tape-out ECO, which hold the tape-out and antenna
ECOs together. The SRAM views it reads hold the 284 buffered SRAM inputs to
the 0.10 ns target of the specification, because OpenSTA takes
`set_max_transition` on clocks, ports and the design only. The tied wmask0
pins keep the kit's 0.04 ns and stay under its macro pin exception. The
level is flat, so the sign-off's timing of the flat layout is the flat
timing of the whole block, with the SRAMs by their typical-only Liberty.
The configurations of earlier releases stay as they were signed off
(`signoff/vitrel_dem.toml` for release 1.1, `vitrel_dem-eco.toml` for 1.2,
`vitrel_dem-eco2.toml` for 1.3 and `vitrel_dem-eco2-sram.toml` for 1.3.1
and 1.3.2) and read the builds of their own make targets.

The project's own scripts measure what the command does not: starting
utilization and the floorplan targets (`scripts/check_floorplan.tcl`), clock
insertion and skew of each tree at ss, tt and ff (`scripts/clock_report.tcl`),
the hold-buffer share (`scripts/hold_share.tcl`), a shift through all eight
scan chains of the routed netlist (`scripts/scan_shift_check.py`), the
four-state reset check (`tests/reset_x/run.sh`), the timing models against
flat timing (`scripts/check_models.tcl`), the spare groups against their
plan (`scripts/check_spares.tcl`), the SRAM paths under each derate case
(`eco/release-1.3.1/sram_corners.tcl`) and the antenna rules on the GDS
(`scripts/antenna_gds.py`). Sign-off's antenna check reads the database,
where the kit's antenna diode counts as a gate, and passes the 18 nets of
release 1.3.1's layout and the 11 of release 1.4's tape-out ECO that break
the rules in the GDS (runs r31 and r32), so the GDS check stands in for it. A pending row would have no failing item under
it, so none is kept; `make antenna-gds-fault`, which CI runs, shows the GDS
check failing on a bad layout and on a missing GDS. The scan shift check, the clock script and
the hold-closure report leave out the flops named `spare_`, print how many
they left out, and fail on any other flop off a chain or a tree and on a
spare flop whose clock is on a clock net. Each script fails when it cannot
read its inputs, and each was seen to fail on a bad input
(`runs/own_checks_fail.rst`, and `runs/r14_functional_eco.rst` for the model
check). What fails stands in `signoff/pending`, one row an item, with its
figure.

`make crosstalk-bound` (`flow/crosstalk.mk`, `scripts/crosstalk/`) times the
layout of the last sign-off run under the crosstalk bound. It reads
sign-off's own SPEF, libraries, layout and constraints from the head of
sign-off's timing script, checks that at factor 1 it gives sign-off's worst
hold and setup slack in both modes at every corner, writes a late and an
early copy of each SPEF with every coupling capacitance turned into a
capacitance to ground at its factor, and times them with `-max` and `-min`.
It reports the coupling exposure by class (`build/crosstalk/exposure.rpt`)
and the figures under the bound (`build/crosstalk/bound.rpt`), and fails on
a hold miss or a net below zero to ground. `make signoff` runs it last.
`make crosstalk-bound-fault` feeds the SPEF copy writer a quiet list that
takes a switching net as quiet, a garbled line, a coupling node on no net and
a net without a transition time, and passes only if each one stops it. The
bound is not in CI, since it needs a sign-off run.

## Hand-off views

`views/` holds the abstract LEF, the Liberty models of both modes at ss,
tt and ff, the two SDC files and the scan chain definition of run r32, on
release 1.4's layout (not released), with the SRAM corner derate; the GDS,
netlist and SPEF are rebuilt by `make r14-handoff`, which writes their
checksums, and run r32's record lists them. The layout is new, so every
view but the LEF differs from release 1.3.2's. The integration notes give
the checksums of release 1.3.1's released layout, whose views are those at
tag `v1.3.1`.
The functional models carry clock-to-output arcs from clk_core to TS_CLK,
TS_DATA[7:0], TS_VALID and TS_SYNC, and the shift models a combinational
arc from clk_scan to TS_CLK (see `views/README.md`). The integration notes
(`doc/integration.rst`) give the port budgets, the constraints the chip sets
on the TS interface, the stream memory the chip must provide, the reset and
scan sequences, what the block expects of its neighbours, and how a
metal-only fix is made with the spare cells, as run once on a scratch copy
of release 1.3's layout (run r22; not run on release 1.4's). Release 1.3's views stay in `views/release-1.3/`, release 1.2's
in `views/release-1.2/` and release 1.1's in `views/release-1.1/`, where
their configurations' rebuilt checks compare them.

## RTL freeze

The RTL was frozen at commit 332a4ab with the outline below, and changed
after freeze in one step for two departures from the requirements (design
review R22 and R23) and one added assertion (R24). The RTL of commit
a75a507 is the frozen RTL from then on, and runs r09 to r13 are built from it. The
outline stays as frozen: a core of 2,468.36 x 1,645.60 um (4,061,933 um2) at
(9.66, 10.88) um in a die of 2,487.68 x 1,667.36 um (4,147,858 um2), which
the new synthesis (441,721 um2 of cells after scan replacement, 8,397 scan
flops, 40,732 cells) fills to 43.97% starting utilization.

Release 1.2 leaves `rtl/` as it is and changes the ring interface by the
patch `eco/01_ring_short_burst.patch`, with the bench's new run in
`eco/02_bench_short_burst.patch`; make applies both to a copy. Release 1.3
changes no RTL. Its bench adds the reset-edge runs of
`eco/release-1.3/02_bench_reset_edges.patch`, applied after release 1.2's
two. Release 1.4 changes the RTL by the four patches `03` to `06` in
`eco/release-1.4/`, and the bench by `20`, applied after those of releases
1.2 and 1.3; its layout is new, in the frozen outline.

## Release

Release 1.4 is signed off (run r32, see "Release 1.4") and not released: a
release run allows no open item, and the crosstalk bound's bar, hold under
the crosstalk bound at every corner in both modes with no net below zero to
ground, is missed on its layout as on release 1.3.1's (run r25) and on each
of three ECO trials (run r26), and stands in `signoff/pending`. `make
signoff` on this commit builds and signs off release 1.4 and then fails on
`make crosstalk-bound`. Release 1.3.1 stays the released hand-off.

Release 1.3.1 is tagged `v1.3.1` on the records of release run r24
(`runs/r24_release.rst`): an uninterrupted `make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12` from an empty build folder in a
fresh clone of commit 1e931f0, which holds the figures that candidate run
r23 recorded, with the locked limits beside it. It rebuilt release 1.1's
layout, release 1.2's ECO and release 1.3's tape-out ECO, wrote release
1.3.1's hand-off, and ended after 2 h 18 min with every project check
passing (floorplan, power feed points, clock insertion and skew, hold-buffer
share, scan shift, reset X, the model check, the spare check and the SRAM
corner report). The DEF of every stage is byte for byte release run r18's,
the views it wrote are the committed ones, and `make handoff-checksums` in
its build wrote the sums of the integration notes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  slack        48 of 48 items passed, 110 s
    PASS  frozen       6 of 6 items passed, 172 s
    PASS  sdc          23 of 23 items passed, 247 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vitrel_dem-eco2-sram: 32 passed; not applicable: levels, faults

The figures of `vitrel_dem-eco2-sram` in `runs/signoff.csv`, which the
record check compared, were written by the recorded sign-off of the
candidate run r23 on the same layout
(`runs/r23_sram_derate_candidate.rst`).

A clone may come without tags, so each release's commit is given beside its
tag: `v1.3.1` is commit 942e499 (the commit that adds `runs/r24_release.rst`), `v1.3` is
commit b490611, `v1.2` is 2659e01, `v1.1` is bd6916f and `v1.0` is c8d1b92.

Release 1.3 is tagged `v1.3` on the records of release run r18
(`runs/r18_release.rst`): an uninterrupted `make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12` from an empty build folder in a
fresh clone of commit a61d0a2 (the candidate 1749879 with run r17's
records), with the locked limits beside it. It rebuilt release 1.1's layout
and release 1.2's ECO, made the tape-out ECO, wrote the views, and ended
after 2 h 29 min with every project check passing (floorplan, power feed
points, clock insertion and skew, hold-buffer share, scan shift, reset X,
the model check and the spare check). The DEF of every stage is byte for
byte run r17's, and the views it wrote are the committed ones::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  frozen       6 of 6 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  rtl          7 of 7 items passed, 547 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vitrel_dem-eco2: 32 passed; not applicable: levels, faults

The figures of `vitrel_dem-eco2` in `runs/signoff.csv`, which the record
check compared, were written by the recorded sign-off of the candidate run
r17 on the same layout (`runs/r17_tapeout_eco.rst`).

Release 1.2 is tagged `v1.2` on the records of release run r15
(`runs/r15_release.rst`): an uninterrupted `make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12` from an empty build folder in a
fresh clone of commit e2254a7, with the locked limits beside it. It rebuilt
release 1.1's layout as the base (561,840 um2 of standard cells, as run r13),
found the same patch and made the same ECO as run r14, and ended, after
4 h 39 min, with every project check passing (floorplan, power feed points,
clock insertion and skew, hold-buffer share, scan shift, reset X and the
model check)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  rtl          7 of 7 items passed, 1979 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vitrel_dem-eco: 32 passed; not applicable: levels, faults

The figures of `vitrel_dem-eco` in `runs/signoff.csv`, which the record
check compared, were written by the recorded sign-off of run r14b on the
same layout. Run r14's own recorded sign-off (commit c546235) was cut off
by the machine's shutdown with 29 checks passed and no verdict
(`runs/r14_functional_eco.rst`).

Release 1.1 is tagged `v1.1` (run r13, `SIGNOFF PASS`, 29 checks passed,
lock, frozen, levels, faults and record not applicable in the clone it ran
in). Release 1.0 (`v1.0`, run r11) ended `SIGNOFF OPEN` on the electrical
check.

## Open items

- The flow's antenna repair, in the route stage and in each ECO, still
  reads the database, in which the kit's antenna diode counts as a gate.
  Only the antenna ECO works from the GDS: release 1.4's tape-out ECO left
  11 nets over their limit and 4 above 90% of it, which the antenna ECO
  mends (run r32), and release 1.1's and 1.2's layouts and release 1.3's
  tape-out keep their 18 (run r31). Taking the diode's gate area out of the
  flow's reading would change every stage of the base.
- The flow's electrical ECO (`flow/eco.tcl`) finds the pins over their slew
  or load limit by the names that the timing report prints, and passes over
  any pin of a cell whose name carries bus brackets, which the database
  escapes. Release 1.1's layout had no such net left over its limit;
  release 1.4's new layout had six (51 pins, up to 0.81 ns against 0.75).
  The flow stays as release 1.1 built it, and release 1.4's own stage
  (`eco/release-1.4/slew_eco.tcl`) buffers those nets. Its legalization
  moved one of the six buffers 198.1 um from its half-way point, which lay
  in a macro; the stage's check still found no pin over its limit.
- The stage stamps (`input_stamp` in `flow/flow.mk`) hash each stage's
  prerequisites and a text that the call passes as its second argument, but
  every call passes its text, the stage's settings among it, as the first,
  so the stamps hold no settings: a setting changed in a make fragment
  (release 1.4's `SPARE_FREE_SITES`, the antenna ECO's margins, the functional
  ECO's options) reruns no stage. This was found by reading `make -n`'s
  output in run r32 and is not mended, since mending it changes every stamp
  and reruns every stage of every release. Clear a stage's
  `inputs.sha256` by hand after changing one of its settings.
- A reading of release 1.3.1's GDS made outside this project gave ratios
  0.2% to 1.3% higher than the project's check on the same nets, against the
  same limits, and named 14 nets where the check finds 18. The cause of the
  difference was not found. The antenna ECO treats the nets above 90% of
  their limit as breaches, so that such a difference leaves room.
- The GDS check holds the technology LEF's rules alone: each metal's side
  area and each cut's area against the PWL of the net's diffusion, on the
  partial nets. The LEF has no cumulative and no poly rule, and the kit's
  Magic rules (a poly sidewall ratio of 50 among them) are not checked.
- Release 1.4's layout misses the crosstalk bound's bar (run r32,
  `signoff/pending` row `own:crosstalk_hold`): hold under the bound is
  -0.962 ns at ss, -0.777 ns at tt and -0.558 ns at ff (shift mode; func
  -0.941, -0.762 and -0.548), the SRAM inputs met (+0.367 ns at ss, +0.037 ns at ff), and 307, 474
  and 449 nets at ss, tt and ff fall below zero to ground. Nets below zero
  to ground count as failing until a noise check clears them; none has been
  run. Release 1.3.1's layout missed it too (run r25): hold under the bound
  -1.012 ns at ss, -0.786 ns at tt and -0.550 ns at ff in both modes, the
  SRAM inputs -0.499 ns, and 281 to 423 nets a corner below zero to ground.
  On that layout the timed misses come from the clk_core trees, whose nets between
  the trunk and the leaves run at default spacing: with the 71 nets from the
  trunk to the regions and the macro leaves held at factor 1, hold comes to
  +0.006 ns at ss and -0.069 ns on 7 endpoints at ff. Three ECO trials
  rerouted clock nets with twice the default spacing (run r26,
  `make crosstalk-trial`): on every clock net the rule did not route, on
  the upper nets with the rule on met3 and met4 hold came to -0.784 ns at
  ss, and on the 71 nets to -0.637 ns at ss and -0.432 ns at ff, the best
  figure, since double spacing removes only 27% of their coupling and
  leaves the data nets below zero as they were. The specification proposes
  a tree built with shields on those nets from CTS onward.
  Setup at ss under the bound is -2.710 ns and clk_core reaches 4.168 ns
  with 2.021 ns of skew at ss; these are reported, not a bar. With factors
  of 2 and 0 on every switching pair, an estimate for equal edges, hold
  still misses by 0.357 ns at ss and 0.257 ns at ff.
- The buffered SRAM inputs of release 1.4 reach 0.092 ns of slew at ss,
  0.056 ns at tt and 0.040 ns at ff (run r32; release 1.3's 0.099, 0.058
  and 0.042), under the 0.10 ns target but above the 0.04 ns at which the
  macro's tables end, so the macro's setup and hold at ss and tt still rest
  on the tables' last column (design review R31). No sky130hd driver reaches
  0.04 ns at ss. The farthest buffer stands 43.0 um from its pin.
- Release 1.4 has 60 spare groups, the plan's largest count, where release
  1.3 had 55: its rows are fuller, and sites need free spans for a whole
  group. Registers inside the macro channels, which hold no spares, lie up
  to 420.2 um from a spare of each kind (450 um allowed by the plan), where
  those in the rows lie within 187.1 um (200 allowed; run r32).
- In the reset-edge runs a ring reset asserted between edges k + 4 and
  k + 5 of a write leaves the write performed in two of seven clk_core
  phases, as the interface specification allows. The cut reads of
  RS_FAILURES and RS_CORRECTED are not aimed at, because the counters stay
  at 0 in a run without an ADC signal, and mutant 10 (the interrupt bit of a
  departing frame) is caught only by the modes run, in which the interrupt
  is pending.
- On release 1.3's layout, the router moved 337 nets that the ECO had not
  released (286 data, 29 clock, 8 clock gate enable, 12 scan enable and 2
  reset nets), each within one routing track of a released net's wire, a new
  cell or another moved net, or within 10 um of a released net or new cell
  (run r21, `runs/r21_rerouted_trace.rst`). Their own wires move clock
  arrival by about 1 ps at most. The fall of setup at ss from +0.242 to
  +0.226 ns and the 18 ps of the latest clk_core sink come from coupling that
  the new wires of released nets put on clock nets that kept their wires,
  chiefly clock_core_west_north_b_out (+10.8 fF). The trace compares func
  mode at ss (setup) and ff (hold) only, and the timer takes coupling as
  grounded capacitance, so crosstalk delay was not looked at.
- Sign-off's frozen figures leave out antenna diodes and fill: in run r32
  the tape-out and antenna ECOs added 11 diodes (10 and 1) that the cells_added
  figure of 839 does not count. On release 1.3's layout: the antenna repair of release 1.3's ECO added 28 diodes (ANTENNA_1939 to
  ANTENNA_1966; the stage's log reads `GRT-0015 Inserted 28 diodes`), which
  sign-off's frozen count of 779 added cells leaves out (run r21). Run r17's
  record says that the repair added none, which is wrong. The frozen check's
  own cell lists in release run r24's build hold 1,938 diode_2 cells at the
  start and 1,966 at the end, and fill cells fall from 267,971 to 267,741,
  while the figures read 779 added and 0 removed, so the figures leave out
  both antenna diodes and fill; the tool's help does not say so. With the
  diodes the ECO added 807 cells, still under the goal of 924, which the
  plan set with room for 60 diodes. No pending row is kept, since no check
  turns on it.
- The kit's only corner views of an SRAM of this design are those of the
  smaller sram_1rw1r_32_256_8. Its 100 C view reads 13.2 times the typical
  clock-to-dout, against 0.98 to 1.01 for this layout's standard cells from
  25 C to 100 C and 0.76 for its own 0 C view, so it is not used. Combined
  with the SS and 1.7 V views it gives 16.3 times at ss_100C_1v60, beyond
  the 8.71 at which the first read path reaches zero (run r19). If that view
  were right, every macro's reads would miss at ss.
- Sign-off's constraint check takes any early check derate under 1 as help,
  whatever the sign of the arc. The SRAM hold arcs are negative, so release
  1.3.1 tightens them by 0.025 ns of hold uncertainty at the SRAM clock pins
  instead of a check derate of 0.60, and those pins then repeat the mode's
  largest setup uncertainty (2.88 ns in func mode, 1.2 ns in shift mode),
  which is pessimistic for the SRAM input setup alone.
- The ratios behind the SRAM corner derate come from three named paths of
  the layout (run r19), not from every cell type. The SRAM's own setup and
  hold at ss rest on the typical view scaled, since no corner view of these
  macros exists.
- Release run r18's record says that its GDS differed from run r17's only
  at byte 16. The two differ in the dates of all 690 library and structure
  headers, and are equal with those dates zeroed
  (`eco/release-1.3.1/gds_checksum.py`, run r23).
- The model writer gives each arc one table, which a timer reads for both
  setup and hold. The model check finds hold within 28 ps of flat timing,
  but the models carry no separate minimum delays.
- The ECO's detailed routing stopped on DRT-1231 on the same register's reset
  pin in every attempt of runs r09 and r10, and passed in runs r11 to r14.
  The electrical ECO starts again from the routed database when that
  happens; the cause of the missing access point was not found.
- With several corners loaded in one session, OpenSTA gives clk_ts the slow
  corner's latency up to its divider at the fast corners too, so the flow's
  own multi-corner summaries show clk_ts hold misses (down to -2.06 ns at ff
  in runs r13 and r14) that sessions of one corner, as sign-off and the
  project's clock script run, do not show. The ECO leaves clk_ts out of its
  hold repair for that reason, and the shift-mode ECO works one corner a
  session.
- TS_CLK's shift hold before the shift-mode ECO differed between two ECO
  trials of run r12 (0.377 and 0.750 ns at ss) with the leaf delays as the
  only change; the leaf delays move the clk_scan mean that its output delay
  counts from, and this was not looked into further.
- `eco/release-1.3/tapeout_eco.tcl` repeats the closing steps of
  `eco/func_eco.tcl` (incremental routing, antenna rounds, the open-net
  check, fill with the old names, writing and extraction), because
  `eco/func_eco.tcl` must stay as release 1.2 built it, and
  `eco/release-1.3.2/antenna_eco.tcl` and `eco/release-1.4/slew_eco.tcl`
  repeat them again, with the legalization among locked start cells and the
  release of neighbouring nets. Moving them into a shared file would change
  the inputs of the earlier releases' stages.
- Release 1.4's bench runs take about 14 minutes together in sign-off's
  bench check (836 s in run r32), far beyond the 40 s that the check
  advises, which makes the gate-level and mutant checks slow; CI runs the
  bench check of release 1.4 but not its coverage and mutants.
- Runs of lines are shared among the flow scripts: the open-net check at the
  end of `flow/eco.tcl`, `flow/eco_shift.tcl` and `eco/func_eco.tcl`, the
  antenna rounds of `flow/route.tcl` and `eco/func_eco.tcl`, the writing and
  extraction of `flow/finish.tcl` and `eco/func_eco.tcl`, the tie split of
  `flow/eco.tcl` and `flow/place.tcl`, the lock and legalize steps that
  `eco/func_eco.tcl` repeats for its delay cells, and the scripts' common
  opening lines. Moving them into `flow/backend.tcl` changes an input of
  every stage of the base, which would then no longer rebuild as release
  1.1's scripts, and changing `eco/func_eco.tcl` after run r14 would build
  the ECO again.
