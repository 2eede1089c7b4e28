# Metal-only fix qualification on a scratch copy of release 1.3's layout
include = ["signoff/vitrel_dem.limits.toml", "flow/power_sources.toml"]
name = "vitrel_dem-metal-only"
design = "$eco2_dir/design.json"
patience = 12

[vars]
eco_dir = "build/eco"
eco2_dir = "build/eco2"
metal_dir = "build/release-1.3.1/metal_only"
flow_dir = "build/vitrel_dem"

# The fix changes no function, so release 1.2's patched synthesis still stands for the netlist
[files]
synth = "$eco_dir/synth/vitrel_dem.v"
odb = "$metal_dir/vitrel_dem.odb"
gds = "$metal_dir/vitrel_dem.gds"

# Every cell, fill and tap must stand where release 1.3 placed it. The fix is routed on met1 and met2 alone, so every
# layer above must match shape for shape. li1 is left out because each new pin access adds a via whose li1 square
# the check counts as a change, though it lies on the cell's own li1 pin.
[frozen]
start = "$eco2_dir/final/vitrel_dem.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["via2", "met3", "via3", "met4", "via4", "met5"]
reason = "a metal-only fix on spares: no cell, fill or tap moves, and the masks from via2 up stay as released"

# The fix adds, removes, resizes and moves no cell, and reroutes the two tie nets alone
[[goal]]
figure = "cells_added"
max = 0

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
max = 2

[[mode]]
name = "func"
sdc = ["constraints/vitrel_dem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vitrel_dem_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "$flow_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "$flow_dir/views/sky130_sram_1kbyte_1rw1r_8x1024_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "$flow_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.antenna.lef"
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
