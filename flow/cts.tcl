# Vitrel-DEM clock trees

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_ODB)
read_corners $corners
read_constraints $sdc_func
set_layer_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize with the npc.2 padding
set_npc_padding
detailed_placement

# Move the TS divider and its root mux to the TS registers
set ts_net [tree_root_net ts]
set ts_mux [[$ts_net getFirstOutput] getInst]
set divider [[[[$ts_mux findITerm A0] getNet] getFirstOutput] getInst]
set ts_registers {}
set ts_local [list $ts_mux $divider]
foreach iterm [net_loads $ts_net] {
    if {[string match u_clock_reset.* [[$iterm getInst] getName]]} {
        lappend ts_local [$iterm getInst]
    } else {
        lappend ts_registers $iterm
    }
}
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.phase* [$inst getName]]} {
        lappend ts_local $inst
    }
}
lassign [pin_centroid $ts_registers] ts_x ts_y
foreach inst $ts_local {
    $inst setLocation $ts_x $ts_y
    $inst setPlacementStatus PLACED
}

# Keep the divider's output for the root mux
# Its other loads, the scan successor among them, are far away and would slow the clk_ts edge.
set divider_loads [lsearch -all -inline -not [net_loads [[$divider findITerm Q] getNet]] [$ts_mux findITerm A0]]
if {[llength $divider_loads]} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [lmap iterm $divider_loads {get_pins [pin_name $iterm]}] \
        -location [list [expr {$ts_x / double($dbu)}] [expr {$ts_y / double($dbu)}]] -buffer_name ts_divider_fanout
}
puts [format "cts: %d cells of the TS divider moved to (%.0f, %.0f) um" [llength $ts_local] [expr {$ts_x / double($dbu)}] [expr {$ts_y / double($dbu)}]]

# Choose a leaf by its load
proc leaf_master {count} {
    if {$count <= 8} {
        return sky130_fd_sc_hd__clkbuf_4
    } elseif {$count <= 24} {
        return sky130_fd_sc_hd__clkbuf_8
    }
    return sky130_fd_sc_hd__clkbuf_16
}

