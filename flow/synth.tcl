# Vitrel-DEM synthesis

yosys -import
source flow/config.tcl

set out_dir $::env(STAGE_DIR)
set rtl_files $::env(RTL_FILES)
if {[info exists ::env(ACS_WIDTH)]} {
    set acs_width $::env(ACS_WIDTH)
}
set liberty $cell_dir/lib/sky130_fd_sc_hd__${setup_corner}.lib
puts "synth: ACS_WIDTH $acs_width, [llength $rtl_files] files, mapping to $setup_corner"

# Read the macros and the cells that the RTL instantiates as black boxes
foreach master $sram_masters {
    read_liberty -lib $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_liberty -lib -ignore_miss_func $liberty

# Elaborate the RTL
# chparam can't reach a module that read_slang has elaborated, so the width goes in as a top parameter.
read_slang --top $design_name -G ACS_WIDTH=$acs_width --ignore-assertions {*}$rtl_files
hierarchy -check -top $design_name

# Flatten
yosys proc
flatten
opt_expr
opt_clean

# Map arrays to flops word by word
# Mapping before memory_share keeps every bit under its RTL name (history[5][3]), which widened words would renumber.
memory_collect
memory_map
opt_clean

# Keep every register through optimization
# Without keep, opt_merge folds equal registers into one, such as a write enable and the first stage of a read delay.
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}

# Optimize coarsely
# FSM recoding and read-port merging stay off, so that state bits and read registers keep their RTL names.
synth -top $design_name -flatten -nofsm -nordff -run coarse:fine
opt_clean -purge

# Map multipliers to Booth form and carries to a Kogge-Stone tree, which keep arithmetic paths short
booth
techmap -map +/techmap.v -map +/choices/kogge-stone.v

# Finish the generic mapping
synth -top $design_name -run fine:check

# Release the registers, so that those left without a load are removed
setattr -unset keep {t:$_*DFF*} {t:$_DLATCH*}
opt_clean -purge

# Name every flop after the net it drives, so that scan and equivalence see the RTL registers
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt -purge

# Map logic
abc -D $synth_delay_ps -liberty $liberty {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feedthroughs
setundef -zero
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

# Check and count
check -assert
yosys tee -o $out_dir/cells.rpt stat -liberty $liberty -liberty $sram_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib -liberty $sram_dir/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib -liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v
puts "synth: wrote $out_dir/$design_name.v"
