# Vitrel-DEM

Vitrel-DEM is the ISDB-S demodulator partition of a BS tuner-demodulator
chip. It takes I and Q from the dual 8-bit ADC at two samples a symbol
(28.86 Mbaud), recovers timing, frame and carrier, decodes the TMCC and the
data through a 64-state Viterbi decoder, the inter-frame deinterleaver in the
chip's stream memory and an RS(204,188) decoder, and delivers one selected
transport stream on a forwarded byte clock. It is built in sky130 with the
sky130hd cells and six OpenRAM SRAM macros, about 40,700 standard cells, as
one flat level named `vitrel_dem` with clk_core at 83.33 MHz.

![Routed layout, run r14](runs/routed.png)

Release 1.2 is release 1.1's layout (run r13) with one functional ECO on the
register ring, the short-burst rule of the interface specification (design
review R26), and hand-off timing models that carry arcs for the TS ports
(design review R30). Run r14 is its candidate: the patched RTL was
synthesised, the changed cones of 26 ring registers and one clock gate and
one added register were copied into release 1.1's routed database (50 cells
added, 44 removed, none moved or resized), and the touched nets were routed
again.
Release 1.2 is signed off: its release run r15, from an empty build folder
in a fresh clone, rebuilt the base and the ECO and ended `SIGNOFF PASS
vitrel_dem-eco: 32 passed` with every project check passing (see
"Release"). It is tagged `v1.2`.

## Targets and measured results

