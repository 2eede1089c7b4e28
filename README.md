# Vitrel-DEM

Vitrel-DEM is the ISDB-S demodulator partition of a BS tuner-demodulator
chip. It takes I and Q from the dual 8-bit ADC at two samples a symbol
(28.86 Mbaud), recovers timing, frame and carrier, decodes the TMCC and the
data through a 64-state Viterbi decoder, the inter-frame deinterleaver in the
chip's stream memory and an RS(204,188) decoder, and delivers one selected
transport stream on a forwarded byte clock. It is built in sky130 with the
sky130hd cells and six OpenRAM SRAM macros, about 40,700 standard cells, as
one flat level named `vitrel_dem` with clk_core at 83.33 MHz.

![Routed layout, run r09](runs/routed.png)

The design is **not signed off**. The RTL was corrected after freeze (commit a75a507),
the macros moved into an L along the north and east edges, and the clk_core
tree was rebuilt with one tap inverter for each quadrant (run r08). The
layout of run r09 was routed, filled and taken through the whole sign-off
with `--record`: `SIGNOFF FAIL`, 25 checks passing. Setup and hold are met
at ss, tt and ff in both modes, across domains, into every SRAM and along the
scan chains (worst setup +0.271 ns, worst hold +0.048 ns), and the rtl check
now pairs every register. drc, clocks and electrical fail on items listed
in `signoff/pending`. rtl and slack failed only because their old pending
rows no longer failed, and those rows are removed. The pending list was
brought up to date after the run, so a repeat run would read OPEN on the
three checks above.

## Targets and measured results

Figures marked r09 are from the routed, extracted layout of run r09 (RTL of
commit a75a507, flow of commit 9f0d46c). SRAM timing rests on their
typical-only Liberty views, so every slack that includes a macro path is an
estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| TS payload rate, TC8PSK, all slots one stream | 52.0 Mb/s or more | 52.171 Mb/s (`FIGURE ts_mbps`) | sign-off bench check, r09 |
| Standard cells | 37,000 planned, 74,000 ceiling | 40,726 after synthesis, 8,397 registers | sign-off size check, r09 |
| Starting utilization | 44% | 43.97% in the frozen core of 2,468.36 x 1,645.60 um | project floorplan check, r09 |
| Die area at RTL freeze | 4,100,000 to 4,148,000 um2 | 4,147,858 um2 | sign-off goals check, r09 |
| Setup, all modes and corners | met | +0.271 ns (func, ss) | sign-off slack check, r09 |
| Hold at ss, tt, ff, both modes | met | +0.249 / +0.119 / +0.048 ns (func), +0.224 / +0.119 / +0.048 ns (shift); SRAM inputs +0.183 ns at ff | sign-off slack check and `doc/hold_closure.rst`, r09 |
| clk_core insertion, every corner | 3.5 ns or less | 2.459 to 3.311 ns at ss, 1.392 to 1.878 tt, 0.950 to 1.268 ff | project clock script, r09 |
| clk_core skew | 0.7 ns or less | 0.852 ns at ss (misses), 0.486 tt, 0.318 ff, both modes | project clock script, r09 |
| Other clocks' skew | 0.5 ns or less | adc 0.169, ring 0.078, ts 0.283 ns at worst | project clock script, r09 |
| Tree means in shift mode | within 0.3 ns of the core tree | adc -0.044, ring -0.116, ts +1.942 ns at ss (ts misses at every corner) | project clock script, r09 |
| Clock pin slew at tt | 150 ps | 133.5 ps | sign-off clocks check, r09 |
| Hold buffers | under 8% of standard-cell area | 163 buffers, 0.30% | project hold-buffer script, r09 |
| Static IR drop | 3% per rail | 0.43% (7.8 mV), each SRAM at 3 mW; an estimate, since the SRAM power rests on that figure | sign-off ir check, r09 |
| Power, workload run | | 84.5 mW at tt (40.0 mW of it the SRAMs at their stated figure) | sign-off power check, r09 |
| Scan shift through all eight chains | exact length, no loss | 8 chains, 8,397 flops, every chain its exact length on the routed netlist | project scan shift check, r09 |
| No control output unknown after reset | none | none (Icarus, four-state, 251 checks) | project reset X check, commit of this README |
| RTL coverage by the bench | 90% of lines and branches | 99.1% of lines, 98.6% of branches | sign-off coverage check, r09 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%) | sign-off mutants check, r09 |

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
| `make eco` | the ECO stage on the routed database (tie and clock gate splits, slew repair, last hold misses); out of the path to the final database, see the open items |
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

A full `make signoff` takes about four hours on 8 threads (run r09:
synthesis to routed database 1 h 50 min, of which detailed routing 77 min,
then the whole sign-off about 80 min with 11 jobs) and about 10 GB of memory.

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
and ff, the two SDC files and the scan chain definition of run r09; the GDS,
netlist and SPEF are rebuilt by `make handoff`. The integration notes
(`doc/integration.rst`) give the port budgets, the stream memory the chip
must provide, the reset and scan sequences and what the block expects of its
neighbours. The functional models carry no arcs for the TS outputs, which
are timed against the forwarded clock on TS_CLK (see `views/README.md`).

## RTL freeze

The RTL was frozen at commit 332a4ab with the outline below, and changed
after freeze in one step for two departures from the requirements (design
review R22 and R23) and one added assertion (R24). The RTL of commit
a75a507 is the frozen RTL from then on, and run r09 is built from it. The
outline stays as frozen: a core of 2,468.36 x 1,645.60 um (4,061,933 um2) at
(9.66, 10.88) um in a die of 2,487.68 x 1,667.36 um (4,147,858 um2), which
the new synthesis (441,721 um2 of cells after scan replacement, 8,397 scan
flops, 40,732 cells) fills to 43.97% starting utilization.

## Release

No release is tagged. The release run (a clean `make signoff` with
`--record`, then `--release` once nothing is pending) has not been made on
the layout of run r09.

## Open items

- clk_core skew is 0.852 ns at ss against 0.7 ns, in both modes. The SRAM
  write registers trail the tree by up to 0.4 ns, and the ungated registers
  above the register tree's root are left unbalanced (run r09).
- In shift mode the ts tree arrives 1.942 ns after the core tree at ss,
  which also fails the sign-off's port register window (2.145 ns against
  1.2 ns). The shift balance only adds delay to the adc, ring and ts roots.
- The sign-off electrical check fails on 708 slew pins at ss, led by the
  upper levels of the scan enable tree and the test mode net, on three SRAM
  outputs over their load limit (survivor_even dout1[21], 30.6 fF against
  27.56), and on 94 ports without a buffer. The ECO stage that repairs the
  slew (`make eco`) stopped in detailed routing on a pin without an access
  point (DRT-1231) in each attempt of run r09, so the final database is
  filled from the routed one and the ECO is out of the path.
- The kit's DRC deck finds 14 npc.2 markers where an and2_0 abuts an
  o21ai on its left; padding those cells has not been tried.
- After a read that the block answered, a burst shorter than a four-byte
  frame on the ring leaves with its second-to-last byte replaced (design
  review R26). The interface specification does not define such bursts.
- The functional Liberty models carry no arcs for the TS outputs.
- The pending list was brought up to date after run r09's sign-off, and the
  run was not repeated, so its recorded verdict reads FAIL and not OPEN.
