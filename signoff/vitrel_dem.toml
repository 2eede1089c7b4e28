# The feed points follow the power grid, so they are generated beside it
include = ["signoff/vitrel_dem.limits.toml", "flow/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vitrel_dem/synth/vitrel_dem.v"
odb = "build/vitrel_dem/final/vitrel_dem.odb"
gds = "build/vitrel_dem/final/vitrel_dem.gds"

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
