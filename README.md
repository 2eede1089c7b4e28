# Vitrel-DEM

Vitrel-DEM is the ISDB-S demodulator partition of a BS tuner-demodulator
chip. It takes I and Q from the dual 8-bit ADC at two samples a symbol
(28.86 Mbaud), recovers timing, frame and carrier, decodes the TMCC and the
data through a 64-state Viterbi decoder, the inter-frame deinterleaver in the
chip's stream memory and an RS(204,188) decoder, and delivers one selected
transport stream on a forwarded byte clock. It is built in sky130 with the
sky130hd cells and six OpenRAM SRAM macros, about 40,700 standard cells, as
one flat level named `vitrel_dem` with clk_core at 83.33 MHz.

![Routed layout, run r11](runs/routed.png)

The design is **not signed off**. Run r11 is the release candidate: the RTL
of commit a75a507 (frozen after its correction), the L floorplan, the
split-tap clk_core tree, a buffer at every port, the test nets repaired with
their cases lifted, the npc.2 padding, the shift balance to the latest tree
and the ECO stage in the path to the final database. It was built from an
empty build folder in a fresh clone and taken through the whole sign-off
with `--record`: `SIGNOFF OPEN`, 29 checks passing and the electrical check
open on its pending row, released as v1.0. Setup and hold are
met at ss, tt and ff in both modes, across domains, into every SRAM and
along the scan chains, and the drc and clocks checks that run r09 failed now
pass. Three items stay open and are listed in `signoff/pending`: the
electrical check (41 slew pins at ss and one output over its load, most of
them behind two small buffers that the ECO's repair added),
clk_core skew at ss (0.757 ns against 0.7) and the ts tree's lag in shift
mode at ss (0.635 ns against 0.3).

## Targets and measured results

Figures marked r11 are from the routed, extracted layout of run r11 (RTL of
commit a75a507, flow of the candidate commit named in the release section),
read from the recorded sign-off run and the project's scripts on the
candidate's final database. SRAM timing rests on
their typical-only Liberty views, so every slack that includes a macro path
is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| TS payload rate, TC8PSK, all slots one stream | 52.0 Mb/s or more | 52.171 Mb/s (`FIGURE ts_mbps`) | sign-off bench check, r11 |
| Standard cells | 37,000 planned, 74,000 ceiling | 40,726 after synthesis (the same netlist as r09), 8,397 registers | sign-off size check, r11 |
| Starting utilization | 44% | 43.97% in the frozen core of 2,468.36 x 1,645.60 um | project floorplan check, r09 |
| Die area at RTL freeze | 4,100,000 to 4,148,000 um2 | 4,147,858 um2 | sign-off goals check, r11 |
| Setup, all modes and corners | met | +0.232 ns (func, ss) | sign-off slack check, r11 |
| Hold at ss, tt, ff, both modes | met | +0.268 / +0.101 / +0.037 ns (func), +0.293 / +0.101 / +0.037 ns (shift); SRAM inputs +0.188 ns at ff | sign-off slack check and `doc/hold_closure.rst`, r11 |
| clk_core insertion, every corner | 3.5 ns or less | 2.560 to 3.317 ns at ss, 1.455 to 1.877 tt, 0.989 to 1.266 ff | project clock script, r11 |
| clk_core skew | 0.7 ns or less | 0.757 ns at ss (misses), 0.423 tt, 0.277 ff, both modes | project clock script, r11 |
| Other clocks' skew | 0.5 ns or less | adc 0.175, ring 0.077, ts 0.254 ns at worst | project clock script, r11 |
| Tree means in shift mode | within 0.3 ns of the core tree | adc +0.118, ring -0.006, ts +0.635 ns at ss (ts misses at ss only; +0.287 tt, +0.155 ff) | project clock script, r11 |
| Port registers in shift mode | within 1.2 ns of the clk_scan mean | 0.648 ns | sign-off clocks check, r11 |
| Clock pin slew at tt | 150 ps | 138.5 ps | sign-off clocks check, r11 |
| Slew and load | Liberty's and the SDC's limits | 41 pins over at ss, 3 at tt and ff; one output over its load | sign-off electrical check, r11 |
| Hold buffers | under 8% of standard-cell area | 133 buffers, 0.24% | project hold-buffer script, r11 |
| Static IR drop | 3% per rail | 0.44% (7.9 mV), each SRAM at 3 mW; an estimate, since the SRAM power rests on that figure | sign-off ir check, r11 |
| Power, workload run | | 87.3 mW at tt (40.0 mW of it the SRAMs at their stated figure) | sign-off power check, r11 |
| Scan shift through all eight chains | exact length, no loss | 8 chains, 8,397 flops, every chain its exact length on the routed netlist | project scan shift check, r11 |
| No control output unknown after reset | none | none (Icarus, four-state, 251 checks) | project reset X check, r11 |
| RTL coverage by the bench | 90% of lines and branches | 99.1% of lines, 98.6% of branches | sign-off coverage check, r11 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%) | sign-off mutants check, r11 |

