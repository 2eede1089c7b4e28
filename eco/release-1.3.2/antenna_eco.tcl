# Vitrel-DEM antenna ECO of release 1.3.2
#
# Release 1.3's layout breaks the technology LEF's antenna rules on nets that the GDS check
# (scripts/antenna_gds.py) finds and the database's check does not: there the kit's diode counts as a
# gate as well as a diffusion. On each such net a long wire ends at a small gate. A diode adds only
# its 0.43 um2 of diffusion to the limit, so one net would need a dozen or more; instead a buffer goes
# beside the pins at risk, and the long wire then ends at the buffer's input, whose gate is up to nine
# times that of a register's D pin. The buffer is the smallest of buf_2 to buf_16 whose input gate
# brings the breach's ratio under its limit with the margin below; a breach that even buf_16 can't
# bring under is listed and left. Nets that the check finds at ANTENNA_NEAR of their limit or more are
# taken as breaches too. The stage keeps every start cell where it is, legalizes the new
# cells among them, reroutes the touched nets and their neighbours, and writes fill, parasitics and
# the checks as the tape-out ECO does.

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
package require json
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set base_dir $::env(BASE_DIR)
set margin $::env(ANTENNA_MARGIN)
set near $::env(ANTENNA_NEAR)
set cluster_reach $::env(ANTENNA_CLUSTER_UM)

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
        error "antenna_eco: no cell $name"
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

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the breaches of the start layout, each with its net and its pins at risk
set in [open $::env(BREACHES)]
set report [json::json2dict [read $in]]
close $in
# The nets that the check finds near their limit count too, since another reading of the same rule can put them over
set breaches [dict get $report breaches]
set near_count 0
foreach entry [dict get $report near] {
    if {[dict get $entry ratio] >= $near * [dict get $entry limit]} {
        lappend breaches $entry
        incr near_count
    }
}
puts "antenna_eco: [expr {[llength $breaches] - $near_count}] breaches in the start layout's GDS, and $near_count nets at [format %.0f [expr {100 * $near}]]% of their limit or more"

