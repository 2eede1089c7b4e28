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

# Take the functional repair's buffers off clk_scan
# In func mode the port's net is a plain signal, so repair laid a buf_8 chain along it toward the TS mux. Repeaters
# hung on the end of that chain carried clk_scan east and back again, and the TS tree came 1.9 ns late.
set scan_net [[$block findBTerm clk_scan] getNet]
set root_inputs {}
foreach tree {core adc ring ts} {
    lappend root_inputs [pin_name [[[[tree_root_net $tree] getFirstOutput] getInst] findITerm A1]]
}
set stale_buffers {}
set queue [list $scan_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[pin_name $iterm] in $root_inputs} continue
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            error "clock: clk_scan reaches [pin_name $iterm] outside the root muxes"
        }
        lappend stale_buffers $inst
        lappend queue [[output_iterm $inst] getNet]
    }
}
foreach name $root_inputs {
    set iterm [pin_iterm $name]
    if {[$iterm getNet] ne $scan_net} {
        $iterm disconnect
        $iterm connect $scan_net
    }
}
foreach inst $stale_buffers {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "cts_shift: [llength $stale_buffers] buffers taken off clk_scan"

# Lay repeaters from clk_scan to the other roots
# Each chain runs north from the port and then east along the mux's row, in clkbuf_16 stages of equal length.
set repeater_reach 1000.0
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

# Delay the earlier roots' clk_scan inputs
# Every tree is brought up to the latest mean at ss, the core tree too, so the delay cells sit only on clk_scan inputs.
# TS_CLK leaves through the TS tree, and its output hold counts from the clk_scan mean with the 5% derates and no
# common path. The TS tree is therefore held after the others by its lag at ss and at ff. Delay cells gain only
# about 0.35 to 0.4 times as much at ff as at ss, so the lag at ff sets the delay, and the TS tree ends about 0.7 ns
# after the core tree at ss.
set hold_corner [lindex $corners end]
set tree_lags {core {0.0 0.0} adc {0.0 0.0} ring {0.0 0.0} ts {0.12 0.12}}
set means [dict create]
set reference ""
foreach tree {core adc ring ts} {
    set mean [tree_mean $tree]
    dict set means $tree $mean
    if {$reference eq "" || $mean - [lindex [dict get $tree_lags $tree] 0] > $target} {
        set reference $tree
        set target [expr {$mean - [lindex [dict get $tree_lags $tree] 0]}]
    }
    puts [format "cts_shift: %s tree mean %.3f ns before the balance" $tree $mean]
}
set fast_target [expr {[mean_arrival [tree_pins $reference] $hold_corner] - [lindex [dict get $tree_lags $reference] 1]}]
set delay_count 0
set out [open $stage_dir/shift_balance.rpt w]
puts $out [format "%-5s %8s %8s %8s  %s" tree {*}$corners "delay cells"]
foreach tree {core adc ring ts} {
    set mux [[[tree_root_net $tree] getFirstOutput] getInst]
    lassign [dict get $tree_lags $tree] slow_lag fast_lag
    set mean [dict get $means $tree]
    for {set step 0} {$step < 16} {incr step} {
        set gap [expr {$target + $slow_lag - $mean}]
        set fast_gap [expr {$fast_lag > 0 ? $fast_target + $fast_lag - [mean_arrival [tree_pins $tree] $hold_corner] : 0.0}]
        if {$gap < 0.08 && $fast_gap < 0.02} break
        set master [expr {$gap > 0.5 ? "sky130_fd_sc_hd__clkdlybuf4s25_1" : "sky130_fd_sc_hd__clkbuf_2"}]
        delay_input $mux A1 $master clock_scan_delay_[incr delay_count]
        estimate_parasitics -placement
        set mean [tree_mean $tree]
    }
    set line [format "%-5s" $tree]
    foreach corner $corners {
        append line [format " %8.3f" [mean_arrival [tree_pins $tree] $corner]]
    }
    puts $out "$line  $step"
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