## Building

You need the installed tools: `signoff` (the project's sign-off command,
which the project requires), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A
PDK under `$PDK_ROOT`. Make `build/` a link to a scratch folder before a long
run, since the flow writes several gigabytes there.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, reset X check, unit testbenches, sign-off of lock, design, bench and mutants, the flow through global placement, the floorplan check, the early sign-off of the placed database, the scan shift check and the power feed points |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages, each saved under `build/vitrel_dem/<stage>/` and redone only when its inputs' content changes |
| `make eco` | the ECO stage on the routed database, from extracted wires in func mode: tie splits, clock leaf splits, driver upsizing, a buffer half way along long nets and beside SRAM outputs over their load, delay cells on early clk_core leaves, last hold misses; it starts again from the routed database, at most three times, when detailed routing stops on a pin without an access point |
| `make eco-shift` | the shift-mode ECO after it, one corner a session: delay cells off the ts tree's clk_scan input and onto TS_CLK alone, for the tree means in shift mode and TS_CLK's shift hold |
| `make handoff` | the hand-off views in `build/vitrel_dem/handoff/`: GDS, abstract LEF, Liberty for each mode and corner (one session each), scan-inserted netlist, scan chain definition, SPEF for each corner and the two self-contained SDC files |
| `make views-update` | copies the LEF, the six Liberty files, the two SDC files and the chain definition into `views/`, which sign-off's rebuilt check compares with a fresh build |
| `make signoff` | everything above from a clean checkout, then the whole sign-off (`signoff run signoff/vitrel_dem.toml`, both modes, every corner) and the project's own checks; it fails if any of them fails |
| `make hold-closure RUN_LABEL=rNN HOLD_DOC=doc/hold_closure.rst` | the hold-closure report by class of path, from the final layout |
| `make unit-tests` | the unit testbenches in `tests/units/` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets, starting utilization among them |
| `make check-routed` | clock insertion and skew of every tree at ss, tt and ff in both modes, from the extracted parasitics, and the hold-buffer share |
| `make check-scan`, `make check-scan-routed` | shift patterns through all eight chains of the placed or the routed netlist |
| `make model-selftest` | runs the Python reference model end to end |
| `make reset-x` | four-state Icarus run: no control output unknown after reset |
| `make power-sources` | copies the grid's feed points into `flow/power_sources.toml`, which sign-off reads |

A full `make signoff` from an empty build folder takes about four hours on
8 threads for placement and 12 for the later stages (run r11, on a machine
shared with another flow run: synthesis to final database 2 h 43 min, of
which detailed routing 74 min and the ECO with its extraction 40 min, then
the hand-off views about 20 min and the whole sign-off) and about 10 GB of
memory.

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `vitrel_dem.sv` is the top |
| `tb/` | the self-checking top-level testbench and its transmitter |
| `model/` | the Python reference model and the measurements quoted in the specification |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the make fragments |
| `scripts/` | the project's own checks (floorplan, clock report, hold share, scan shift, hold closure) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the hand-off LEF, Liberty, SDC and scan chain definition, generated by `make views-update` |
| `doc/` | the specification, interface, integration notes, hold-closure report and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reset X check and the unit testbenches |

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
(`tests/reset_x/run.sh`). Each of them fails when it cannot read its inputs,
and each was seen to fail on a bad input (`runs/own_checks_fail.rst`).
What fails stands in `signoff/pending`, one row an item, with its figure.

