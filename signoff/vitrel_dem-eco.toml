# Release 1.2: the short-burst fix as a functional ECO on release 1.1's routed database
include = ["signoff/vitrel_dem.limits.toml", "flow/power_sources.toml"]
name = "vitrel_dem-eco"
design = "$eco_dir/design.json"
# The resynthesised netlist maps the arithmetic cones differently from the release's, and at 4 the proof of
# u_branch_metric.symbol_magnitude_difference[8]_reg against it was left undecided in run r14b
patience = 12

[vars]
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/vitrel_dem.v"
odb = "$eco_dir/final/vitrel_dem.odb"
gds = "$eco_dir/final/vitrel_dem.gds"

# The ECO starts from release 1.1's final layout, which make builds from the unchanged flow
[frozen]
start = "build/vitrel_dem/final/vitrel_dem.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the short-burst fix is a functional ECO on release 1.1's routed layout: no start cell may move or go, apart from the listed ones"
except = [
    # the register that the patch adds (frame_departing), on the ring tree and its scan chain
    "u_ring_interface.frame_departing_reg",
    # the gates of the old cones of the changed ring registers and of the field gate's enable, with two slew
    # buffers on those cones, which drive nothing after the patch; copied from the ECO's list of removed cells
    # (build/eco/final/removed_cells.txt of run r14)
    "_31479_",
    "_31480_",
    "_32086_",
    "_32101_",
    "_36259_",
    "_36260_",
    "_36261_",
    "_36262_",
    "_36263_",
    "_36264_",
    "_36265_",
    "_36266_",
    "_36267_",
    "_36268_",
    "_36269_",
    "_36270_",
    "_36271_",
    "_36272_",
    "_36273_",
    "_36274_",
    "_54983_",
    "_54984_",
    "_54985_",
    "_54986_",
    "_54987_",
    "_57850_",
    "_57851_",
    "_57852_",
    "_59574_",
    "_59575_",
    "_59576_",
    "_59577_",
    "_59578_",
    "_59579_",
    "_59580_",
    "_59581_",
    "_59582_",
    "_59583_",
    "_59584_",
    "_59585_",
    "_59586_",
    "_59587_",
    "load_slew2080",
    "load_slew997",
]

# Bounds on the ECO, set from the patch before it ran: 48 gates and one register from the patched synthesis
# Added: the 49 patch cells, at most one hold delay cell for each of the 28 changed endpoints, and 10 antenna diodes.
# Removed: the old cones hold about as many gates as the new ones, with their repair buffers, so twice the patch.
# Rerouted: the patch's own nets and the nets of every cell within 2 um of a new cell.
[[goal]]
figure = "cells_added"
max = 87

[[goal]]
figure = "cells_removed"
max = 98

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[[mode]]
name = "func"
sdc = ["constraints/vitrel_dem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vitrel_dem_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_1kbyte_1rw1r_8x1024_8.antenna.lef"
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_2kbyte_1rw1r_32x512_8.antenna.lef"
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The SRAM Liberty caps addr0, addr1 and wmask0 at 0.04 ns, the end of its own table, which no sky130hd driver meets
[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the 0.04 ns limit is the last index of the macro's slew table, not a characterised limit; the SDC holds these pins to 0.75 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

# Clock-domain crossings, functional mode
# scan_out is read only in shift mode, where every chain stays inside one clock tree
[[crossing]]
scheme = "other"
from = ["u_ring_interface.line_data[*]_reg", "u_sample_fifo.words[*].word_data[*]_reg"]
to = ["scan_out[*]"]
modes = ["func"]
reason = "the last flop of the ring and adc chains drives scan_out, which is timed against clk_core but is only read in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "interrupt_reg", "request_reg", "u_sample_fifo.write_gray[*]_reg"]
modes = ["func"]
reason = "ring handshake request and acknowledge, the interrupt level to the ring, and the sample FIFO's Gray write pointer, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clock_reset.ring_reset.stage1_reg", "u_clock_reset.ring_reset.stage2_reg", "u_clock_reset.ring_reset_in_core.stage1_reg", "u_clock_reset.ring_reset_in_core.stage2_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in the ring and in the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_clock_reset.adc_reset.stage1_reg", "u_clock_reset.adc_reset.stage2_reg", "u_clock_reset.adc_reset_in_core.stage1_reg", "u_clock_reset.adc_reset_in_core.stage2_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in the adc and in the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["response_data[*]_reg"]
to = ["u_ring_interface.read_data[*]_reg"]
modes = ["func"]
reason = "read value held while acknowledge is high; the ring side takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["request_data[*]_reg", "request_address[*]_reg", "request_write_reg"]
modes = ["func"]
reason = "access held while request is high; the core side acts on it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.words[*].word_data[*]_reg"]
to = ["sample_i[*]_reg", "sample_q[*]_reg"]
modes = ["func"]
reason = "FIFO words are read only after the synchronized Gray write pointer shows them written"

# Committed hand-off views, which make views-update copies from the hand-off that make handoff builds
[[rebuilt]]
committed = "views/release-1.2/vitrel_dem.lef"
built = "$eco_dir/handoff/vitrel_dem.lef"

[[rebuilt]]
committed = "views/release-1.2/vitrel_dem_*.lib"
built = "$eco_dir/handoff/vitrel_dem_*.lib"

[[rebuilt]]
committed = "views/release-1.2/vitrel_dem_*.sdc"
built = "$eco_dir/handoff/vitrel_dem_*.sdc"

[[rebuilt]]
committed = "views/release-1.2/vitrel_dem_scan_chains.txt"
built = "$eco_dir/handoff/vitrel_dem_scan_chains.txt"
