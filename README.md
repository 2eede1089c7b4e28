# Vitrel-DEM

Vitrel-DEM is the ISDB-S demodulator partition of a BS tuner-demodulator
chip. It takes I and Q from the dual 8-bit ADC at two samples a symbol
(28.86 Mbaud), recovers timing, frame and carrier, decodes the TMCC and the
data through a 64-state Viterbi decoder, the inter-frame deinterleaver in the
chip's stream memory and an RS(204,188) decoder, and delivers one selected
transport stream on a forwarded byte clock. It is built in sky130 with the
sky130hd cells and six OpenRAM SRAM macros, about 40,700 standard cells, as
one flat level named `vitrel_dem` with clk_core at 83.33 MHz.

![Routed layout of release 1.3, run r17 (release run r18's is the same)](runs/routed.png)

## Release 1.3.2, antenna repair, not released

The GDS of release 1.3.1's layout breaks the technology LEF's antenna rules
on 18 nets (run r31, `runs/r31_antenna_eco.rst`). On each, a long met3 or
met4 wire ends at one or two small gates, register D pins of 0.159 um2 for
the most part, with a ratio of side area to gate area of up to 7,564 against
limits of 2,774 to 5,657. Sign-off's antenna check and the flow's own repair
read the database, where the kit's LEF gives the antenna diode's pin a gate
area of 0.4347 um2 as well as its diffusion: each diode then raises the
limit and also lowers the ratio, which the layout's diode does not. On
net572 the database reads 243 where the GDS gives 7,564, and the flow's
repair stopped at 11 diodes. The SRAM inputs get their gate area of 0.06 um2
from the LEF copies that the flow already uses; none of them is among the 18.

The project's own antenna check (`scripts/antenna_gds.py`, `make
antenna-gds`) reads the GDS with every cell's and macro's drawn layers: gate
area is poly over diffusion, a net's diffusion is the contacted source and
drain area, and each metal's side area is its perimeter times the technology
LEF's thickness. For each metal and cut it forms the nets that exist when
that layer is made, so that a driver or diode counts only from the layer
that joins it, and holds each net to the technology LEF's limit for its
diffusion. It also lists the nets above 90% of their limit.

Release 1.3.2 is release 1.3's layout with one more ECO, the antenna ECO
(`make eco2-antenna`, `eco/release-1.3.2/antenna_eco.tcl`). A diode adds
0.43 um2 to a net's diffusion, which raises the limit by about 174, so the
worst net would need 15 more. The ECO instead puts a buffer in front of the
pins at risk of each net that the check finds over its limit or above 90%
of it: the long wire then ends at the buffer's input, whose gate is 1.6 to
3.1 times a D pin's, chosen to bring the ratio under the limit with a
margin of 1.3. On release 1.3.1's layout it added 24 buffers (13 buf_4 and
11 buf_6) on 23 nets and rerouted 186 nets, and moved no start cell. The
GDS check then finds no net over its limit and one above 90%:
clock_scan_1_out, the clk_scan net into the ts tree's delay cell, at 90.2% on
met4, which the ECO leaves without a buffer, since a buffer there would
change the tree. The buffered pins keep at least 3.65 ns of setup slack at
ss.

`make signoff` now builds release 1.3.2's layout and signs it off with
release 1.3.1's configuration (`signoff/vitrel_dem-eco2-sram.toml`), whose
`[frozen]` start and goals then cover the tape-out ECO and the antenna ECO
together, and it runs the GDS antenna check among the project's checks.
In run r31 the whole sign-off ended `SIGNOFF PASS vitrel_dem-eco2-sram` (31
checks passed, `--record` in place of the record check), with the two ECOs
together at 803 cells added and 2,353 nets rerouted against goals of 924
and 8,000, setup +0.227 ns and hold +0.057 ns at worst, and every project
check passed, the GDS antenna check among them; `make signoff` then failed
on the crosstalk bound as before (hold -1.000 ns at ss, 277 to 420 nets a
corner below zero to ground). The figures in "Targets and measured results"
are run r23's on release 1.3.1's layout; run r31's differ by 2 ps or less
in slack and are listed in its record. Release 1.3.2 is not released: a release run
(`--release`) allows no open item, and the crosstalk bound stays open.
Release 1.3.1 (tag `v1.3.1`) stays the released hand-off, and its layout
has the 18 breaches. Release 1.3's own configuration
(`signoff/vitrel_dem-eco2.toml`, `make signoff-eco2`) reads the tape-out
ECO's layout, which make now writes into `build/eco2/tapeout/`.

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
zero to ground (run r25). No release of the crosstalk work has been made,
and `make signoff` now fails on this check (see "Open items").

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

## Release 1.4, in progress

Release 1.4 mends four departures of release 1.3.1's RTL from the
specification and the interface specification (design review R48 to R51),
as one change of the laid-out block: a functional ECO on release 1.3's
routed database, or a new layout of the patched RTL, both tried below:

| Patch in `eco/release-1.4/` | Mend |
|---|---|
| `03_superframe_identification.patch` | frame sync tracks the carrier through the header, decision-directed, so the superframe identification holds over the whole noise-free pull-in range |
| `04_lock_frame_derotation.patch` | carrier recovery derotates the header of the frame that declares lock from that frame's own W1 |
| `05_byte0_miscorrection.patch` | the RS decoder fails a data codeword whose decode puts a root at byte 0 |
| `06_ring_reset_order.patch` | the ring handshake gives a write once or not at all, and a read answered 01 its register value, whatever the order in which the two sides' resets arrive |
| `20_bench_acquisition.patch` | the top-level runs `superframe_offsets` (clean, and at Es/N0 8 dB at the ends of the pull-in range in noise), `lock_frame_tmcc` (with and without carrier offsets) and `sync_byte_miscorrection` |

Release 1.4 has no layout that passes its checks, and is not signed off
and not released. The layout, views and sign-off above and below stay
release 1.3.1's. What was run and what is open (runs r27 to r30,
`runs/r27_release_1_4_mends.rst` to `runs/r30_release_1_4_routing.rst`):

- Every new top-level run fails on release 1.3.1's RTL, and with the four
  mends every run passes. `superframe_offsets` acquires at +60, -68, +45 and
  -45 kHz without noise, and at Es/N0 8 dB at +50 and -50 kHz, the ends of
  the pull-in range in noise (carrier recovery, "Lock"; run r28,
  `model/pull_in.py`), and at +-45 kHz; with `+seed=S` it repeats them at
  other carrier phases and noise. A mend that loads the loop frequency from
  the lock frame's own header, which would widen that range, is kept
  unapplied in `eco/release-1.4/candidate/`: it fails the `modes` run
  (carrier lock one burst early), and two runs were not made on it.
- The unit testbench `ring_handshake` (`tests/units/run.sh --src DIR
  ring_handshake`) fails 4 of its 6 runs on release 1.3.1's RTL and passes all
  6 with the mends. `make unit-tests-r14` and `make reset-x-r14` run in CI.
- The sign-off of the 1.4 RTL and bench (`make check-function-r14`: lock,
  design, bench, coverage and mutants) passed in run r28, with the six
  survivors that release 1.3.1's mutant record lists, less one. It is not in
  CI: its nine runs took 895 s together in sign-off's bench check, far beyond
  the bench's guidance of 40 s, and the mutant check took 51 minutes.
- The functional ECO on release 1.3's routed database (`make r14-func`:
  `eco/func_eco.tcl` with the options that `eco/release-1.4/release.mk`
  sets, `eco/func_eco_diodes.tcl` for the antenna diodes, then
  `eco/func_eco_resume.tcl` for fill, extraction and checks) has given no
  database that passes its own checks in ten trials (runs r29 and r30). It
  copies 2,518 cells with 118 registers, removes 2,105 cells of the old
  cones, and reroutes 12,255 nets around the kept wires. In the carrier
  recovery below its symbol buffer and in frame sync, where the new cells
  go, release 1.3's placement leaves them too little room. With the flow's
  global routing adjustments, detailed routing came down to 0 violations and
  338 antenna diodes went in (trial 9), but global routing had sent 167 nets
  round detours of up to 4 mm, and the finish stage stopped on 3,801 pins over
  their slew or load limit, the worst at 24.4 ns. With the adjustments halved,
  no net detoured at global routing, but detailed routing still had 8,761
  violations after six iterations (trial 10, stopped). Five sites of padding
  instead of three raised global routing's overflow from 118 to 2,738 edges.
  `signoff/vitrel_dem-1.4.toml` and its `[frozen]` list belong to this ECO.
- A new layout of release 1.4 (`make r14-layout`: the base flow from
  synthesis to the finished database, on the release's RTL, in
  `build/release-1.4/layout/`) was tried in run r30 instead, and ran to the
  end in 55 minutes: 40,955 cells, 44.08% utilization in release 1.1's
  outline, global routing with no overflow, detailed routing and three
  antenna rounds to 0 violations, setup +0.369 ns at ss after extraction
  (release 1.1's base: +0.241), and hold met on every clock but clk_ts,
  whose misses at tt and ff are those of a session with several corners
  loaded (see "Open items"). Its electrical ECO leaves 51 pins on six nets,
  most of them long with many antenna diodes, over the 0.75 ns slew limit,
  up to 0.81 ns, which release 1.1's layout does not have. Release 1.3's
  tape-out ECO (SRAM input buffers and spare groups) stopped on its own
  spare-reach check on it: 207.1 um in the rows against the plan's 200 um,
  and no better with a smaller planning reach in a scratch copy. No
  configuration, view, sign-off or project check exists for the new layout
  yet (`runs/r30_release_1_4_layout.png`).
- `make signoff` still builds and signs off release 1.3.1 (`make
  signoff-sram` names the same). `make signoff-r14`, which would sign off the
  functional ECO's layout, has not been run, since that layout does not
  exist.

## Targets and measured results

Figures marked r23 are from release 1.3.1's candidate run r23: release 1.3's
routed, extracted layout (that of runs r17 and r18, byte for byte the same), read
from the whole sign-off of `signoff/vitrel_dem-eco2-sram.toml` with
`--record` and the project's scripts in one `make signoff`. Release 1.3.1's
release run r24 rebuilt the same layout byte for byte and its sign-off's
record check found every recorded figure again, so the rows of r23 stand
for it. Figures marked
r18 are from release 1.3's release run and do not depend on the SRAM corner
derate. Where a figure of r23 moved from release 1.3's r18, r18's follows in
parentheses, and on the rows of r18 the figure in parentheses is release
1.2's release run r15's. SRAM timing rests on their typical-only Liberty views, so every
slack that includes a macro path is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| TS payload rate, TC8PSK, all slots one stream | 52.0 Mb/s or more | 52.171 Mb/s (`FIGURE ts_mbps`) | sign-off bench check, r23 |
| Standard cells | 37,000 planned, 74,000 ceiling | 40,635 after synthesis of the patched RTL, 8,398 registers | sign-off size check, r23 |
| Starting utilization | 44% | 43.97% in the frozen core of 2,468.36 x 1,645.60 um | project floorplan check, r18 (both ECOs keep r13's placement) |
| Die area at RTL freeze | 4,100,000 to 4,148,000 um2 | 4,147,858 um2 | sign-off goals check, r23 |
| Setup, all modes and corners | met | +0.226 ns in func at ss, +3.639 (+3.990) at tt, +4.103 (+4.454) at ff, the last two on an SRAM read path; +3.486 ns in shift at ss | sign-off slack check, r23 |
| Hold at ss, tt, ff, both modes | met | func +0.257 / +0.138 / +0.057 ns, shift +0.311 / +0.138 / +0.057 ns; SRAM inputs +0.230 ns (+0.255) at ff | sign-off slack check and SRAM corner report, r23 |
| SRAM paths under the corner derate (the specification's "SRAM corner derate") | met at 2.05 late and 0.60 early | worst read setup +2.550 ns at ss (M4); read slack reaches zero at 8.71 to 12.76 times the typical clock-to-dout | SRAM corner report, r19 and r23 |
| clk_core insertion, every corner | 3.5 ns or less | 2.675 to 3.319 ns (3.301) at ss, 1.508 to 1.878 (1.507 to 1.867) tt, 1.024 to 1.266 (1.023 to 1.259) ff | project clock script, r18 |
| clk_core skew | 0.7 ns or less | 0.644 ns (0.626) at ss, 0.369 (0.360) tt, 0.242 (0.236) ff, both modes | project clock script, r18 |
| Other clocks' skew | 0.5 ns or less | adc 0.176 (0.175), ring 0.078, ts 0.254 ns at worst | project clock script, r18 |
| Tree means in shift mode | within 0.3 ns of the core tree | adc +0.110 (+0.113), ring -0.002 (+0.000), ts +0.151 (+0.154) ns at ss | project clock script, r18 |
| Port registers in shift mode | within 1.2 ns of the clk_scan mean | 0.267 ns (0.249) | sign-off clocks check, r18 |
| Clock pin slew at tt | 150 ps | 137.4 ps (138.5) | sign-off clocks check, r18 |
| Slew and load | Liberty's and the SDC's limits | 0 pins over at every corner in both modes | sign-off electrical check, r18 |
| Buffered SRAM inputs (addr0, addr1, din0, csb0, csb1) | 0.10 ns at every corner (the specification's target) | 0.099 ns (0.734) at ss, 0.058 (0.453) tt, 0.042 (0.310) ff | sign-off electrical check and SRAM report, r18 |
| Hold buffers | under 8% of standard-cell area | 138 buffers, 0.24% (0.25%) | project hold-buffer script, r18 |
| Static IR drop | 3% per rail | 0.44% (7.94 mV) on VPWR, 7.50 mV on VGND, at the full 87.6 mW; an estimate, since the SRAM power rests on their typical-only views | sign-off ir check, r23 |
| Power, workload run | | 87.6 mW at tt (48.7 mA a rail): 40.0 mW SRAMs (22.0 mW of Liberty power and 18 mW that sign-off adds at 3 mW a macro), 27.1 mW clock, 11.6 mW sequential, 8.9 mW combinational | sign-off power check, r23 |
| Scan shift through all eight chains | exact length, no loss | 8 chains, 8,398 flops, every chain its exact length on the routed netlist; 55 spare flops left out by name | project scan shift check, r18 |
| No control output unknown after reset | none | none (Icarus, four-state, 251 checks of the patched RTL) | project reset X check, r18 |
| RTL coverage by the bench | 90% of lines and branches | 99.2% of lines, 98.6% of branches | sign-off coverage check, r18 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%) | sign-off mutants check, r18 |
| Timing models against flat timing | within 2% of each port group's clock period | 45 of 45 port groups, modes and corners, at most 28 ps apart | project model check, r18 |
| Spare cells (the specification's plan) | at least 45 groups; every register within 200 um of each kind in the rows, 450 um in the macro channels | 55 groups of 9 cells; 192.2 um in the rows, 406.2 um in the channels | project spare check, r18 |
| Hold under the crosstalk bound, SRAM inputs and outputs among them (the specification's "Crosstalk bound") | met at ss, tt and ff in both modes, no net below zero to ground | missed: -1.012 ns at ss, -0.786 at tt, -0.550 at ff on 1,395 endpoints, both modes; SRAM inputs -0.499 ns at ss; 281 to 423 nets below zero to ground | project crosstalk bound, r25 |
| Setup and clk_core under the crosstalk bound (reported, not a bar) | setup met, insertion 3.5 ns, skew 0.7 ns | setup -2.710 ns at ss in func mode (pessimism removal credited at factor 1 only); clk_core 4.168 ns latest, 2.021 ns skew at ss, 1.615 and 0.776 ns at ff | project crosstalk bound, r25 |
| Size of the tape-out ECO (own goals, set from the plan) | at most 924 cells added, none removed, resized or moved, 8,000 nets rerouted | 779 added, 0 removed, 0 resized, 0 moved, 2,230 nets | sign-off frozen and goals checks, r18 |

## Building

You need the installed tools: `signoff` (the project's sign-off command,
which the project requires), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A
PDK under `$PDK_ROOT`. Make `build/` a link to a scratch folder before a long
run, since the flow writes several gigabytes there.

| Command | What it does |
|---|---|
| `make r14-source`, `make r14-synth`, `make r14-patch`, `make r14-func` | release 1.4 in progress: the patched RTL in `build/release-1.4/src/`, its synthesis, the cone comparison against release 1.2's patched synthesis, and the functional ECO on release 1.3's final database (no result that passes its checks, runs r29 and r30) |
| `make r14-layout` | release 1.4 as a new layout: the base flow's stages from synthesis to `finish` on the release's RTL, each saved under `build/release-1.4/layout/<stage>/` |
| `make unit-tests-r14`, `make reset-x-r14`, `make check-function-r14`, `make model-margins` | the unit testbenches (with `ring_handshake`) and the reset X check on release 1.4's RTL, the sign-off of its RTL and bench, and the bit-level margin models that the frame sync and carrier recovery sections quote |
| `make ci` | the test command: model self-test, reset X checks of release 1.1's, 1.2's and 1.3's RTL, unit testbenches, the rerouted-net comparison on its small cases, the GDS antenna check on its small cases, sign-off of lock, design and bench of release 1.1 and of lock, design, bench, coverage and mutants of releases 1.2 and 1.3, the flow through global placement, the floorplan check, the early sign-off of the placed database, the scan shift check and the power feed points |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages of the base (release 1.1's layout), each saved under `build/vitrel_dem/<stage>/` and redone only when its inputs' content changes |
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
| `make signoff` | everything that release 1.3.2's layout needs, from a clean checkout (the base, release 1.2's ECO, release 1.3's ECO, the antenna ECO, the hand-off with release 1.3.1's constraints), then its whole sign-off (`signoff run signoff/vitrel_dem-eco2-sram.toml`, both modes, every corner) and the project's checks on the layout, the SRAM corner report and the GDS antenna check among them and the crosstalk bound last; it fails if any of them fails, and fails now on the crosstalk bound |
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

A full `make signoff` from an empty build folder builds the base, release
1.2's ECO, release 1.3's ECO, the antenna ECO (about 22 minutes with its two
GDS checks in run r31) and the hand-off, with 8 threads for placement and 12 for the
later stages, and needs about 8 GB of memory (8.2 GB peak resident in run
r18). Release run r24 of release 1.3.1, on a machine of 15 cores with no
other run beside it, took 2 h 18 min: 1 h 15 min to release 1.3's final
database, 5 min for the hand-off, 51 min for the whole sign-off with 12 jobs
and 7 min for the project's checks, the SRAM corner report among them
(`runs/r24_release.rst`). Release run r18 of release 1.3 took 2 h 29 min: 1 h 16 min to release 1.2's final database, 9 min 30 s
for the tape-out ECO (the plan gives it 20 minutes, with one detailed
routing pass and its antenna rounds), 5 min for the views, 51 min for the
whole sign-off with 12 jobs and 6 min for the project's checks
(`runs/r18_release.rst`). Release 1.2's release run r15 took 4 h 39 min on
an earlier machine of the same size (`runs/r15_release.rst`). On a build
folder that already holds release 1.3's layout, `make signoff` builds only
release 1.3.1's hand-off and took 67 min in run r23: 6 min 30 s for the
views, 58 min for the whole sign-off with 10 jobs and 9 min for the
project's checks.

CI runs `.ci/run`, which checks the tools, installs numpy in a virtual
environment in `build/venv` (a distribution's Python may refuse pip), and
calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module a file; `vitrel_dem.sv` is the top |
| `tb/` | the self-checking top-level testbench of release 1.1 and its transmitter |
| `eco/` | release 1.2's functional ECO: the RTL and bench patches, the cone comparison, the ECO script and its make fragment; in `eco/release-1.3/` release 1.3's bench patch, tape-out ECO, rerouted-net comparison and trace, SRAM report and make fragment; in `eco/release-1.3.1/` the SRAM corner report, the small macro's view ratios, the GDS checksum and release 1.3.1's make fragment; in `eco/release-1.3.2/` the antenna ECO and its make fragment; in `eco/release-1.4/` release 1.4's RTL and bench patches, its `[frozen]` list writer, an unapplied candidate mend and its make fragment (the ECO's own stages are `eco/func_eco.tcl`, `eco/func_eco_diodes.tcl`, `eco/antenna_diodes.tcl` and `eco/func_eco_resume.tcl`); in `eco/metal-only/` the metal-only fix procedure's scripts and its scratch sign-off configuration; in `eco/crosstalk/` the clock spacing trials (reroute, extraction as sign-off does, make fragment) |
| `model/` | the Python reference model and the measurements quoted in the specification |
| `constraints/` | SDC for the modes `func` and `shift`, the SRAM corner derate that release 1.3.1's sign-off and views read after them, and the constraint sets that only the timing models' sessions read |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the make fragments |
| `scripts/` | the project's own checks (floorplan, clock report, hold share, scan shift, hold closure, timing models, spare cells, the antenna check on the GDS, and in `scripts/crosstalk/` the crosstalk bound and exposure) and the unit extent report |
| `signoff/` | the sign-off configurations of the base, the two ECOs and release 1.3.1, the locked limits and the pending list |
| `views/` | release 1.3.1's hand-off LEF, Liberty, SDC and scan chain definition, generated by `make sram-views-update`; release 1.3's in `views/release-1.3/`, release 1.2's in `views/release-1.2/` and release 1.1's in `views/release-1.1/` |
| `doc/` | the specification, interface, integration notes, hold-closure report and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reset X check, the unit testbenches, and the faults that the model check, the spare rules and the GDS antenna check must fail on |

## Sign-off

`signoff run signoff/vitrel_dem-eco2-sram.toml` is the sign-off of release
1.3.1, and only its `SIGNOFF PASS` in a release run signs release 1.3.1 off.
It is release 1.3's configuration, `signoff/vitrel_dem-eco2.toml`, with
`constraints/vitrel_dem_sram_derate.sdc` read after each mode's constraints
and its rebuilt check on the views in `views/`; release 1.3's own
configuration stays as released, with its views in `views/release-1.3/`
(`make signoff-eco2`). The derate takes the SRAMs' delay arcs to 2.05 late
and 0.60 early and their setup arcs to 2.05 at every corner, the largest and
smallest ratios of the layout's standard cells between corners, and gives
the SRAM clock pins 0.075 ns of hold uncertainty for the hold arcs, because
sign-off's constraint check reads an early check derate under 1 as help
(the specification's "SRAM corner derate"). Both configurations include the
same locked limits as `signoff/vitrel_dem.toml` (release 1.1's
layout) and `signoff/vitrel_dem-eco.toml` (release 1.2's), and its `[frozen]`
table holds the layout to release 1.2's final database (pins, pin order,
outline, placement and clock tree), with the spare flops listed, since each
adds a cell with a clock pin. Its goals on the cells added, removed, resized
and moved and the nets rerouted were set from the plan before the ECO ran.
Its equivalence check proves the layout against release 1.2's patched
synthesis, because the ECO changes no function: the SRAM buffers are
buffers, and the spare cells drive nothing. It reads SRAM views made from
the kit's, which hold the 284 buffered SRAM inputs to the 0.10 ns target of
the specification, because OpenSTA takes `set_max_transition` on clocks,
ports and the design only. The tied wmask0 pins keep the kit's 0.04 ns and
stay under its macro pin exception. The level is flat, so the sign-off's
timing of the flat layout is the flat timing of the whole block, with the
SRAMs by their typical-only Liberty.

The project's own scripts measure what the command does not: starting
utilization and the floorplan targets (`scripts/check_floorplan.tcl`), clock
insertion and skew of each tree at ss, tt and ff (`scripts/clock_report.tcl`),
the hold-buffer share (`scripts/hold_share.tcl`), a shift through all eight
scan chains of the routed netlist (`scripts/scan_shift_check.py`), the
four-state reset check (`tests/reset_x/run.sh`), the timing models against
flat timing (`scripts/check_models.tcl`), the spare groups against their
plan (`scripts/check_spares.tcl`) and the antenna rules on the GDS
(`scripts/antenna_gds.py`). Sign-off's antenna check reads the database,
where the kit's antenna diode counts as a gate, and passes the 18 nets of
release 1.3.1's layout that break the rules in the GDS (run r31), so the
GDS check stands in for it. A pending row would have no failing item under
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
tt and ff, the two SDC files and the scan chain definition of run r31, on
release 1.3.2's layout (not released), with release 1.3.1's constraints; the
GDS, netlist and SPEF are rebuilt by `make sram-handoff`. The integration
notes give the checksums of release 1.3.1's released layout, and run r31's
record those of release 1.3.2's. Against release 1.3.1's views, the timing
models moved by hundredths of a picosecond and the functional SDC names
another reference register; the LEF, the shift SDC and the chains are the
same. Release 1.3.1's views are those at tag `v1.3.1`.
The functional models carry clock-to-output arcs from clk_core to TS_CLK,
TS_DATA[7:0], TS_VALID and TS_SYNC, and the shift models a combinational
arc from clk_scan to TS_CLK (see `views/README.md`). The integration notes
(`doc/integration.rst`) give the port budgets, the constraints the chip sets
on the TS interface, the stream memory the chip must provide, the reset and
scan sequences, what the block expects of its neighbours, and how a
metal-only fix is made with the spare cells, as run once on a scratch copy
(run r22). Release 1.3's views stay in `views/release-1.3/`, release 1.2's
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
two.

## Release

The crosstalk release (1.3.2 if the layout stays as released, 1.4 if an ECO
changes it) has not been made, and nothing of it is signed off. Its bar,
hold under the crosstalk bound at every corner in both modes with no net
below zero to ground, is missed on release 1.3.1's layout (run r25) and on
each of three ECO trials (run r26), and stands in `signoff/pending`. The
layout stays release 1.3.1's. `make signoff` on this commit builds and signs
off release 1.3.1 as before and then fails on `make crosstalk-bound`.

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
  reads the database, in which the kit's antenna diode counts as a gate. Only
  release 1.3.2's antenna ECO works from the GDS, so release 1.1's and 1.2's
  layouts and the tape-out's keep their breaches: release 1.1's final GDS
  has the same 18 nets over their limit as release 1.3.1's (run r31).
  Taking the diode's gate area out of the flow's reading would change every
  stage of the base and both earlier ECOs.
- A reading of release 1.3.1's GDS made outside this project gave ratios
  0.2% to 1.3% higher than the project's check on the same nets, against the
  same limits, and named 14 nets where the check finds 18. The cause of the
  difference was not found. The antenna ECO treats the nets above 90% of
  their limit as breaches, so that such a difference leaves room.
- The GDS check holds the technology LEF's rules alone: each metal's side
  area and each cut's area against the PWL of the net's diffusion, on the
  partial nets. The LEF has no cumulative and no poly rule, and the kit's
  Magic rules (a poly sidewall ratio of 50 among them) are not checked.
- Release 1.3.1's layout misses the crosstalk bound's bar (run r25,
  `signoff/pending` row `own:crosstalk_hold`): hold under the bound is
  -1.012 ns at ss, -0.786 ns at tt and -0.550 ns at ff in both modes, the
  SRAM inputs -0.499 ns, and 281 to 423 nets a corner fall below zero to
  ground, which count as failing until a noise check clears them; none has
  been run. The timed misses come from the clk_core trees, whose nets between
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
- The buffered SRAM inputs of release 1.3 reach 0.099 ns of slew at ss,
  0.058 ns at tt and 0.042 ns at ff (run r17), under the 0.10 ns target but
  above the 0.04 ns at which the macro's tables end, so the macro's setup
  and hold at ss and tt still rest on the tables' last column (design
  review R31). No sky130hd driver reaches 0.04 ns at ss. The worst pin is
  1 ps under the target, at the buffer that stands farthest from its pin
  (54.5 um).
- Registers inside the macro channels, which hold no spares, lie up to
  406 um from a spare of each kind (450 um allowed by the plan), where those
  in the rows lie within 192 um (200 allowed).
- In the reset-edge runs a ring reset asserted between edges k + 4 and
  k + 5 of a write leaves the write performed in two of seven clk_core
  phases, as the interface specification allows. The cut reads of
  RS_FAILURES and RS_CORRECTED are not aimed at, because the counters stay
  at 0 in a run without an ADC signal, and mutant 10 (the interrupt bit of a
  departing frame) is caught only by the modes run, in which the interrupt
  is pending.
- The router moved 337 nets of release 1.3's layout that the ECO had not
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
- The antenna repair of release 1.3's ECO added 28 diodes (ANTENNA_1939 to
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
  `eco/func_eco.tcl` must stay as release 1.2 built it.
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