## Hand-off views

`views/` holds the abstract LEF, the Liberty models of both modes at ss, tt
and ff, the two SDC files and the scan chain definition of run r11; the GDS,
netlist and SPEF are rebuilt by `make handoff`. The integration notes
(`doc/integration.rst`) give the port budgets, the stream memory the chip
must provide, the reset and scan sequences and what the block expects of its
neighbours. The functional models carry no arcs for the TS outputs, which
are timed against the forwarded clock on TS_CLK (see `views/README.md`).

## RTL freeze

The RTL was frozen at commit 332a4ab with the outline below, and changed
after freeze in one step for two departures from the requirements (design
review R22 and R23) and one added assertion (R24). The RTL of commit
a75a507 is the frozen RTL from then on, and runs r09 to r11 are built from it. The
outline stays as frozen: a core of 2,468.36 x 1,645.60 um (4,061,933 um2) at
(9.66, 10.88) um in a die of 2,487.68 x 1,667.36 um (4,147,858 um2), which
the new synthesis (441,721 um2 of cells after scan replacement, 8,397 scan
flops, 40,732 cells) fills to 43.97% starting utilization.

## Release

Release 1.0 is tagged `v1.0`. Its candidate is commit 65cff4a, and the tag
sits on the commit after it, which holds only the recorded figures
(`runs/signoff.csv`), the run's record and these notes. In a fresh clone
with `build/` linked to an empty folder, `make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` built the block from synthesis on
and ran the whole sign-off (run r11). The clone was started at commit
fe3f468 and moved forward to the candidate before each stage's change was
needed, as `runs/r11_release.rst` describes, so every stage was built in it
from the candidate's files. The run went without `--release`, since items
are pending, and its verdict is::

    SIGNOFF OPEN vitrel_dem (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The block is **not signed off**. The electrical check is open on its pending
row, and two of the project's own checks fail in the same `make signoff`
(clk_core skew at ss and the ts tree's shift lag at ss), so `make signoff`
ends with an error. Every item still open is listed below and in
`signoff/pending`.

## Open items

- The electrical check fails on 41 slew pins at ss (3 at tt and at ff) and
  one output over its load (wire2669/X, 143.6 fF against 81.49 at ss). The
  ECO's repair put two buf_1 long-wire buffers, wire2669 and wire2665, on
  nets whose far loads sit hundreds of microns away, likely because it has
  no parasitics for the nets it creates. The other pins are the TS divider's reset pin
  (0.83 ns) and three clock gate CLK pins of packet_buffer_low (0.752 ns).
  Before the ECO the routed layout had 34 such pins (run r11).
- clk_core skew is 0.757 ns at ss against 0.7 ns, in both modes (0.423 ns at
  tt, 0.277 ns at ff). The tree stage's estimate was 0.450 ns; on that
  estimate the latest pins were the SRAM write registers behind their SRAM
  leaves (run r11). This is the third layout (r07, r09, r11) to miss it at
  ss.
- In shift mode the ts tree's mean is 0.635 ns after the core tree's at ss,
  against 0.3 ns (it passes at tt and ff). The ts tree is held late on
  purpose, because TS_CLK leaves through it and its output hold in shift mode
  counts from the clk_scan mean with the derates; balanced to the core tree,
  TS_CLK's shift hold failed by 0.158 ns on the estimate. The sign-off's port
  register window (1.2 ns) now passes at 0.648 ns.
- The ECO's detailed routing stopped on DRT-1231 on the same register's reset
  pin in every attempt of runs r09 and r10, and passed in run r11. The stage
  now starts again from the routed database when that happens; the cause of
  the missing access point was not found.
- After a read that the block answered, a burst shorter than a four-byte
  frame on the ring leaves with its second-to-last byte replaced (design
  review R26). The interface specification does not define such bursts.
- The functional Liberty models carry no arcs for the TS outputs.
