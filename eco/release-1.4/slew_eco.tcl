# Vitrel-DEM release 1.4: slew and load repair of the new layout
#
# The base flow's electrical ECO leaves pins over their slew limit on a few long nets of release 1.4's new layout
# (run r30: 51 pins on six nets, up to 0.81 ns against 0.75), which release 1.1's layout does not have. The flow's
# scripts stay as release 1.1 built them, so the repair is this stage of the release's own. It reads the finished
# layout with its extracted parasitics, takes every net with a pin over its slew or load limit at any corner, with
# the test ports released as sign-off has them, and buffers those nets alone. It also gives each clock leaf driver
# that CLOCK_SLEW_LIST names (register clock pins over a bound at tt, from clock_slew.tcl) the next larger clock
# buffer. No other cell is sized or moved. The new cells and the resized drivers are legalized among the locked
# start cells, the touched nets and their neighbours rerouted, and fill, parasitics and the checks written as the
# antenna ECO writes them. The stage fails when a pin is still over its limit.

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set base_dir $::env(BASE_DIR)

read_db $base_dir/$design_name.odb
read_corners $corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_layer_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
carry_hold_buffers $base_dir/$design_name.odb $stage_dir

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "slew_eco: no cell $name"
    }
    return $master
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_data_net {net} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match u_clock_reset.* [$inst getName]] || [regexp {__(clk|s?dlclkp)} [[$inst getMaster] getName]]} {
            return 0
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Return the pins over their slew or load limit at any corner, the tied wmask0 pins aside, as a dict of the pin's
# name to its line in the report
proc over_limit {file} {
    report_check_types -max_slew -max_capacitance -violators -digits 4 > $file
    set in [open $file]
    set found {}
    foreach line [split [read $in] \n] {
        if {![regexp {VIOLATED} $line] || [regexp {/wmask0\[} $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            error "slew_eco: cannot read the line '$line' of $file"
        }
        dict set found $pin [string trim $line]
    }
    close $in
    return $found
}

# Return a pin's database terminal from a name as the timing reports print it
proc report_iterm {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    # The report prints bus brackets as they are, where the database escapes them
    set inst_name [plain_name [string range $name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "slew_eco: no cell for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "slew_eco: no pin $name"
    }
    return $iterm
}

# The nets over their limit on the start layout's extracted wires
foreach corner $corners {
    read_spef -corner $corner $base_dir/${design_name}_$corner.spef
}
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set start_violations [over_limit $stage_dir/electrical_start.rpt]
set repair_nets {}
foreach pin [dict keys $start_violations] {
    set net [[report_iterm $pin] getNet]
    if {$net eq "NULL"} {
        error "slew_eco: the pin $pin over its limit is on no net"
    }
    if {![is_data_net $net]} {
        error "slew_eco: the pin $pin over its limit is on [$net getName], which is not a data net"
    }
    dict lappend repair_nets [$net getName] $pin
}
set out [open $stage_dir/repaired_nets.txt w]
dict for {name pins} $repair_nets {
    puts $out "[plain_name $name] [llength $pins] [join [lmap pin $pins {plain_name $pin}] { }]"
}
close $out
puts "slew_eco: [dict size $start_violations] pins over their slew or load limit on [dict size $repair_nets] nets at the start, listed in $stage_dir/repaired_nets.txt"
if {![dict size $repair_nets]} {
    puts "slew_eco: nothing to repair"
}

# Remember every cell, its place, master and placement status, and the fill
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set before {}
set fills {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} {
        lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set before [$inst getName] [list [$inst getLocation] $master [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "slew_eco: [dict size $before] cells and [llength $fills] fill cells at the start"

remove_fillers
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set_dont_use $repair_dont_use

# Buffer each net over its limit, and nothing else
# A net's far pins over the limit go to a buf_8 half way between the driver and their centroid, so that each half of
# the wire is driven on its own, as the flow's electrical ECO does for the nets that it finds; it passes over pins
# whose cell names carry bus brackets, which is how these nets were left. Where only the driver's own pin is over, the
# half of the loads farther from it goes to the buffer. An SRAM output over its load gets a buf_4 beside the pin that
# takes all its loads.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "slew_eco: the net [$net getName] has no driving cell"
}
set new_cells {}
set index 0
dict for {name pins} $repair_nets {
    set net [$block findNet $name]
    set driver [net_driver $net]
    lassign [pin_centroid [list $driver]] dx dy
    if {[[[$driver getInst] getMaster] isBlock]} {
        set far [net_loads $net]
        set master_name sky130_fd_sc_hd__buf_4
        set location [list $dx $dy]
    } else {
        set far {}
        foreach pin $pins {
            set iterm [report_iterm $pin]
            if {[$iterm getIoType] eq "INPUT"} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            set ranked [lsort -integer -index 0 [lmap iterm [net_loads $net] {
                lassign [pin_centroid [list $iterm]] px py
                list [expr {abs($px - $dx) + abs($py - $dy)}] $iterm
            }]]
            set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
        }
        set master_name sky130_fd_sc_hd__buf_8
        lassign [pin_centroid $far] fx fy
        set location [list [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]]
    }
    set load_count [llength [net_loads $net]]
    set buffer [buffer_pins $far $master_name slew_buffer_$index $location SIGNAL]
    incr index
    lappend new_cells $buffer
    puts [format "slew_eco: net %s: %d of its %d loads moved to %s (%s) at (%.1f, %.1f) um" [plain_name $name] \
        [llength $far] $load_count [$buffer getName] $master_name [um [lindex $location 0]] [um [lindex $location 1]]]
}
# Give each clock leaf driver whose register clock pins are over the bound at tt (CLOCK_SLEW_LIST, written by
# clock_slew.tcl in a session of that corner alone) the next larger clock buffer of its family
set resized {}
set in [open $::env(CLOCK_SLEW_LIST)]
set leaf_drivers {}
foreach line [split [read $in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 5} {
        error "slew_eco: cannot read the line '$line' of $::env(CLOCK_SLEW_LIST)"
    }
    dict set leaf_drivers [lindex $line 3] [lindex $line 4]
}
close $in
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16}
dict for {name master_name} $leaf_drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slew_eco: no cell $name"
    }
    set index [lsearch -exact $clock_sizes $master_name]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
        error "slew_eco: the clock leaf driver $name is a $master_name, which has no larger clock buffer"
    }
    set larger [lindex $clock_sizes [expr {$index + 1}]]
    $inst swapMaster [find_master $larger]
    lappend resized $inst
    puts "slew_eco: clock leaf driver [plain_name $name] resized from $master_name to $larger"
}

set out [open $stage_dir/slew_buffers.txt w]
foreach inst $new_cells {
    puts $out "[plain_name [$inst getName]] [[$inst getMaster] getName] [plain_name [[[$inst findITerm A] getNet] getName]]"
}
close $out
puts "slew_eco: [llength $new_cells] buffers added on those nets, listed in $stage_dir/slew_buffers.txt"

# Legalize the new cells among the locked start cells
set_npc_padding
if {[llength $new_cells]} {
    set_placement_padding -instances [concat {*}[lmap inst $new_cells {get_cells [plain_name [$inst getName]]}]] -left 1 -right 1
}
set resized_names [lmap inst $resized {$inst getName}]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock] && [$inst getName] ni $resized_names} {
        $inst setPlacementStatus LOCKED
    }
}
set targets {}
foreach inst [concat $new_cells $resized] {
    dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
set worst 0
foreach inst [concat $new_cells $resized] {
    lassign [dict get $targets [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set worst [expr {max($worst, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts [format "slew_eco: new cells legalized, the farthest %.1f um from its start" [um $worst]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
global_connect
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $name ni $resized_names && [$inst getLocation] ne [lindex [dict get $before $name] 0]} {
        puts "slew_eco: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "slew_eco: $moved start cells moved"
}

# Release the touched nets and the data nets of the start cells within 2 um of a new cell
set touched {}
set classes {}
dict for {name pins} $repair_nets {
    dict set touched $name [$block findNet $name]
    dict set classes $name repaired
}
foreach inst [concat $new_cells $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
            if {![dict exists $classes [$net getName]]} {
                dict set classes [$net getName] [expr {[dict exists $start_nets [$net getName]] ? "moved_load" : "new"}]
            }
        }
    }
}
set halo [expr {2 * $dbu}]
set windows [lmap inst [concat $new_cells $resized] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![dict exists $before [$other getName]]} continue
    set box [$other getBBox]
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {[$box xMin] > $wx1 || [$box xMax] < $wx0 || [$box yMin] > $wy1 || [$box yMax] < $wy0} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_data_net $net] && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                dict set classes [$net getName] neighbour
            }
        }
        break
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $stage_dir/released_nets.txt w]
dict for {name class} $classes {
    puts $out "[plain_name $name] $class"
}
close $out
puts "slew_eco: [dict size $touched] nets released for rerouting, listed in $stage_dir/released_nets.txt"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Route in detail, with the database's own antenna rounds as the flow has them
set route_args [list -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas -report_file $stage_dir/antennas_$round.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $stage_dir/antennas.rpt
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "slew_eco: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
}
puts "slew_eco: every connected net is routed"
write_db $stage_dir/routed.odb

# Fill the gaps again, keeping the start's fill cells by name where they stand
filler_placement -prefix SLEW_FILL_ $fill_masters
set old_fill {}
foreach entry $fills {
    lassign $entry name master_name x y orient
    dict set old_fill $x,$y,$master_name [list $name $orient]
}
set kept {}
set added_fill 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $fill_masters} continue
    lassign [$inst getLocation] x y
    if {![dict exists $old_fill $x,$y,$master_name]} {
        incr added_fill
        continue
    }
    lassign [dict get $old_fill $x,$y,$master_name] name orient
    odb::dbInst_destroy $inst
    set fill [odb::dbInst_create $block [find_master $master_name] $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    dict set kept $name 1
}
set dropped [lmap entry $fills {expr {[dict exists $kept [lindex $entry 0]] ? [continue] : [lindex $entry 0]}}]
global_connect
puts "slew_eco: [dict size $kept] fill cells kept, [llength $dropped] removed, $added_fill new ones in the gaps beside new cells"
if {[llength $new_cells]} {
    set_placement_padding -instances [concat {*}[lmap inst $new_cells {get_cells [plain_name [$inst getName]]}]] -left 0 -right 0
}
check_placement -verbose

# Write the database, DEF, netlist and abstract
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $stage_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $stage_dir/$design_name.lef

# Extract and time each corner
define_process_corner -ext_model_index 0 X
foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $stage_dir/${design_name}_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $stage_dir/${design_name}_$corner.spef
}
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
write_stage_reports $stage_dir 0
write_corner_slack $stage_dir/slack_after.rpt

# Fail on any pin over its slew or load limit, with the test ports released as sign-off has them
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set violations [over_limit $stage_dir/electrical.rpt]
if {[dict size $violations]} {
    error "slew_eco: [dict size $violations] slew and load violations after the ECO, listed in $stage_dir/electrical.rpt"
}
puts "slew_eco: no pin over its slew or load limit at any corner, the tied wmask0 pins aside"
write_layout_image $stage_dir/final.png
