# Vitrel-DEM

Vitrel-DEM is the ISDB-S demodulator partition of a BS tuner-demodulator
chip. It takes I and Q from the dual 8-bit ADC at two samples a symbol
(28.86 Mbaud), recovers timing, frame and carrier, decodes the TMCC and the
data through a 64-state Viterbi decoder, the inter-frame deinterleaver in the
chip's stream memory and an RS(204,188) decoder, and delivers one selected
transport stream on a forwarded byte clock. It is built in sky130 with the
sky130hd cells and six OpenRAM SRAM macros, about 40,700 standard cells, as
one flat level named `vitrel_dem` with clk_core at 83.33 MHz.

![Routed layout, run r13](runs/routed.png)

The design is **signed off**: `SIGNOFF PASS`. Run r13 is the release
candidate: the RTL of commit a75a507 (frozen after its correction), the L
floorplan, the split-tap clk_core tree, a buffer at every port, the npc.2
padding, and the two ECO stages in the path to the final database, the
first of which delays the early clk_core leaves before it makes any other
edit. Its whole sign-off, recorded with `--record`, passed every check (29
passed; lock, frozen, levels, faults and record not applicable), and the
project's own checks passed in the same `make signoff`: clock insertion and
skew of every tree at ss, tt and ff in both modes (clk_core skew 0.626 ns at
ss against 0.7), the tree means in shift mode, the hold-buffer share, the
floorplan, the power feed points, a shift through all eight scan chains of
the routed netlist and the reset X check. Setup and hold are met at ss, tt
and ff in both modes, across domains, into every SRAM and along the scan
chains. `signoff/pending` is empty. The open items below are outside what
sign-off and the project's checks judge.

## Targets and measured results

Figures marked r13 are from the routed, extracted layout of run r13 (RTL of
commit a75a507, flow of the candidate commit named in the release section),
read from the recorded sign-off run and the project's scripts on the
candidate's final database. SRAM timing rests on their typical-only Liberty
views, so every slack that includes a macro path is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| TS payload rate, TC8PSK, all slots one stream | 52.0 Mb/s or more | 52.171 Mb/s (`FIGURE ts_mbps`) | sign-off bench check, r13 |
| Standard cells | 37,000 planned, 74,000 ceiling | 40,726 after synthesis (the same netlist as r09), 8,397 registers | sign-off size check, r13 |
| Starting utilization | 44% | 43.97% in the frozen core of 2,468.36 x 1,645.60 um | project floorplan check, r13 |
| Die area at RTL freeze | 4,100,000 to 4,148,000 um2 | 4,147,858 um2 | sign-off goals check, r13 |
| Setup, all modes and corners | met | +0.242 ns (func, ss); +6.437 ns in shift at ss | sign-off slack check, r13 |
| Hold at ss, tt, ff, both modes | met | +0.342 / +0.138 / +0.057 ns in both modes; SRAM inputs +0.190 ns at ff | sign-off slack check and `doc/hold_closure.rst`, r13 |
| clk_core insertion, every corner | 3.5 ns or less | 2.675 to 3.301 ns at ss, 1.507 to 1.867 tt, 1.023 to 1.259 ff | project clock script, r13 |
| clk_core skew | 0.7 ns or less | 0.626 ns at ss, 0.360 tt, 0.236 ff, both modes | project clock script, r13 |
| Other clocks' skew | 0.5 ns or less | adc 0.175, ring 0.077, ts 0.254 ns at worst | project clock script, r13 |
| Tree means in shift mode | within 0.3 ns of the core tree | adc +0.113, ring -0.010, ts +0.154 ns at ss (ts +0.023 tt, -0.020 ff) | project clock script, r13 |
| Port registers in shift mode | within 1.2 ns of the clk_scan mean | 0.249 ns | sign-off clocks check, r13 |
| Clock pin slew at tt | 150 ps | 138.5 ps | sign-off clocks check, r13 |
| Slew and load | Liberty's and the SDC's limits | 0 pins over at every corner in both modes; worst slew 0.734 ns at ss against 0.75, worst SRAM output load 25.77 fF against 27.56 | sign-off electrical check, r13 |
| Hold buffers | under 8% of standard-cell area | 138 buffers, 0.25% | project hold-buffer script, r13 |
| Static IR drop | 3% per rail | 0.44% (7.9 mV), each SRAM at 3 mW; an estimate, since the SRAM power rests on that figure | sign-off ir check, r13 |
| Power, workload run | | 87.5 mW at tt (40.0 mW of it the SRAMs at their stated figure) | sign-off power check, r13 |
| Scan shift through all eight chains | exact length, no loss | 8 chains, 8,397 flops, every chain its exact length on the routed netlist | project scan shift check, r13 |
| No control output unknown after reset | none | none (Icarus, four-state, 251 checks) | project reset X check, r13 |
| RTL coverage by the bench | 90% of lines and branches | 99.1% of lines, 98.6% of branches | sign-off coverage check, r13 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%) | sign-off mutants check, r13 |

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
| `make eco` | the ECO stage on the routed database, from extracted wires in func mode: tie splits, delay cells on early clk_core leaves (before any edit that creates a clock net), clock leaf splits, driver upsizing, a buffer half way along long nets and beside SRAM outputs over their load, last hold misses; it starts again from the routed database, at most three times, when detailed routing stops on a pin without an access point |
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