# Buffers by the gate area of their input, from the kit's cell LEF
set buffer_names {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set gate_areas {}
set in [open $cell_lef]
set macro ""
set pin ""
while {[gets $in line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$macro in $buffer_names && $pin eq "A" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        dict set gate_areas $macro $area
    }
}
close $in
set buffer_cells {}
foreach name $buffer_names {
    find_master $name
    if {![dict exists $gate_areas $name]} {
        error "antenna_eco: $cell_lef gives $name no gate area on A"
    }
    lappend buffer_cells [list $name [dict get $gate_areas $name]]
}
puts "antenna_eco: buffers by input gate area: $buffer_cells"

# Gather each net's pins at risk and the gate area that its worst breach needs
# A buffer on a clock or port net would change a tree or a port, so such a net is left as it is when it is
# under its limit, and stops the stage when it is over
set needs {}
set pins_at_risk {}
set kept_nets {}
foreach breach $breaches {
    set nets [dict get $breach nets]
    if {[llength $nets] != 1} {
        error "antenna_eco: a breach on [dict get $breach layer] has nets {$nets}"
    }
    set net [lindex $nets 0]
    if {![is_data_net [$block findNet $net]]} {
        if {[dict get $breach over]} {
            error "antenna_eco: $net, over its limit on [dict get $breach layer], is not a data net"
        }
        lappend kept_nets [format "%s (%.1f%% of its limit on %s)" [plain_name $net] \
            [expr {100.0 * [dict get $breach ratio] / [dict get $breach limit]}] [dict get $breach layer]]
        continue
    }
    set need [expr {$margin * [dict get $breach measure] / [dict get $breach limit]}]
    if {![dict exists $needs $net] || [dict get $needs $net] < $need} {
        dict set needs $net $need
    }
    foreach pin [dict get $breach pins] {
        dict set pins_at_risk $net $pin 1
    }
}

if {[llength $kept_nets]} {
    puts "antenna_eco: left without a buffer, under their limit but not data nets: [join $kept_nets {, }]"
}

# Remember every cell, its place and its placement status, and the fill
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
puts "antenna_eco: [dict size $before] cells and [llength $fills] fill cells at the start"

# Setup slack of the pins at risk before the edit, at the slow corner on the start layout's estimate
estimate_parasitics -placement
set slow [lindex $corners 0]
set slack_before {}
dict for {net pins} $pins_at_risk {
    foreach pin [dict keys $pins] {
        set path [lindex [find_timing_paths -to [get_pins [plain_name $pin]] -path_delay max -corner $slow] 0]
        dict set slack_before $pin [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
}

remove_fillers
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Put a buffer in front of each cluster of pins at risk on each net
set new_cells {}
set moved_nets {}
set unmet {}
set index 0
set out [open $stage_dir/antenna_buffers.txt w]
puts $out "# buffer cell net gate_needed_um2 gate_um2 pins (setup slack at $slow before, ns)"
set row [expr {round($row_height * $dbu)}]
dict for {net_name pins} $pins_at_risk {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "antenna_eco: no net $net_name"
    }
    # Clusters of pins within the reach of the first pin of each
    set clusters {}
    foreach pin [lsort [dict keys $pins]] {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
            error "antenna_eco: cannot read the pin $pin"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "antenna_eco: no cell $inst_name"
        }
        set iterm [$inst findITerm $mterm_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            error "antenna_eco: $pin is not on $net_name"
        }
        lassign [center [$iterm getBBox]] x y
        set placed 0
        for {set c 0} {$c < [llength $clusters]} {incr c} {
            lassign [lindex $clusters $c] cx cy members
            if {abs($cx - $x) + abs($cy - $y) <= $cluster_reach * $dbu} {
                lappend members $iterm
                lset clusters $c [list $cx $cy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $x $y [list $iterm]]
        }
    }
    # Each cluster's buffer must carry the need on its own: the long wire may reach any of them
    set need [dict get $needs $net_name]
    set choice {}
    foreach entry $buffer_cells {
        lassign $entry name area
        if {$area >= $need} {
            set choice $entry
            break
        }
    }
    if {$choice eq ""} {
        set choice [lindex $buffer_cells end]
        lappend unmet $net_name
    }
    lassign $choice master_name area
    set master [find_master $master_name]
    foreach cluster $clusters {
        lassign $cluster x y members
        set name antenna_buffer_$index
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block ${name}_out]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        # Start it in the row of the first pin's cell, just beside it, and let legalization find free sites
        set box [[[lindex $members 0] getInst] getBBox]
        set bx [expr {max([[$block getCoreArea] xMin], [$box xMin] - [$master getWidth])}]
        $buffer setLocation $bx [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        lappend moved_nets $net
        set names [lmap iterm $members {
            set pin "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            set slack [expr {[dict exists $slack_before "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] ? \
                [dict get $slack_before "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : "none"}]
            format "%s (%s)" $pin $slack
        }]
        puts $out [format "%s %s %s %.3f %.3f %s" $name $master_name [plain_name $net_name] $need $area [join $names " "]]
    }
}
close $out
puts "antenna_eco: $index buffers on [dict size $pins_at_risk] nets, listed in $stage_dir/antenna_buffers.txt"
if {[llength $unmet]} {
    puts "antenna_eco: [llength $unmet] nets need more gate than buf_16 gives: [join [lmap n $unmet {plain_name $n}] { }]"
}

# Legalize the new cells among the locked start cells
set_npc_padding
set_placement_padding -instances [concat {*}[lmap inst $new_cells {get_cells [plain_name [$inst getName]]}]] -left 1 -right 1
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
set targets {}
foreach inst $new_cells {
    dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
set worst 0
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set worst [expr {max($worst, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts [format "antenna_eco: new cells legalized, the farthest %.1f um from its start" [um $worst]]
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
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 0]} {
        puts "antenna_eco: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "antenna_eco: $moved start cells moved"
}

# Release the touched nets and the data nets of the start cells within 2 um of a new cell
set touched {}
set classes {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
            dict set classes [$net getName] [expr {[dict exists $start_nets [$net getName]] ? "moved_load" : "new"}]
        }
    }
}
set halo [expr {2 * $dbu}]
set windows [lmap inst $new_cells {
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
puts "antenna_eco: [dict size $touched] nets released for rerouting, listed in $stage_dir/released_nets.txt"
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
    error "antenna_eco: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
}
puts "antenna_eco: every connected net is routed"
write_db $stage_dir/routed.odb

# Fill the gaps again, keeping the start's fill cells by name where they stand
filler_placement -prefix ECO3_FILL_ $fill_masters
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
puts "antenna_eco: [dict size $kept] fill cells kept, [llength $dropped] removed, $added_fill new ones in the gaps beside new cells"
set_placement_padding -instances [concat {*}[lmap inst $new_cells {get_cells [plain_name [$inst getName]]}]] -left 0 -right 0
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
write_stage_reports $stage_dir 0
write_corner_slack $stage_dir/slack_after.rpt

# Setup slack of the buffered pins after the edit, on extracted wires
set out [open $stage_dir/antenna_buffers_slack.txt w]
foreach inst $new_cells {
    set pins [get_pins -of_objects [get_nets [plain_name [[[$inst findITerm X] getNet] getName]]] -filter "direction == input"]
    foreach corner $corners {
        set path [lindex [find_timing_paths -to $pins -path_delay max -corner $corner] 0]
        set setup [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        set path [lindex [find_timing_paths -to $pins -path_delay min -corner $corner] 0]
        set hold [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        puts $out "[plain_name [$inst getName]] $corner setup $setup hold $hold"
    }
}
close $out

# Fail on any pin over its slew or load limit, with the test ports released as sign-off has them
# The tied wmask0 pins keep the macro's 0.04 ns limit, which sign-off replaces with the SDC's.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical.rpt
set in [open $stage_dir/electrical.rpt]
set violations 0
foreach line [split [read $in] \n] {
    if {[regexp {VIOLATED} $line] && ![regexp {/wmask0\[} $line]} {
        incr violations
    }
}
close $in
if {$violations} {
    error "antenna_eco: $violations slew and load violations after the ECO, listed in $stage_dir/electrical.rpt"
}
puts "antenna_eco: no pin over its slew or load limit at any corner, the tied wmask0 pins aside"
write_layout_image $stage_dir/final.png
