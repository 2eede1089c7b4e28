# Vitrel-DEM

Vitrel-DEM is the ISDB-S demodulator partition of a BS tuner-demodulator
chip. It takes I and Q from the dual 8-bit ADC at two samples a symbol
(28.86 Mbaud), recovers timing, frame and carrier, decodes the TMCC and the
data through a 64-state Viterbi decoder, the inter-frame deinterleaver in the
chip's stream memory and an RS(204,188) decoder, and delivers one selected
transport stream on a forwarded byte clock. It is built in sky130 with the
sky130hd cells and six OpenRAM SRAM macros, about 40,000 standard cells, as
one flat level named `vitrel_dem` with clk_core at 83.33 MHz.

![Routed layout](runs/routed.png)

The design is **not signed off**. The RTL is frozen at commit 332a4ab. The
flow builds a routed, filled GDS with its hand-off views, and the whole
sign-off was run on it (run r07): `SIGNOFF FAIL`, with 24 checks passing
and rtl, drc, slack, clocks and electrical failing. Every item that fails
stands in `signoff/pending` with its figure, and the project's own checks are listed
below. The level is flat, so its sign-off timing is the flat timing of the
whole design, macros included.

## Targets and measured results

Figures from run r07 are on the routed, extracted layout of RTL commit
332a4ab. SRAM timing rests on their typical-only Liberty views, so every
slack that includes a macro path is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| TS payload rate, TC8PSK, all slots one stream | 52.0 Mb/s or more | 52.171 Mb/s (`FIGURE ts_mbps`) | sign-off bench check, r07 |
| Standard cells | 37,000 planned, 74,000 ceiling | 40,154 after synthesis (37,715 at ACS_WIDTH 32) | r04 (r01 first synthesis: 37,239 and 35,119) |
| Starting utilization | 44% | 44.06% (core 2,468.36 x 1,645.60 um, 1.5:1) | r04, project floorplan check in r07 |
| Setup, all modes and corners | met | +0.415 ns (worst of both modes and all corners) | sign-off slack check, r07 |
| Hold at ss, tt, ff, both modes | met | misses into one SRAM (survivor_odd): -0.223 / -0.257 / -0.180 ns at ss / tt / ff, 14 to 35 endpoints; met elsewhere | sign-off slack check, r07 |
| clk_core insertion, every corner | 3.5 ns or less | 3.247 to 5.282 ns at ss (misses), 1.826 to 3.047 tt, 1.234 to 2.033 ff, extracted; mean 3.5 ns at ss, and the late tail is the SRAM leaves | project clock script, r07 |
| clk_core skew | 0.7 ns or less | 2.035 ns at ss, 1.221 tt, 0.799 ff (misses) | project clock script, r07 |
| Other clocks' skew | 0.5 ns or less | adc 0.191, ring 0.128, ts 0.284 ns at worst | project clock script, r07 |
| Hold buffers | under 8% of standard-cell area | 350 buffers, 0.67% | project hold-buffer script, r07 |
| Static IR drop | 3% per rail | 0.40% (7.1 mV), with each SRAM at 3 mW; an estimate, since the SRAM power rests on that figure | sign-off ir check, r07 |
| Scan shift through all eight chains | exact length, no loss | 8 chains, 8,653 flops, every chain its exact length on the routed netlist | project scan shift check, r07 |
| No control output unknown after reset | none | none (Icarus, four-state) | project reset X check |
| RTL coverage by the bench (sign-off) | 90% of lines and branches | 99.1% of lines, 98.5% of branches | sign-off coverage check, r07 |
| Mutants caught (sign-off) | 85% of 30, 70% of 20 | 26 of 30 (86.7%), 17 of 20 (85%) | sign-off mutants check, r07 |