A full `make signoff` from an empty build folder takes about three and a
half hours on 8 threads for placement and 12 for the later stages (the r12
rebuild of this session, on a machine without another run until its ECO:
synthesis to detailed routing 1 h 40 min, of which detailed routing 35 min;
the ECO with its extraction about an hour while a second ECO ran beside it;
then the hand-off views about 20 min and the whole sign-off 84 min in run r13)
and about 10 GB of memory.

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
and ff, the two SDC files and the scan chain definition of run r13; the GDS,
netlist and SPEF are rebuilt by `make handoff`. The integration notes
(`doc/integration.rst`) give the port budgets, the stream memory the chip
must provide, the reset and scan sequences and what the block expects of its
neighbours. The functional models carry no arcs for the TS outputs, which
are timed against the forwarded clock on TS_CLK (see `views/README.md`).

## RTL freeze

The RTL was frozen at commit 332a4ab with the outline below, and changed
after freeze in one step for two departures from the requirements (design
review R22 and R23) and one added assertion (R24). The RTL of commit
a75a507 is the frozen RTL from then on, and runs r09 to r13 are built from it. The
outline stays as frozen: a core of 2,468.36 x 1,645.60 um (4,061,933 um2) at
(9.66, 10.88) um in a die of 2,487.68 x 1,667.36 um (4,147,858 um2), which
the new synthesis (441,721 um2 of cells after scan replacement, 8,397 scan
flops, 40,732 cells) fills to 43.97% starting utilization.

## Release

Release 1.1 is tagged `v1.1`. Its candidate is commit 383c541, and the tag
sits on the commit after it, which holds only the recorded figures
(`runs/signoff.csv`), the hold-closure report of the same layout and these
notes. `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` ran in a clone of
the candidate (run r13). That clone's build folder held synthesis to
detailed routing from a build of commit b1c4275 that started from an empty
build folder in a fresh clone; those stages' inputs are the same in content
at the candidate, which the stage stamps confirm (none of them ran again),
and the ECO onward was built in the candidate's clone, as
`runs/r13_leaf_order.rst` describes. The run's verdict::

    SIGNOFF PASS vitrel_dem: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check was not applicable in the clone, which lies outside the
project's folder; `signoff run signoff/vitrel_dem.toml --only lock` in the
project's checkout of the candidate's files passed (2 of 2 items). The run
went without `--release`. Release 1.0 (`v1.0`, run r11) ended `SIGNOFF OPEN`
on the electrical check.

## Open items

- The ECO's detailed routing stopped on DRT-1231 on the same register's reset
  pin in every attempt of runs r09 and r10, and passed in runs r11 to r13.
  The stage starts again from the routed database when that happens; the
  cause of the missing access point was not found.
- After a read that the block answered, a burst shorter than a four-byte
  frame on the ring leaves with its second-to-last byte replaced (design
  review R26). The interface specification does not define such bursts.
- The functional Liberty models carry no arcs for the TS outputs.
- With several corners loaded in one session, OpenSTA gives clk_ts the slow
  corner's latency up to its divider at the fast corners too, so the flow's
  own multi-corner summaries show clk_ts hold misses (down to -2.06 ns at ff
  in run r13) that sessions of one corner, as sign-off and the project's
  clock script run, do not show. The ECO leaves clk_ts out of its hold repair
  for that reason, and the shift-mode ECO works one corner a session.
- TS_CLK's shift hold before the shift-mode ECO differed between two ECO
  trials of run r12 (0.377 and 0.750 ns at ss) with the leaf delays as the
  only change; the leaf delays move the clk_scan mean that its output delay
  counts from, and this was not looked into further.
- The `duplicates` tool lists runs of lines shared among the flow scripts:
  the routing and placement check at the end of `flow/eco.tcl` and
  `flow/eco_shift.tcl`, the tie split of `flow/eco.tcl` and `flow/place.tcl`,
  and the scripts' common opening lines. Moving them into
  `flow/backend.tcl` changes an input of every stage, so it waits for the
  next full rebuild.
