# Hand-off views

This folder holds the hand-off views of `vitrel_dem` that chip integration reads from the repository. Every file here is generated, so do not edit one by hand. `make handoff` builds the views in `build/vitrel_dem/handoff/`, and `make views-update` copies the ones below into this folder. The sign-off's rebuilt check compares each of them with a fresh build.

The copies here were written from run r13 (RTL of commit a75a507, the L floorplan, the release candidate's layout after the two ECO stages), copied from that run's hand-off folder as `make views-update` copies them. The README's release section gives that layout's sign-off verdict, and `signoff/pending` lists whatever is still open.

| File | Contents |
|---|---|
| `vitrel_dem.lef` | abstract of the block: outline, pins, and obstructions on li1 and met1 to met5 |
| `vitrel_dem_func_<corner>.lib` | timing model of the functional mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 |
| `vitrel_dem_shift_<corner>.lib` | timing model of scan shift at the same corners |
| `vitrel_dem_func.sdc`, `vitrel_dem_shift.sdc` | the constraints of each mode, self-contained |
| `vitrel_dem_scan_chains.txt` | the eight scan chains of the final netlist |

The GDS, the scan-inserted netlist and the SPEF of each corner are too large to keep here. They are in the same build folder after `make handoff`.

## Timing models

Each model is written by its own OpenROAD session with only its corner loaded, from the extracted parasitics of that corner. A session with several corners gives the fast model the slow corner's clock-to-output, which would hide hold misses at the chip level. The models are written without the SDC's input driving cells, so no input arc includes a driver delay. The chip level supplies its own drivers.

The models carry no arcs for TS_DATA, TS_VALID and TS_SYNC in the functional mode. These outputs are timed against the forwarded clock clk_ts_out, which is defined on the TS_CLK port, and the model writer relates the TS_CLK arcs to TS_CLK itself, which OpenSTA ignores with a warning (Warning 1212). Time the TS interface at the chip level from the netlist and SPEF, or against the block's budget in the interface specification.

## Constraints

The SDC files are written by OpenROAD's write_sdc after the mode's constraints in `constraints/` are read on the routed layout with all three corners loaded. They source no other file and carry no comments, so the reason for each exception is found in the source file. The budgets of the stream-memory and ring ports, and every port budget in shift mode, count from the mean clock arrival at the block's registers. The written SDC names one register clock pin as the reference (`-reference_pin`), the one nearest the mean at all three corners. The hand-off check reads each file back in a fresh OpenSTA session on the netlist and SPEF and requires the same clocks and the same setup and hold slack at every corner as the source constraints give.

## Scan chains

The chain definition is traced through the final netlist from each scan_in port to its scan_out port, so hold buffers inserted after stitching are passed over. The format is described in the scan section of the specification. The definition of run r13 lists 8,397 flops in the same order as the one written at placement.