# Clone the clock gates
# Every gate takes the strongest drive and a clone for each small group of its registers, which it drives directly, so
# a gated register sits one stage below the tree like any other. An SRAM write gate hangs on its macro's own leaf
# instead, and its clones drive their registers one stage behind the macro's clock pins.
set region_size 8
set region_span [expr {100 * $dbu}]
set cluster_size 12
set cluster_span [expr {120 * $dbu}]
set write_size 8
set write_span [expr {100 * $dbu}]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set write_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend write_gates [string range [$inst getName] 0 end-[string length .macro]].write_gate.gate_cell
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set leaf_count 0
set clone_count 0
set clones {}
foreach gate $gates {
    $gate swapMaster $gate_master
    set loads [net_loads [[$gate findITerm GCLK] getNet]]
    if {![llength $loads]} continue
    set write_stage [expr {[$gate getName] in $write_gates}]
    if {$write_stage} {
        set regions [split_sinks $loads $write_size $write_span]
    } else {
        set regions [split_sinks $loads $region_size $region_span]
    }
    for {set index 0} {$index < [llength $regions]} {incr index} {
        set region [lindex $regions $index]
        set driver $gate
        if {$index > 0} {
            set driver [odb::dbInst_create $block $gate_master [$gate getName]_clone[incr clone_count]]
            dict lappend clones [$gate getName] $driver
            foreach pin {CLK GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$driver getName]_out]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            foreach iterm $region {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $driver setLocation {*}[pin_centroid $region]
        $driver setPlacementStatus PLACED
    }
}
puts "cts: [llength $gates] clock gates, $clone_count clones"

# Buffer the scan enable
# The port reaches every register and every clock gate, and placement leaves the net alone because it is under case
# analysis. It is built once the gates are cloned, so that every clone hangs on the tree and not on a leaf of it. It
# is constant in both modes, so the tree only keeps slew in limits.
set scan_port [$block findBTerm $scan_enable_port]
set loads [net_loads [$scan_port getNet]]
set scan_buffers 0
foreach {group_size group_span master} {24 200 sky130_fd_sc_hd__buf_4 16 800 sky130_fd_sc_hd__buf_8 8 2500 sky130_fd_sc_hd__buf_16} {
    if {[llength $loads] <= 4} break
    set inputs {}
    foreach group [split_sinks $loads $group_size [expr {$group_span * $dbu}]] {
        set buffer [buffer_pins $group $master scan_enable_[incr scan_buffers] {} SIGNAL]
        lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
}
set port_box [[lindex [$scan_port getBPins] 0] getBBox]
buffer_pins $loads sky130_fd_sc_hd__buf_16 scan_enable_[incr scan_buffers] [list [$port_box xMin] [$port_box yMax]] SIGNAL
puts "cts: scan enable tree of $scan_buffers buffers"


# Find a pin's driving register
proc driving_register {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 4} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdf* $master]} {
            return $inst
        }
        if {![regexp {__(inv|buf|clkbuf|clkinv)_[0-9]+$} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    error "clock: no register drives [pin_name $iterm]"
}

# Give each SRAM a leaf of its own
# The leaf drives the write gate and its clones, the register that drives csb0 (the wrapper's write enable unless
# synthesis merged it with an equal register) and a buffer beside clk0. clk1 lies on the far edge of the macro, so it
# gets a buffer of its own that joins the register tree beside the read registers. Every macro clock pin is then one
# stage below the tree like a register, and no buffer drives both edges of a macro.
set core_net [tree_root_net core]
set macro_count 0
set macro_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [string range [$inst getName] 0 end-[string length .macro]]
    set gate [$block findInst $wrapper.write_gate.gate_cell]
    if {$gate eq "NULL"} {
        error "clock: no write gate beside [$inst getName]"
    }
    set enable [driving_register [$inst findITerm csb0]]
    set write_pin [$inst findITerm clk0]
    set read_pin [$inst findITerm clk1]
    set pins [list $write_pin [$gate findITerm CLK] [$enable findITerm CLK]]
    if {[dict exists $clones [$gate getName]]} {
        foreach clone [dict get $clones [$gate getName]] {
            lappend pins [$clone findITerm CLK]
        }
    }
    foreach iterm [concat $pins [list $read_pin]] {
        if {[$iterm getNet] ne $core_net} {
            error "clock: [pin_name $iterm] is not on the core root net"
        }
    }
    set leaf [buffer_pins $pins sky130_fd_sc_hd__clkbuf_16 clock_macro_[incr macro_count]]
    buffer_pins [list $write_pin] sky130_fd_sc_hd__clkbuf_8 clock_macro_write_$macro_count
    buffer_pins [list [$enable findITerm CLK]] sky130_fd_sc_hd__clkbuf_2 clock_macro_enable_$macro_count
    buffer_pins [list $read_pin] sky130_fd_sc_hd__clkbuf_8 clock_macro_read_$macro_count
    lappend macro_leaves [$leaf getName]
    puts "cts: [$inst getName] clocked with [$gate getName] and [$enable getName]"
}

# Buffer TS_CLK and the TS registers
set ts_tree_net [odb::dbNet_create $block ts_clock_tree]
$ts_tree_net setSigType CLOCK
foreach iterm [$ts_net getITerms] {
    $iterm disconnect
    $iterm connect $ts_tree_net
}
set port_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] ts_clock_port]
$port_buffer setLocation $ts_x $ts_y
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $ts_tree_net
[$port_buffer findITerm X] connect $ts_net
set ts_loads [lsearch -all -inline -not [net_loads $ts_tree_net] [$port_buffer findITerm A]]
foreach group [split_sinks $ts_loads $cluster_size $cluster_span] {
    buffer_pins $group [leaf_master [llength $group]] clock_leaf_[incr leaf_count]
}

# Put the core root mux beside the clk_core pin
set mux [[$core_net getFirstOutput] getInst]
set pin_box [[lindex [[$block findBTerm $core_clock_port] getBPins] 0] getBBox]
set mux_x [expr {[$pin_box xMax] + round(20 * $dbu)}]
set mux_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus PLACED

