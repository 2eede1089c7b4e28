# Release 1.4: release 1.3.1's RTL with the four mends of eco/release-1.4/, laid out anew by the base flow and repaired
# for slew and load, with the tape-out ECO of eco/release-1.3/ and the antenna ECO of eco/release-1.3.2/ on that layout;
# the SRAM corner derate is read after each mode's constraints.
include = ["signoff/vitrel_dem.limits.toml", "flow/power_sources.toml"]
name = "vitrel_dem-1.4"
design = "$release_dir/design.json"
# Release 1.2's resynthesised netlist needed 12 for the proof of a branch-metric register in run r14b
patience = 12

[vars]
eco2_dir = "build/eco2"
release_dir = "build/release-1.4"

# The new layout's synthesis of this release's RTL: the two ECOs change no function, and their buffers and spares
# are not in it
[files]
synth = "$release_dir/layout/synth/vitrel_dem.v"
odb = "$release_dir/final/vitrel_dem.odb"
gds = "$release_dir/final/vitrel_dem.gds"

# The tape-out ECO, and the antenna ECO after it, start from the new layout, which make builds with the base flow and
# this release's slew and load repair stage
[frozen]
start = "$release_dir/slew/vitrel_dem.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the SRAM input buffers, the spare groups and the antenna buffers go into free sites of the new routed layout: no start cell may move or go"
except = [
    # the spare flops, whose clock pins are tied and on no tree, each a cell with a clock pin added to the layout
    "spare_*_flop",
]

# Bounds on the two ECOs together, the tape-out ECO's plan, which holds its antenna buffers in the room left for repair
# buffers
# Added: 284 SRAM input buffers, at most 60 spare groups of 9 cells, up to 40 repair buffers and 60 antenna diodes.
# Rerouted: the buffers' and ties' own nets, the 284 nets that lose their SRAM pin, and the data nets of every cell
# within 2 um of a new cell, about eight for each of the 824 new cells at most.
[[goal]]
figure = "cells_added"
max = 924

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8000

[[mode]]
name = "func"
sdc = ["constraints/vitrel_dem_func.sdc", "constraints/vitrel_dem_sram_derate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vitrel_dem_shift.sdc", "constraints/vitrel_dem_sram_derate.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_1kbyte_1rw1r_8x1024_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_2kbyte_1rw1r_32x512_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The tied wmask0 pins keep the macro's 0.04 ns limit, the end of its own table, which no sky130hd driver meets
[[timing.macro_pin]]
name = ["*.macro/wmask0*"]
reason = "the 0.04 ns limit is the last index of the macro's slew table, not a characterised limit; the pins are tied high and the SDC holds them to 0.75 ns"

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
reason = "read value loaded one cycle before acknowledge rises and held, with no reset, until the next access, which waits for the request to fall and rise again; the ring side takes it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["request_data[*]_reg", "request_address[*]_reg", "request_write_reg"]
modes = ["func"]
reason = "access loaded before request rises and held, with no reset, until the next frame for the block; the core side acts on it only at the first edge where the synchronized request is high after being low"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.words[*].word_data[*]_reg"]
to = ["sample_i[*]_reg", "sample_q[*]_reg"]
modes = ["func"]
reason = "FIFO words are read only after the synchronized Gray write pointer shows them written"

# Committed hand-off views, which make r14-views-update copies from the hand-off that make r14-handoff builds
[[rebuilt]]
committed = "views/vitrel_dem.lef"
built = "$release_dir/handoff/vitrel_dem.lef"

[[rebuilt]]
committed = "views/vitrel_dem_*.lib"
built = "$release_dir/handoff/vitrel_dem_*.lib"

[[rebuilt]]
committed = "views/vitrel_dem_*.sdc"
built = "$release_dir/handoff/vitrel_dem_*.sdc"

[[rebuilt]]
committed = "views/vitrel_dem_scan_chains.txt"
built = "$release_dir/handoff/vitrel_dem_scan_chains.txt"
