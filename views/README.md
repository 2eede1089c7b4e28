# Hand-off views

This folder holds the hand-off views of `vitrel_dem` that chip integration reads from the repository, as the repository's head builds them: release 1.4's layout, a new layout of the RTL with release 1.4's four mends, with release 1.3's tape-out ECO and release 1.3.2's antenna ECO on it, with timing views and constraints that carry the SRAM corner derate of the specification. Release 1.4 is not released; the released views are release 1.3.1's, at tag `v1.3.1`. Every file here is generated, so do not edit one by hand. `make r14-handoff` builds the views in `build/release-1.4/handoff/`, and `make r14-views-update` copies the ones below into this folder. The rebuilt check of `signoff/vitrel_dem-1.4.toml` compares each of them with a fresh build.

The copies here were written by run r32 on release 1.4's layout. The layout is new, so the models, the LEF and the chains differ from release 1.3.2's (run r31) throughout: the chains hold 8,470 flops in the order that the new placement stitched them, and the functional SDC names the register clock pin nearest the mean clock arrival of this layout as the reference of the budgets that count from it. The two SDC files read `constraints/vitrel_dem_sram_derate.sdc` after each mode's constraints, and their header names the derate and the SRAM clock pins' hold uncertainty. The README's release sections give the sign-off verdict, and `signoff/pending` lists whatever is still open. Release 1.3's own views (runs r17 and r18) are kept in `release-1.3/`, where `signoff/vitrel_dem-eco2.toml`'s rebuilt check compares them with `make eco2-handoff`'s, those of release 1.2 (run r14) in `release-1.2/`, and those of release 1.1 (run r13) in `release-1.1/`. Release 1.3.1's and 1.3.2's views are those at tag `v1.3.1` and at commit 6eae008.

| File | Contents |
|---|---|
| `vitrel_dem.lef` | abstract of the block: outline, pins, and obstructions on li1 and met1 to met5 |
| `vitrel_dem_func_<corner>.lib` | timing model of the functional mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 |
| `vitrel_dem_shift_<corner>.lib` | timing model of scan shift at the same corners |
| `vitrel_dem_func.sdc`, `vitrel_dem_shift.sdc` | the constraints of each mode, self-contained |
| `vitrel_dem_scan_chains.txt` | the eight scan chains of the final netlist |

The GDS, the scan-inserted netlist and the SPEF of each corner are too large to keep here. They are in `build/release-1.4/handoff/` after `make r14-handoff`, with their checksums in `checksums.sha256`, which run r32's record lists.

## Timing models

Each model is written by its own OpenROAD session with only its corner loaded, from the extracted parasitics of that corner. A session with several corners gives the fast model the slow corner's clock-to-output, which would hide hold misses at the chip level. The models are written without the SDC's input driving cells, so no input arc includes a driver delay. The chip level supplies its own drivers.

The functional models of release 1.2 and 1.3 carry arcs from clk_core to the TS ports. The writer relates an arc only to a clock defined on a port, and the TS registers are clocked by clk_ts inside the block, so each functional model is written a second time in the same session with `constraints/vitrel_dem_models_func.sdc` read on top of the hand-off constraints, and only the pins of TS_CLK, TS_DATA, TS_VALID and TS_SYNC are taken from that second model. Every other arc is the one that the hand-off constraints give. TS_CLK has a rising_edge arc, with a delay for its rise and one for its fall. TS_DATA, TS_VALID and TS_SYNC have falling_edge arcs, which count from the clk_core falling edge half a period before the rising edge that launches them, because the writer can relate a falling-edge register only to a falling clock edge. Each arc has one table, which a timer uses for both setup and hold. The arcs can't say which clk_core edges launch the data, so the chip level adds the forwarded clock and two multicycle paths, as the integration notes give them in the section "Transport stream". The models of release 1.1 have no such arcs: their TS_CLK arcs are related to TS_CLK itself, which OpenSTA ignores with a warning (Warning 1212).

In shift mode TS_CLK is clk_scan passed through the TS root mux, so each clk_scan edge moves it one way only. The shift models of release 1.2 give it one combinational arc from clk_scan, rise to rise and fall to fall, through which the chip's timer carries clk_scan onto TS_CLK. They are written the same way as the functional ones, with `constraints/vitrel_dem_models_shift.sdc`, which deletes clk_scan so that the writer times TS_CLK as a path from the clk_scan pin, and only the TS_CLK pin is taken from the second model. The shift models of release 1.1 relate TS_CLK to each clk_scan edge instead, and the writer gives each of those arcs a delay for both transitions. For the transition that an edge doesn't cause it writes a value that it never computed, so the falling_edge arc lets TS_CLK rise 20 ns before the falling edge, at the rising edge itself.

`make check-models` holds every model to flat timing. For each mode and corner, a fresh OpenSTA session times the model in a wrapper, and another times the routed netlist with the parasitics of that corner, both with one corner loaded and the same constraints: in func mode those that the integration notes give for the ADC, stream-memory, TS and ring ports, with the scan ports held as the notes state, and in shift mode every port against clk_scan. Neither side has derates, because the models are written without them, and the stream-memory, ring and shift budgets count from the mean clock arrival that the flat side measures. The check compares the worst setup and hold slack of each port group, and it fails where flat timing times a port that the model has no arc for, or where the two differ by more than 2% of the group's clock period. It writes its table to `build/release-1.4/check_models/check_models.rpt` for the models here (`make check-models-r14`), to `build/release-1.3.1/check_models/check_models.rpt` for release 1.3.2's (`make check-models-sram`), to `build/eco2/check_models/check_models.rpt` for release 1.3's own models (`make check-models-eco2`), and `make check-models` does the same for release 1.2's models in `build/eco/check_models/`. `tests/faults/dropped_ts_arc.sh` shows it failing on a model without its TS_SYNC arc. On release 1.1's layout the release 1.2 models pass every row, and the release 1.1 shift models fail on TS_CLK's hold, which they read 1.2 to 3.4 ns worse than flat timing. On run r14's layout its own models pass every row (`runs/r14_timing_models.rst`).

## Constraints

The SDC files are written by OpenROAD's write_sdc after the mode's constraints in `constraints/` and then the SRAM corner derate are read on the routed layout with all three corners loaded. They source no other file and carry no comments but their header, so the reason for each exception and derate is found in the source files. The timer warns that the late SRAM derate (2.05) is above 2.0 whenever a file is read; that warning is expected. The budgets of the stream-memory and ring ports, and every port budget in shift mode, count from the mean clock arrival at the block's registers. The written SDC names one register clock pin as the reference (`-reference_pin`), the one nearest the mean at all three corners. The hand-off check reads each file back in a fresh OpenSTA session on the netlist and SPEF and requires the same clocks and the same setup and hold slack at every corner as the source constraints give.

## Scan chains

The chain definition is traced through the final netlist from each scan_in port to its scan_out port, so hold buffers inserted after stitching are passed over. The format is described in the scan section of the specification. The definition of run r32 lists 8,470 flops in the order that the new layout's placement stitched them; the scan shift check (`make check-scan-routed-r14`) shifts a pattern through each chain of the final netlist. The 60 spare flops are on no chain.
