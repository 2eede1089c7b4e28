# Vitrel-DEM electrical ECO

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_ODB)
read_corners $corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_layer_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
carry_hold_buffers $::env(INPUT_ODB) $stage_dir

# Count the slew and capacitance violations into a report
proc count_violations {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set in [open $file]
    set count [regexp -all {VIOLATED} [read $in]]
    close $in
    return $count
}

# Count with the test ports released
# Sign-off holds the scan enable, test mode and scan input nets to the same limits as any other net.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# Read the routed wires at each corner
# They are extracted in sessions of their own, because extraction changes the routed wires that the router reads.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/route_$corner.spef
}
puts "eco: [count_violations $stage_dir/electrical_before.rpt] slew and capacitance violations before"


# Start incremental global routing ahead of every edit
# In the last run it started after the tie cells were added, and their new nets were left without any wire.
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Keep the cells that an earlier attempt left without pin access as they are
# In run r09 the router stopped each time on the same register's reset pin, and the register was among the cells
# that repair may resize and legalization then moves, so those cells are kept from repair in the next attempt.
set blocked_file $stage_dir/blocked_instances.txt
set blocked {}
if {[file exists $blocked_file]} {
    set in [open $blocked_file]
    foreach name [split [string trim [read $in]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name of $blocked_file"
        }
        lappend blocked $inst
        set_dont_touch [get_cells [$inst getName]]
    }
    close $in
    puts "eco: [llength $blocked] cells kept from repair after an earlier attempt"
}

# Remember the cells and their places
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Give each group of distant loads of a tie cell a tie cell of its own
# Synthesis shares one tie cell among pins far apart, such as an SRAM's write mask, and its weak output then gives
# those pins a slew of several nanoseconds.
set tie_master [[ord::get_db] findMaster $tie_cell]
set tie_count 0
set split_nets {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} continue
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set loads [net_loads $net]
        if {[llength $loads] <= 1} continue
        set groups [split_sinks $loads 4 [expr {60 * $dbu}]]
        if {[llength $groups] > 1} {
            lappend split_nets $net
        }
        foreach group [lrange $groups 1 end] {
            set tie [odb::dbInst_create $block $tie_master eco_tie_[incr tie_count]]
            $tie setLocation {*}[pin_centroid $group]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block eco_tie_${tie_count}_$pin]
            [$tie findITerm $pin] connect $tie_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
    }
}
puts "eco: $tie_count tie cells added"

# Repair slew and capacitance
set_dont_use [lsearch -all -inline -not -glob $repair_dont_use *dlygate*]
repair_design_released {scan_en test_mode scan_in[*]} -slew_margin 10 -cap_margin 10

# Repair the last hold misses at every corner
# With several corners loaded, OpenSTA gives clk_ts the slow corner's latency up to its divider at the fast ones too,
# which shows hold misses of up to 1.9 ns that a session of one corner, as sign-off runs, does not see. The clk_ts
# paths are left out of this repair for that reason, and timed one corner at a time by sign-off.
set_false_path -hold -to [get_clocks clk_ts]
set_false_path -hold -from [get_clocks clk_ts]
set hold_buffers [instances_added {repair_timing -hold -hold_margin 0.03}]
unset_path_exceptions -hold -to [get_clocks clk_ts]
unset_path_exceptions -hold -from [get_clocks clk_ts]
record_hold_buffers $stage_dir/hold_buffers.txt $hold_buffers

# Legalize the new and resized cells around the old ones
# Tie cells move too, so that their padding clears the npc.2 spacing that cells placed beside them can break.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne $tie_cell && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
# The new and resized cells keep a site clear on each side, so that no old cell gets a new neighbour that could take
# its pins' access points.
set_npc_padding
set_placement_padding -instances [concat {*}[lmap inst $added {get_cells [$inst getName]}]] -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
puts "eco: [llength $added] cells added"

# Reroute every net that touches a new or resized cell
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set changed $added
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 0]} {
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}

# Return the nets of the cells within a margin of the given cells
proc neighbour_nets {cells margin} {
    set block [ord::get_db_block]
    set bucket_size [expr {20 * [$block getDbUnitsPerMicron]}]
    set buckets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend buckets [expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}] $inst
    }
    set nets {}
    foreach inst $cells {
        set box [$inst getBBox]
        set column [expr {[$box xMin] / $bucket_size}]
        set row [expr {[$box yMin] / $bucket_size}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$column + $dx}],[expr {$row + $dy}]
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    set other_box [$other getBBox]
                    if {[$other_box xMin] > [$box xMax] + $margin || [$other_box xMax] < [$box xMin] - $margin} continue
                    if {[$other_box yMin] > [$box yMax] + $margin || [$other_box yMax] < [$box yMin] - $margin} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return $nets
}

# Reroute the nets of the new and moved cells' neighbours too
# A new cell beside an old one can leave that cell's pins without an access point among the old wires, which stops
# the router (DRT-1231).
set neighbours 0
dict for {name net} [neighbour_nets $changed [expr {2 * $dbu}]] {
    if {![dict exists $touched $name]} {
        dict set touched $name $net
        incr neighbours
    }
}
puts "eco: $neighbours nets of neighbouring cells to reroute"

# Reroute around the pins that an earlier attempt left without an access point
if {[llength $blocked]} {
    set count 0
    dict for {name net} [neighbour_nets $blocked [expr {5 * $dbu}]] {
        if {![dict exists $touched $name]} {
            dict set touched $name $net
            incr count
        }
    }
    puts "eco: $count more nets around [llength $blocked] pins that an earlier attempt could not reach"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Route in detail, listing any pin left without an access point for the next attempt
# A rerouted net's pin among old wires can still lack an access point (DRT-1231, seen on an old register's reset pin
# after repair had buffered its net). A retry in the same session starts from the router's half-finished wires, so
# the stage starts again from the routed database, rerouting the nets around the listed cells as well.
proc route_detailed {route_args blocked_file} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {![string match *DRT-1231* $message]} {
        error "eco: detailed routing failed: $message"
    }
    set block [ord::get_db_block]
    set names {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        # The router prints the name as the database keeps it, brackets escaped
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[$block findInst $name] eq "NULL"} {
            set name [string map {\\ {}} $name]
        }
        if {[$block findInst $name] ne "NULL"} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "eco: DRT-1231 without a pin of a known instance in the router's messages"
    }
    set out [open $blocked_file a]
    puts $out [join $names \n]
    close $out
    puts "eco: blocked pins listed for the next attempt: $names"
    error "eco: detailed routing stopped on DRT-1231"
}
set route_args [list -output_drc $::env(STAGE_DIR)/drc.rpt -drc_report_iter_step 5 -verbose 1]
route_detailed $route_args $blocked_file
for {set round 1} {$round <= 3 && [check_antennas -report_file $stage_dir/antennas_$round.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    route_detailed $route_args $blocked_file
}
check_antennas -report_file $stage_dir/antennas.rpt
check_placement -verbose

# Fail on any net that the incremental routing left open
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "eco: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
}
puts "eco: every connected net is routed"

# Save the checkpoint
write_db $stage_dir/$design_name.odb

# Report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $extraction_rules $setup_corner]
write_spef $stage_dir/${design_name}_after.spef
read_spef -corner $setup_corner $stage_dir/${design_name}_after.spef
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
puts "eco: [count_violations $stage_dir/electrical_after.rpt] slew and capacitance violations after"
write_stage_reports $stage_dir 0
write_layout_image $stage_dir/eco.png
