# Vitrel-DEM shift clock balance and shift-mode hold repair

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_ODB)
read_corners $corners
set_layer_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pad the tie cells before every legalization
# A conb_1 abutting some cells breaks the kit's npc.2 rule.
set_npc_padding

# Time clk_scan alone, without derates
# The mode's constraints are read only after the balance, because their port delays follow the mean arrival that it moves.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return a tree's clock pins
proc tree_pins {tree} {
    lassign [tree_groups $tree] gated plain macros writes
    return [concat $gated {*}[dict values $plain] {*}[dict values $macros] {*}[dict values $writes]]
}

# Return a tree's mean shift insertion at the slow corner
proc tree_mean {tree} {
    global setup_corner
    return [mean_arrival [tree_pins $tree] $setup_corner]
}

# Lay repeaters from clk_scan to the other roots
# The chain carries clk_scan across the block in clkbuf_16 stages of up to 1,000 um, fast enough that the TS tree,
# the farthest, still arrives before the core tree, and delay cells at the muxes make up the rest.
set repeater_reach 1000.0
set scan_net [[$block findBTerm clk_scan] getNet]
set pin_box [[lindex [[$block findBTerm clk_scan] getBPins] 0] getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[$pin_box yMax] + round(10 * $dbu)}]
set repeater_count 0
foreach tree {adc ring ts} {
    set mux [[[tree_root_net $tree] getFirstOutput] getInst]
    set input [$mux findITerm A1]
    lassign [$mux getLocation] end_x end_y
    set north [expr {abs($end_y - $start_y)}]
    set east [expr {abs($end_x - $start_x)}]
    set length [expr {$north + $east}]
    set stages [expr {max(1, int(ceil(double($length) / ($repeater_reach * $dbu))))}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set along [expr {$length * ($stage - 1) / $stages}]
        if {$along <= $north} {
            set x $start_x
            set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
        } else {
            set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $north)}]
            set y $end_y
        }
        buffer_pins [list $input] sky130_fd_sc_hd__clkbuf_16 clock_scan_[incr repeater_count] [list $x $y]
        set input [[$block findInst clock_scan_$repeater_count] findITerm A]
    }
    puts [format "cts_shift: %d repeaters over %.0f um to the %s root mux" $stages [expr {$length / double($dbu)}] $tree]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay each root's clk_scan input
set target [tree_mean core]
set delay_count 0
set out [open $stage_dir/shift_balance.rpt w]
puts $out [format "core  mean shift insertion %.3f ns at %s" $target $setup_corner]
foreach tree {adc ring ts} {
    set mux [[[tree_root_net $tree] getFirstOutput] getInst]
    for {set step 0} {$step < 16} {incr step} {
        set gap [expr {$target - [tree_mean $tree]}]
        if {$gap < 0.12} break
        set master [expr {$gap > 0.5 ? "sky130_fd_sc_hd__clkdlybuf4s25_1" : "sky130_fd_sc_hd__clkbuf_2"}]
        delay_input $mux A1 $master clock_scan_delay_[incr delay_count]
        estimate_parasitics -placement
    }
    puts $out [format "%-5s mean shift insertion %.3f ns, %.3f ns early, after %d delay cells" $tree [expr {$target - $gap}] $gap $step]
}
close $out
puts "cts_shift: [string trim [exec cat $stage_dir/shift_balance.rpt]]"
global_connect
detailed_placement

# Read the shift constraints
set ::clock_tree_built 1
read_constraints $sdc_shift
estimate_parasitics -placement

# Repair hold at every corner
set hold_dont_use [lsearch -all -inline -not -glob $repair_dont_use *dlygate*]
set_dont_use $hold_dont_use
set hold_buffers [instances_added {repair_timing -hold -hold_margin 0.08}]
record_hold_buffers $stage_dir/hold_buffers.txt $hold_buffers
global_connect

# Legalize
detailed_placement
check_placement -verbose

# Save the checkpoint
write_db $stage_dir/$design_name.odb

# Report
file mkdir $stage_dir/shift
write_stage_reports $stage_dir/shift 1
