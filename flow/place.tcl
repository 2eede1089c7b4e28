# Vitrel-DEM placement

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $thread_count
set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_ODB)
read_timing_views $setup_corner
read_constraints $sdc_func
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep repair away from clock cells, delay cells and special cells
set_dont_use $repair_dont_use

# Keep logic out of the narrow channels between macros, which routing needs at their mouths
set boxes {}
foreach {label name x y orientation} $macro_plan {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set limit [expr {$channel_blockage_max_width * $dbu}]
foreach first $boxes {
    foreach second $boxes {
        lassign $first x0 y0 x1 y1
        lassign $second u0 v0 u1 v1
        set overlap_y [expr {min($y1, $v1) - max($y0, $v0)}]
        set overlap_x [expr {min($x1, $u1) - max($x0, $u0)}]
        if {$u0 > $x1 && $u0 - $x1 <= $limit && $overlap_y > 0} {
            set blockage [odb::dbBlockage_create $block $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
        } elseif {$v0 > $y1 && $v0 - $y1 <= $limit && $overlap_x > 0} {
            set blockage [odb::dbBlockage_create $block [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
        } else {
            continue
        }
        $blockage setSoft
        set box [$blockage getBBox]
        puts [format "place: soft blockage %.1f x %.1f um at (%.1f, %.1f)" [expr {[$box getDX] / double($dbu)}] \
            [expr {[$box getDY] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

# Place globally, scan flops and clock gates included
set_npc_padding
global_placement -density $place_density

# Stitch the chains along the placement, falling-edge flops first
set scan_chain_file $stage_dir/scan_chains.txt
source flow/scan_stitch.tcl
set out [open $stage_dir/chains.rpt w]
puts $out [join $scan_chain_summary \n]
close $out

# Give each group of distant loads of a tie cell a tie cell of its own
# Synthesis shares one tie cell among pins far apart, such as the SRAMs' write masks, and its weak output then gives
# those pins a slew of several nanoseconds.
set tie_master [[ord::get_db] findMaster $tie_cell]
set tie_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} continue
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set loads [net_loads $net]
        if {[llength $loads] <= 1} continue
        set groups [split_sinks $loads 4 [expr {60 * $dbu}]]
        $inst setLocation {*}[pin_centroid [lindex $groups 0]]
        foreach group [lrange $groups 1 end] {
            set tie [odb::dbInst_create $block $tie_master tie_[incr tie_count]]
            $tie setLocation {*}[pin_centroid $group]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block tie_${tie_count}_$pin]
            [$tie findITerm $pin] connect $tie_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
    }
}
puts "place: $tie_count tie cells added"

# Buffer the reset and test inputs at their pins
# Their nets cross the block, and the scan inputs and test mode are under case analysis, which repair leaves alone.
# Sign-off holds them to the same limits as any other net, so they are released for repair. The scan enable keeps its
# own tree, built with the clock trees.
foreach port [concat {rst_core_n rst_adc_n rst_ring_n test_mode} [lmap bterm [$block getBTerms] {
        expr {[string match {scan_in\[*} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    buffer_pins [net_loads [$bterm getNet]] sky130_fd_sc_hd__buf_8 port_[string map {[ _ ] {}} $port] $location SIGNAL
}

# Buffer the other data ports at their pins
# Sign-off wants a buffer or pad on every digital port, and the stream memory, ring and TS outputs come straight from
# their registers. The clocks keep their root multiplexers and the scan ports their own buffers.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[regexp {^(clk_|rst_|scan_|test_mode$)} $port]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name port_[string map {[ _ ] {}} $port]
    if {[$bterm getIoType] eq "INPUT"} {
        buffer_pins [net_loads $net] sky130_fd_sc_hd__buf_4 $name $location SIGNAL
    } else {
        set inner [odb::dbNet_create $block ${name}_in]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    incr port_buffers
}
puts "place: $port_buffers data ports buffered"

# Repair slew, capacitance and fanout, then connect the new cells' supplies
# The scan enable stays under its case here, since its tree is built once the clock gates are cloned.
estimate_parasitics -placement
repair_design_released {test_mode scan_in[*]}
global_connect

# Legalize
detailed_placement
check_placement -verbose

# Check supply pins after repair
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
set out [open $stage_dir/supply.rpt w]
puts $out "unconnected_supply_pins $unconnected"
close $out

# Save the checkpoint
write_db $stage_dir/$design_name.odb
write_verilog $stage_dir/$design_name.v

# Report
write_stage_reports $stage_dir 1
write_layout_image $stage_dir/placed.png