## Building

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with its built-in `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, Python 3 with numpy, and the sky130A PDK under `$PDK_ROOT`.
Make `build/` a link to a scratch folder before a long run, since the flow
writes several gigabytes there.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, reset X check, sign-off of lock, design, bench and mutants, the flow through global placement, the floorplan check, the early sign-off of the placed database, the scan shift check and the power feed points |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | flow stages, each saved under `build/vitrel_dem/<stage>/` and redone only when its inputs' content changes |
| `make handoff` | the hand-off views in `build/vitrel_dem/handoff/`: GDS, abstract LEF, Liberty for each mode and corner, netlist, SPEF for each corner and the two SDC files |
| `make signoff` | everything above from a clean checkout, then the whole sign-off (`signoff run signoff/vitrel_dem.toml`, both modes, every corner) and the project's own checks; it fails if any of them fails |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets, starting utilization among them |
| `make check-routed` | clock insertion and skew of every tree at ss, tt and ff in both modes, from the extracted parasitics, and the hold-buffer share |
| `make check-scan`, `make check-scan-routed` | shift patterns through all eight chains of the placed or the routed netlist |
| `make model-selftest` | runs the Python reference model end to end |
| `make reset-x` | four-state Icarus run: no control output unknown after reset |
| `make power-sources` | copies the grid's feed points into `flow/power_sources.toml`, which sign-off reads |

A full `make signoff` takes about five hours on 8 threads and needs about
10 GB of memory; detailed routing and the sign-off's DRC, LVS and mutant runs
take most of it.

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `vitrel_dem.sv` is the top |
| `tb/` | the self-checking top-level testbench and its transmitter |
| `model/` | the Python reference model and the measurements quoted in the specification |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the make fragments |
| `scripts/` | the project's own checks (floorplan targets, scan shift) |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reset X check and test inputs |

## Sign-off

`signoff run signoff/vitrel_dem.toml` is the sign-off of this level, and only
its `SIGNOFF PASS` would sign the design off. The level is flat, so the
sign-off's timing of the flat layout is the flat timing of the whole block,
with the SRAMs by their typical-only Liberty. The project's own scripts
measure what the command does not: starting utilization and the floorplan
targets (`scripts/check_floorplan.tcl`), clock insertion and skew of each tree
at ss, tt and ff (`scripts/clock_report.tcl`), the hold-buffer share
(`scripts/hold_share.tcl`), a shift through all eight scan chains of the
routed netlist (`scripts/scan_shift_check.py`), and the four-state reset check
(`tests/reset_x/run.sh`). Each of them fails when it cannot read its inputs.
What fails stands in `signoff/pending`, one row an item, with its figure.

## RTL freeze

The RTL is frozen at commit 332a4ab (run r07). The outline at freeze is a
core of 2,468.36 x 1,645.60 um (4,061,933 um2) at (9.66, 10.88) um in a die
of 2,487.68 x 1,667.36 um (4,147,858 um2), at 44.06% starting utilization.
Later changes to the layout are made by the flow's scripts and ECO stages,
with the RTL unchanged.

## Open items

- clk_core misses its insertion and skew limits (3.247 to 5.282 ns and
  2.035 ns at ss). The bulk of the tree arrives between 3.2 and 3.9 ns. The
  late tail is the SRAM leaves, where one buffer drives clk0 and clk1 on
  opposite macro edges. Design review R8 moves the floorplan at 3.3 ns, and
  that move has not been made.
- Hold misses into survivor_odd at every corner (worst -0.257 ns at tt), from
  the same SRAM leaf. The clock tree stage must drive each SRAM clock pin from
  its own buffer and keep the write registers behind the macro clock.
- The sign-off electrical check fails on slew (2,131 pins at ss). Most are
  gate clones' scan enable pins, which the clock tree stage hangs on the scan
  enable tree after building it. The ECO stage (`make eco`) cut the count
  to 929 in its one run but left its new tie nets unrouted, so it is out of
  the flow. Its fix (incremental routing started ahead of the edits) has not
  been run.
- The sign-off clocks check fails on clock pin slew at tt (243.6 ps against
  150 ps), on gate clones that drive up to 16 registers.
- The sign-off rtl check can't pair 156 RTL registers with the flat
  synthesis (renamed history bits in the deinterleaver, merged registers), so
  611 registers' next states count as different. The equivalence check of the
  final netlist against the synthesis netlist passes.
- The kit's DRC deck finds 16 npc.2 markers, at the same places in runs r06
  and r07; their cause has not been located.
- The sign-off verdict above was recorded before `signoff/pending` listed
  its five failing checks, so the command reported FAIL and not OPEN.
- The deinterleaver uses 21,536 words (86,144 bytes) of the 15-bit stream
  memory space, more than the 78 KB that the plan assumed for the chip's
  stream memory.