# Upsize the core root mux
# The wrapper's mux2_2 takes 0.54 ns at ss to drive the trunk inverter's input.
$mux swapMaster [$db findMaster $core_mux_master]

# Find the tap
set xs {}
set ys {}
foreach iterm [net_loads $core_net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set tap_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set tap_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]

# Lay the clk_core trunk
# One clkinv_16 beside the root mux drives a single wire north along the west strip and east through the band to the
# tap inverter at the centre of the core sinks' bounding box. Repeaters on the way cost more in their own delay than
# they saved on the wire. The trunk, tap, quadrant and region stages are inverters, four on every path, because an
# inverter stage at ss is about 0.1 ns faster than a clkbuf_16 at the same load.
set tree_inverter sky130_fd_sc_hd__clkinv_16
set sinks [net_loads $core_net]
set driver_net $core_net
foreach {name x y} [list clock_trunk $mux_x [expr {$mux_y + round(10 * $dbu)}] clock_tap $tap_x $tap_y] {
    set buffer [odb::dbInst_create $block [$db findMaster $tree_inverter] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [output_iterm $buffer] connect $net
    set driver_net $net
}
set tap_net $driver_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
puts [format "cts: trunk over %.0f um to the tap at (%.0f, %.0f) um" \
    [expr {(abs($tap_x - $mux_x) + abs($tap_y - $mux_y)) / double($dbu)}] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]

# Give the ungated core registers leaves
set items {}
set plain_registers {}
foreach iterm [net_loads $tap_net] {
    if {[string match *__sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend plain_registers $iterm
    } else {
        lappend items $iterm
    }
}
set leaves_before $leaf_count
foreach group [split_sinks $plain_registers $cluster_size $cluster_span] {
    set leaf [buffer_pins $group [leaf_master [llength $group]] clock_leaf_[incr leaf_count]]
    lappend items [$leaf findITerm A]
}
puts "cts: [llength $plain_registers] ungated core registers on [expr {$leaf_count - $leaves_before}] leaves"

# Build the core tree below the tap
# The tap drives one inverter for each half of a quadrant of the sinks' box, and each half groups its gates and leaves
# by location in two levels, with the SRAM leaves joining at the upper one. Every register then sits four stages below
# the tap. With whole quadrants, the quadrant stage drove up to 0.86 pF and took 0.86 ns at ss.
set quadrants [dict create]
foreach iterm $items {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend quadrants [expr {$x >= $tap_x ? "east" : "west"}]_[expr {$y >= $tap_y ? "north" : "south"}] $iterm
}
set sectors [dict create]
dict for {quadrant pins} $quadrants {
    set halves [split_sinks $pins [expr {([llength $pins] + 1) / 2}] [expr {100000 * $dbu}]]
    if {[llength $halves] > 2} {
        set halves [list [lindex $halves 0] [concat {*}[lrange $halves 1 end]]]
    }
    foreach half $halves suffix {a b} {
        if {[llength $half]} {
            dict set sectors ${quadrant}_$suffix $half
        }
    }
}
set quadrants $sectors
set buffer_count 0
set tap_loads [dict create]
dict for {quadrant pins} $quadrants {
    set upper {}
    set lower {}
    foreach iterm $pins {
        if {[[$iterm getInst] getName] in $macro_leaves} {
            lappend upper $iterm
        } else {
            lappend lower $iterm
        }
    }
    set regions {}
    foreach group [split_sinks $lower 8 [expr {400 * $dbu}]] {
        set buffer [buffer_pins $group $trunk_buffer clock_core_group_[incr buffer_count]]
        lappend regions [$buffer findITerm A]
    }
    set branches {}
    foreach group [split_sinks [concat $regions $upper] 12 [expr {1100 * $dbu}]] {
        set buffer [buffer_pins $group $tree_inverter clock_core_region_[incr buffer_count]]
        lappend branches [$buffer findITerm A]
    }
    set sector [buffer_pins $branches $tree_inverter clock_core_$quadrant]
    dict lappend tap_loads [string range $quadrant 0 end-2] [$sector findITerm A]
    puts "cts: core tree $quadrant quadrant, [llength $regions] groups, [llength $branches] regions, [llength $upper] SRAM leaves"
}

# Split the tap into one inverter for each quadrant
# A single tap inverter drove all eight halves, 0.92 pF at 0.85 ns and a slew of 0.89 ns at ss, which slowed the
# stage after it too. Four inverters side by side on the trunk wire each drive two halves.
set tap [$block findInst clock_tap]
set trunk_net [[$tap findITerm A] getNet]
set shared_net [[output_iterm $tap] getNet]
lassign [$tap getLocation] tap_x tap_y
dict for {quadrant pins} $tap_loads {
    set inverter [odb::dbInst_create $block [$db findMaster $tree_inverter] clock_tap_$quadrant]
    $inverter setLocation $tap_x $tap_y
    $inverter setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_tap_${quadrant}_out]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $trunk_net
    [output_iterm $inverter] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
}
if {[llength [net_loads $shared_net]]} {
    error "clock: [llength [net_loads $shared_net]] pins left on the shared tap net"
}
odb::dbInst_destroy $tap
odb::dbNet_destroy $shared_net

# Legalize the new cells
global_connect
detailed_placement

# Build the adc and ring trees
# The tree builder counts the gates as macro sinks. Its groups of ten within 400 um keep its own leaves light.
estimate_parasitics -placement
set tree_nets [list [[tree_root_net adc] getName] [[tree_root_net ring] getName]]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $tree_buffers -root_buf $trunk_buffer \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 150 \
    -macro_clustering_size 10 -macro_clustering_max_diameter 400 -apply_ndr none -dont_use_dummy_load
global_connect
detailed_placement
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# Delay a group up to a target arrival
# The group's arrival is the mean of its pin sets' mean arrivals at the slow corner. Each step adds the delay cell
# that fits the remaining gap, and the loop stops once a step would overshoot.
proc balance_group {root pin_sets target label} {
    global setup_corner delay_count
    for {set step 0} {$step < 12} {incr step} {
        set means [lmap pins $pin_sets {mean_arrival $pins $setup_corner}]
        set gap [expr {$target - [tcl::mathop::+ {*}$means] / [llength $means]}]
        if {$gap < 0.12} break
        set master [expr {$gap > 0.5 ? "sky130_fd_sc_hd__clkdlybuf4s25_1" : "sky130_fd_sc_hd__clkbuf_2"}]
        delay_input $root A $master clock_delay_[incr delay_count]
        estimate_parasitics -placement
    }
    puts [format "cts: %s %d pins, %.3f ns early after %d delay cells" $label [llength [concat {*}$pin_sets]] $gap $step]
}

# Balance the register trees and SRAM leaves
# The target is the mean of the gated registers. An SRAM leaf is delayed until its write registers reach it, and the
# buffers for the read clock pin and the write enable register like any other group. The write clock pin is held a
# little ahead of its write registers, so that the macro's input hold keeps a margin at the fast corner.
set delay_count 0
set write_clock_lead 0.05
foreach tree {core adc ring} {
    lassign [tree_groups $tree] gated plain macros writes
    set target [mean_arrival $gated $setup_corner]
    puts [format "cts: %s tree, %d gated registers at %.3f ns" $tree [llength $gated] $target]
    dict for {root pins} $plain {
        if {$root eq ""} {
            puts "cts: $tree tree, [llength $pins] ungated registers left to the leaf delay pass"
            continue
        }
        balance_group $root [list $pins] $target "$tree [$root getName]"
    }
    dict for {root pins} $writes {
        balance_group $root [list $pins] $target "$tree [$root getName]"
    }
    lassign [tree_groups $tree] gated plain macros writes
    dict for {root pins} $macros {
        set goal $target
        if {[string match clock_macro_write_* [$root getName]]} {
            set leaf [$block findInst clock_macro_[string range [$root getName] [string length clock_macro_write_] end]]
            if {![dict exists $writes $leaf]} {
                error "clock: no write registers below [$leaf getName]"
            }
            set goal [expr {[mean_arrival [dict get $writes $leaf] $setup_corner] - $write_clock_lead}]
        }
        balance_group $root [list $pins] $goal "$tree [$root getName]"
    }
}

# Delay the early core leaves
# A leaf gets a delay cell while its earliest register leads the latest core clock pin by more than the skew window,
# and never past the gated mean. The latest pins are the SRAM write registers behind their loaded SRAM leaf. The window
# leaves room below the 0.7 ns limit for the 0.29 ns that extraction added to the spread in run r09. Registers that
# hang on a buffer above the leaves get a leaf of their own instead, so that the buffer's other branches keep their
# timing. The SRAM write registers follow their SRAM leaf and are left out.
proc register_drivers {tree} {
    lassign [tree_groups $tree] gated plain macros writes
    set drivers {}
    foreach name [concat $gated {*}[dict values $plain]] {
        set driver [[[pin_iterm $name] getNet] getFirstOutput]
        dict lappend drivers [$driver getInst] $name
    }
    return [list $gated $drivers]
}
lassign [register_drivers core] gated drivers
set skew_window 0.45
lassign [tree_groups core] gated plain macros writes
set latest 0.0
foreach name [concat $gated {*}[dict values $plain] {*}[dict values $macros] {*}[dict values $writes]] {
    set arrival [clock_arrival $name $setup_corner]
    if {$arrival ne ""} {
        set latest [expr {max($latest, $arrival)}]
    }
}
set floor [expr {min($latest - $skew_window, [mean_arrival $gated $setup_corner])}]
puts [format "cts: core clock pins up to %.3f ns, leaves delayed up to %.3f ns" $latest $floor]
for {set pass 1} {$pass <= 3} {incr pass} {
    sta::worst_slack_cmd max
    set delayed 0
    dict for {driver pins} $drivers {
        set arrivals [lmap name $pins {clock_arrival $name $setup_corner}]
        if {[lindex [lsort -real $arrivals] 0] >= $floor} continue
        set loads [net_loads [[lindex [$driver getITerms] 0] getNet]]
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set loads [net_loads [$iterm getNet]]
            }
        }
        if {[llength $loads] == [llength $pins]} {
            set input [expr {[string match *__sdlclkp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            delay_input $driver $input sky130_fd_sc_hd__clkbuf_2 clock_delay_[incr delay_count]
        } else {
            set leaf [buffer_pins [lmap name $pins {pin_iterm $name}] [leaf_master [llength $pins]] clock_leaf_[incr leaf_count]]
            dict unset drivers $driver
            dict set drivers $leaf $pins
        }
        incr delayed
    }
    estimate_parasitics -placement
    puts "cts: pass $pass delayed $delayed core leaves"
    if {!$delayed} break
}
global_connect
detailed_placement
estimate_parasitics -placement

write_db $stage_dir/${design_name}_trees.odb

# Report the insertion
sta::worst_slack_cmd max
set out [open $stage_dir/tree_insertion.rpt w]
foreach tree {core adc ring ts} {
    set arrivals {}
    lassign [tree_groups $tree] gated plain macros writes
    foreach name [concat $gated {*}[dict values $plain] {*}[dict values $macros] {*}[dict values $writes]] {
        set arrival [clock_arrival $name $setup_corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "cts: no clock reaches the $tree tree's registers"
    }
    set arrivals [lsort -real $arrivals]
    set line [format "%-5s %5d pins  insertion %.3f to %.3f ns  skew %.3f ns" $tree [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts $out $line
    puts "cts: $line"
}
close $out

# Read the constraints again with the trees built
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Repair slew and capacitance
set hold_dont_use [lsearch -all -inline -not -glob $repair_dont_use *dlygate*]
set_dont_use $hold_dont_use
repair_design_released {scan_en test_mode scan_in[*]}
global_connect

# Repair setup and hold
repair_timing -setup -setup_margin 0.15 -repair_tns 100
set hold_buffers [instances_added {repair_timing -hold -hold_margin 0.08}]
file delete $stage_dir/hold_buffers.txt
record_hold_buffers $stage_dir/hold_buffers.txt $hold_buffers
global_connect

# Legalize
detailed_placement
check_placement -verbose

# Save the checkpoint
write_db $stage_dir/${design_name}_func.odb

# Report
write_stage_reports $stage_dir 1
write_layout_image $stage_dir/cts.png