Figures marked r15 are from the routed, extracted layout of release run r15
(release 1.1's layout of run r13 with the functional ECO, the same layout as
run r14's), read from its whole sign-off and the project's scripts in one
`make signoff`; where a figure moved from release 1.1,
release 1.1's follows in parentheses. SRAM timing rests on their
typical-only Liberty views, so every slack that includes a macro path is an
estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| TS payload rate, TC8PSK, all slots one stream | 52.0 Mb/s or more | 52.171 Mb/s (`FIGURE ts_mbps`) | sign-off bench check, r15 |
| Standard cells | 37,000 planned, 74,000 ceiling | 40,635 after synthesis of the patched RTL (40,726), 8,398 registers (8,397) | sign-off size check, r15 |
| Starting utilization | 44% | 43.97% in the frozen core of 2,468.36 x 1,645.60 um | project floorplan check, r13 (the ECO keeps r13's placement) |
| Die area at RTL freeze | 4,100,000 to 4,148,000 um2 | 4,147,858 um2 | sign-off goals check, r15 |
| Setup, all modes and corners | met | +0.242 ns (func, ss); +3.475 ns in shift at ss | sign-off slack check, r15 |
| Hold at ss, tt, ff, both modes | met | func +0.258 (+0.268) / +0.138 / +0.057 ns, shift +0.308 / +0.138 / +0.057 ns; SRAM inputs +0.190 ns at ff in r13 | sign-off slack check, r15; `doc/hold_closure.rst`, r13 |
| clk_core insertion, every corner | 3.5 ns or less | 2.675 to 3.301 ns at ss, 1.507 to 1.867 tt, 1.023 to 1.259 ff | project clock script, r15 |
| clk_core skew | 0.7 ns or less | 0.626 ns at ss, 0.360 tt, 0.236 ff, both modes | project clock script, r15 |
| Other clocks' skew | 0.5 ns or less | adc 0.175, ring 0.078 (0.077), ts 0.254 ns at worst | project clock script, r15 |
| Tree means in shift mode | within 0.3 ns of the core tree | adc +0.113, ring +0.000, ts +0.154 ns at ss | project clock script, r15 |
| Port registers in shift mode | within 1.2 ns of the clk_scan mean | 0.249 ns | sign-off clocks check, r15 |
| Clock pin slew at tt | 150 ps | 138.5 ps | sign-off clocks check, r15 |
| Slew and load | Liberty's and the SDC's limits | 0 pins over at every corner in both modes | sign-off electrical check, r15 |
| Hold buffers | under 8% of standard-cell area | 138 buffers, 0.25% | project hold-buffer script, r15 |
| Static IR drop | 3% per rail | 0.44% (7.9 mV), each SRAM at 3 mW; an estimate, since the SRAM power rests on that figure | sign-off ir check, r15 |
| Power, workload run | | 87.5 mW at tt (40.0 mW of it the SRAMs at their stated figure) | sign-off power check, r15 |
| Scan shift through all eight chains | exact length, no loss | 8 chains, 8,398 flops (8,397), every chain its exact length on the routed netlist | project scan shift check, r15 |
| No control output unknown after reset | none | none (Icarus, four-state, 251 checks of the patched RTL) | project reset X check, r15 |
| RTL coverage by the bench | 90% of lines and branches | 99.2% of lines, 98.6% of branches | sign-off coverage check, r15 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 17 of 20 (85%) | sign-off mutants check, r15 |
| Timing models against flat timing | within 2% of each port group's clock period | 45 of 45 port groups, modes and corners, at most 28 ps apart | project model check, r15 |
| Size of the ECO (own goals, set from the patch) | at most 87 cells added, 98 removed, none resized or moved, 2,000 nets rerouted | 50 added, 44 removed, 0 resized, 0 moved, 199 nets | sign-off frozen and goals checks, r15 |

## Building

You need the installed tools: `signoff` (the project's sign-off command,
which the project requires), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A
PDK under `$PDK_ROOT`. Make `build/` a link to a scratch folder before a long
run, since the flow writes several gigabytes there.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, reset X checks of release 1.1's and of the patched RTL, unit testbenches, sign-off of lock, design and bench of release 1.1 and of lock, design, bench, coverage and mutants of release 1.2, the flow through global placement, the floorplan check, the early sign-off of the placed database, the scan shift check and the power feed points |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages of the base (release 1.1's layout), each saved under `build/vitrel_dem/<stage>/` and redone only when its inputs' content changes |
| `make eco` | the electrical ECO stage on the routed database, from extracted wires in func mode: tie splits, delay cells on early clk_core leaves (before any edit that creates a clock net), clock leaf splits, driver upsizing, a buffer half way along long nets and beside SRAM outputs over their load, last hold misses; it starts again from the routed database, at most three times, when detailed routing stops on a pin without an access point |
| `make eco-shift` | the shift-mode ECO after it, one corner a session: delay cells off the ts tree's clk_scan input and onto TS_CLK alone, for the tree means in shift mode and TS_CLK's shift hold |
| `make handoff`, `make views-update` | release 1.1's hand-off views in `build/vitrel_dem/handoff/`, and the copy of its LEF, Liberty, SDC and chain definition in `views/release-1.1/` |
| `make signoff-base` | the base's whole sign-off (`signoff/vitrel_dem.toml`) and the project's checks on release 1.1's layout |
| `make eco-source` | copies `rtl/`, `tb/` and `design.json` to `build/eco/src/` and applies the patches in `eco/` in name order |
| `make eco-synth`, `make eco-patch` | synthesis of the patched RTL with the release's script, and the patch of the changed cones (`eco/cone_diff.py`) |
| `make eco-func` | the functional ECO on release 1.1's final database (`eco/func_eco.tcl`): cones copied in, dead cells removed, new cells legalized among locked start cells, their endpoints timed, the touched nets rerouted, antennas repaired, fill, extraction and GDS in `build/eco/final/` |
| `make eco-handoff`, `make eco-views-update` | release 1.2's hand-off views in `build/eco/handoff/`, with the TS arcs of the model constraint sets, and their copy in `views/` |
| `make signoff` | everything above from a clean checkout, then the ECO's whole sign-off (`signoff run signoff/vitrel_dem-eco.toml`, both modes, every corner) and the project's own checks on the ECO'd layout; it fails if any of them fails |
| `make check-models`, `make check-models-fault` | each of release 1.2's timing models against the flat timing of its layout, one mode and corner a session; and the same check on a copy without the TS_SYNC arc, which must fail |
| `make hold-closure RUN_LABEL=rNN HOLD_DOC=doc/hold_closure.rst` | the hold-closure report by class of path, from a final layout |
| `make unit-tests` | the unit testbenches in `tests/units/` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets, starting utilization among them |
| `make check-routed`, `make check-routed-eco` | clock insertion and skew of every tree at ss, tt and ff in both modes, from the extracted parasitics, and the hold-buffer share, on release 1.1's or release 1.2's layout |
| `make check-scan`, `make check-scan-routed`, `make check-scan-routed-eco` | shift patterns through all eight chains of the placed netlist or of either routed netlist |
| `make model-selftest` | runs the Python reference model end to end |
| `make reset-x`, `make reset-x-eco` | four-state Icarus run of release 1.1's or the patched RTL: no control output unknown after reset |
| `make power-sources` | copies the grid's feed points into `flow/power_sources.toml`, which sign-off reads |

A full `make signoff` from an empty build folder builds the base and then the
ECO, with 8 threads for placement and 12 for the later stages, and needs
about 8 GB of memory. In release run r15, on a machine of 15 cores, it took
4 h 39 min: the base 2 h 50 min (detailed routing 67 min, the electrical ECO
55 min), the functional ECO 17 min, the views 11 min, the whole sign-off with
12 jobs 65 min and the project's checks 13 min (`runs/r15_release.rst`).

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module a file; `vitrel_dem.sv` is the top |
| `tb/` | the self-checking top-level testbench of release 1.1 and its transmitter |
| `eco/` | release 1.2's functional ECO: the RTL and bench patches, the cone comparison, the ECO script and its make fragment |
| `model/` | the Python reference model and the measurements quoted in the specification |
| `constraints/` | SDC for the modes `func` and `shift`, and the constraint sets that only the timing models' sessions read |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the make fragments |
| `scripts/` | the project's own checks (floorplan, clock report, hold share, scan shift, hold closure, timing models) |
| `signoff/` | the sign-off configurations of the base and the ECO, the locked limits and the pending list |
| `views/` | release 1.2's hand-off LEF, Liberty, SDC and scan chain definition, generated by `make eco-views-update`; release 1.1's in `views/release-1.1/` |
| `doc/` | the specification, interface, integration notes, hold-closure report and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the reset X check, the unit testbenches and the model check's fault |

## Sign-off

`signoff run signoff/vitrel_dem-eco.toml` is the sign-off of release 1.2,
and only its `SIGNOFF PASS` signs the design off. It includes the same
locked limits as `signoff/vitrel_dem.toml`, the sign-off of the base (release
1.1's layout), and adds a `[frozen]` table that holds the ECO'd layout to
release 1.1's final database (pins, pin order, outline, placement and clock
tree), with the removed cells and the added register listed, and goals on
the cells added, removed, resized and moved and the nets rerouted, set from
the size of the patch before the ECO ran. Its equivalence check proves the
ECO'd netlist against the synthesis of the patched RTL, and its rtl check
against the patched RTL itself. The level is flat, so the sign-off's timing
of the flat layout is the flat timing of the whole block, with the SRAMs by
their typical-only Liberty. The project's own scripts measure what the
command does not: starting utilization and the floorplan targets
(`scripts/check_floorplan.tcl`), clock insertion and skew of each tree at ss,
tt and ff (`scripts/clock_report.tcl`), the hold-buffer share
(`scripts/hold_share.tcl`), a shift through all eight scan chains of the
routed netlist (`scripts/scan_shift_check.py`), the four-state reset check
(`tests/reset_x/run.sh`) and the timing models against flat timing
(`scripts/check_models.tcl`). Each of them fails when it cannot read its
inputs, and each was seen to fail on a bad input (`runs/own_checks_fail.rst`,
and `runs/r14_functional_eco.rst` for the model check). What fails stands in
`signoff/pending`, one row an item, with its figure.

## Hand-off views

`views/` holds release 1.2's abstract LEF, the Liberty models of both modes
at ss, tt and ff, the two SDC files and the scan chain definition of run
r14; the GDS, netlist and SPEF are rebuilt by `make eco-handoff`. The
functional models carry clock-to-output arcs from clk_core to TS_CLK,
TS_DATA[7:0], TS_VALID and TS_SYNC, and the shift models a combinational
arc from clk_scan to TS_CLK (see `views/README.md`). The integration notes
(`doc/integration.rst`) give the port budgets, the constraints the chip sets
on the TS interface, the stream memory the chip must provide, the reset and
scan sequences and what the block expects of its neighbours. Release 1.1's
views stay in `views/release-1.1/`, where the base's rebuilt check compares
them.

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
`eco/02_bench_short_burst.patch`; make applies both to a copy.

## Release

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

- The SRAM address and write-mask inputs reach 0.73 ns of slew at ss, and
  the macro's constraint tables end at 0.04 ns, so the macro's setup and
  hold at those pins rest on the last entry of a flat table, not on
  characterisation (design review R31).
- With the patch, a frame for node 5 whose header arrives in the last two
  clk_ring cycles of a core reset is served, where release 1.1 answered it
  11. The interface specification states it, and no run of the bench aims
  at it. Bursts that arrive in the last cycles of a ring reset, and frames
  that such a reset cuts, are not aimed at either.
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
