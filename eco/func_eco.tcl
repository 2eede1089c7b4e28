# Vitrel-DEM functional ECO

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
source flow/scan_chains.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set base_dir $::env(BASE_DIR)
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_ring_"}]

read_db $base_dir/$design_name.odb
read_corners $corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_layer_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
carry_hold_buffers $base_dir/$design_name.odb $stage_dir

# Remember every cell, its place and its placement status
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
puts "eco_func: [dict size $before] cells and [llength $fills] fill cells in release 1.1"

# Take the fill out, so that the new cells find free sites
remove_fillers

# Start incremental global routing ahead of every edit. With ECO_LATE_INCREMENTAL set it starts after the last edit
# instead, and the nets to reroute are then marked one by one: the router's list of changed nets kept a net that an
# edit had destroyed and crashed on it at the end of incremental routing (signal 11 in updateDirtyRoutes).
# With ECO_LATE_INCREMENTAL set, the global routing of the nets to reroute takes every other net's wires as
# obstructions, which already hold the detailed router's margin on their tracks, so the adjustments are halved: with
# the flow's, it sent nets of the carrier recovery and frame sync round detours of millimetres (run r30).
set late_incremental [info exists ::env(ECO_LATE_INCREMENTAL)]
set adjustments [expr {$late_incremental ? {met1 0.2 met2 0.15 met3 0.05 met4 0.05} : {met1 0.45 met2 0.35 met3 0.1 met4 0.1}}]
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {!$late_incremental} {
    global_route -start_incremental
}

# Patch commands that the cone comparison writes
set new_cells {}
set old_nets {}
set tie_count 0
set net_count 0

# Find an instance by its netlist name; the database keeps the brackets of a register's name escaped
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_func: no instance $name in the database"
    }
    return $inst
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_func: no cell $name"
    }
    return $master
}

# Return the database net of a patch reference, creating new nets and tie cells as needed
proc patch_net {reference near} {
    global new_cells tie_count tie_cell
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net - name {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${name}_$pin]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco_func: no connected port $name"
            }
            return [$bterm getNet]
        }
        const {
            # Give each constant load a tie cell of its own beside it, as the release's tie split did
            set tie [odb::dbInst_create $block [find_master $tie_cell] ${::eco_prefix}tie_$tie_count]
            incr tie_count
            lappend new_cells $tie
            set net [odb::dbNet_create $block [$tie getName]_$name]
            [$tie findITerm $name] connect $net
            return $net
        }
        default {
            error "eco_func: unknown reference $reference"
        }
    }
}

proc add_gate {name master_name connections} {
    global new_cells
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master_name] $name]
    lappend new_cells $inst
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [patch_net $reference $inst]
    }
}

# Disconnect a pin and connect it to its new cone, together with the same pin of the instance's clones
proc reconnect {name pin reference} {
    global old_nets
    set block [ord::get_db_block]
    set net [patch_net $reference {}]
    set original [find_inst $name]
    set targets [list $original]
    set clone_prefix [$original getName]_clone
    foreach inst [$block getInsts] {
        if {[string first $clone_prefix [$inst getName]] == 0} {
            lappend targets $inst
        }
    }
    foreach inst $targets {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend old_nets $old
            $iterm disconnect
        }
        $iterm connect $net
        puts "eco_func: [$inst getName]/$pin moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
    }
}

proc reconnect_port {name reference} {
    global old_nets
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [patch_net $reference {}]
    if {[$bterm getNet] ne "NULL"} {
        lappend old_nets [$bterm getNet]
        $bterm disconnect
    }
    $bterm connect $net
}

# Add a register as the scan twin of its cell, on the clock, reset and scan enable nets of an existing register,
# and stitch it into its tree's chain ahead of the chain's last flop
proc add_register {name master_name connections} {
    global new_cells scan_twins added_registers
    set block [ord::get_db_block]
    regexp {^(.*)_([0-9]+)$} $master_name -> base drive
    if {![dict exists $scan_twins $base]} {
        error "eco_func: no scan twin for $master_name"
    }
    set inst [odb::dbInst_create $block [find_master [dict get $scan_twins $base]_$drive] $name]
    lappend new_cells $inst
    lappend added_registers $inst
    set like {}
    foreach {pin reference} $connections {
        if {[lindex $reference 0] eq "like"} {
            set like [find_inst [lindex $reference 1]]
            [$inst findITerm $pin] connect [[$like findITerm $pin] getNet]
        } else {
            [$inst findITerm $pin] connect [patch_net $reference $inst]
        }
    }
    if {$like eq {}} {
        error "eco_func: $name has no register to take its clock from"
    }
    set last [chain_last_flop $like]
    set scan_in [[$last findITerm SCD] getNet]
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect [[$last findITerm SCE] getNet]
    [$last findITerm SCD] disconnect
    [$last findITerm SCD] connect [[$inst findITerm Q] getNet]
    puts "eco_func: $name added on [[[$inst findITerm CLK] getNet] getName], in the scan chain ahead of [$last getName]"
}

# Return the last flop of the chain that holds a register, from the release's chain definition
proc chain_last_flop {register} {
    set in [open $::env(SCAN_CHAINS)]
    set chain {}
    set last {}
    set found 0
    foreach line [split [read $in] \n] {
        if {[string match "chain *" $line]} {
            if {$found} break
            set last {}
            continue
        }
        if {[llength $line] == 3} {
            set last [lindex $line 2]
            if {$last eq [plain_name [$register getName]]} {
                set found 1
            }
        }
    }
    close $in
    if {!$found} {
        error "eco_func: [$register getName] is on no chain of $::env(SCAN_CHAINS)"
    }
    return [find_inst $last]
}

# With ECO_DEEP_SWEEP set, the next register's scan input is also found behind buffers on the output, and those
# buffers are left to the dead-logic sweep, as are clock gates that clock nothing any more. Without it a register
# whose output reached the next scan input through a buffer left the chain open.
set deep_sweep [info exists ::env(ECO_DEEP_SWEEP)]

proc remove_register {name} {
    global old_nets deep_sweep
    set inst [find_inst $name]
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    set nets [list $output]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                $iterm disconnect
                $iterm connect $scan_in
            } elseif {$deep_sweep && [$iterm getIoType] eq "INPUT" && \
                    [regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [[[$iterm getInst] getMaster] getName]]} {
                foreach out_iterm [[$iterm getInst] getITerms] {
                    if {[$out_iterm getIoType] eq "OUTPUT" && [$out_iterm getNet] ne "NULL"} {
                        lappend nets [$out_iterm getNet]
                        lappend old_nets [$out_iterm getNet]
                    }
                }
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend old_nets $net
        }
    }
    odb::dbInst_destroy $inst
    puts "eco_func: register $name removed"
}

# Apply the patch
set added_registers {}
source $::env(ECO_PATCH)
puts "eco_func: [llength $new_cells] cells added by the patch, [llength $added_registers] of them registers"

# Remove the cells that drive nothing any more, walking back from the disconnected nets
# Antenna diodes on a net that loses every other pin go with it.
proc net_is_dead {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set removed {}
set removed_nets 0
set queue [lmap net $old_nets {$net getName}]
set old_net_names $queue
set queued_names {}
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    lappend queued_names $net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![net_is_dead $net]} continue

    # Remove the diodes, then the driver if none of its outputs is used
    set driver {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT"} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        } else {
            set driver $inst
        }
    }
    if {$driver eq {}} {
        odb::dbNet_destroy $net
        incr removed_nets
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [is_flop_master [$master getName]]} continue
    if {[string match *clkp* [$master getName]] && !$deep_sweep} continue
    set live 0
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $output ne "NULL" && ![net_is_dead $output]} {
            set live 1
        }
    }
    if {$live} continue
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial] || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            lappend queue [$pin_net getName]
        } else {
            lappend outputs [$pin_net getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach output_name $outputs {
        set output [$block findNet $output_name]
        foreach iterm [$output getITerms] {
            set inst [$iterm getInst]
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $output
        incr removed_nets
    }
}
set out [open $stage_dir/removed_cells.txt w]
foreach entry $removed {
    puts $out [join $entry " "]
}
close $out
puts "eco_func: [llength $removed] cells and $removed_nets nets removed as dead logic, listed in $stage_dir/removed_cells.txt"

# Drop the removed hold buffers from the hold buffer list
set in [open $stage_dir/hold_buffers.txt]
set hold_names [split [string trim [read $in]] \n]
close $in
set removed_names [lmap entry $removed {lindex $entry 0}]
set out [open $stage_dir/hold_buffers.txt w]
foreach name $hold_names {
    if {[lsearch -exact $removed_names $name] < 0} {
        puts $out $name
    }
}
close $out

# Place each new cell at the centroid of the pins it connects to, repeated so that chains of new cells settle
set new_names [lmap inst $new_cells {$inst getName}]
foreach pass {1 2 3 4} {
    foreach inst $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {$pass == 1 && [lsearch -exact $new_names [$other_inst getName]] >= 0} continue
                if {[$other_inst getPlacementStatus] eq "NONE" && $pass > 1} continue
                lappend points [$other_inst getLocation]
            }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}

# Repair slew and load on the new cells' nets, touching no start cell
# Synthesis sized the copied gates for pin loads alone, and in the first run a nor3_1 drove ten loads at 1.96 ns of
# slew at ss. The start cells and every net that no new cell touches are kept from the repair, which may resize the
# new cells and buffer their nets.
estimate_parasitics -placement
set new_cell_names [lmap inst $new_cells {plain_name [$inst getName]}]
set new_net_names {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set new_net_names [plain_name [$net getName]] 1
        }
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_cell_names]
unset_dont_touch [get_nets [dict keys $new_net_names]]
# Let the repair place buffers ahead of start cells on the nets that new cells drive, and keep it off the nets that
# start cells drive, so that no start cell is resized
if {[info exists ::env(ECO_BUFFER_START_LOADS)]} {
    set new_cell_set {}
    foreach name $new_cell_names {
        dict set new_cell_set $name 1
    }
    set start_loads {}
    set start_driven {}
    foreach net_name [dict keys $new_net_names] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
        }
        if {$net eq "NULL"} {
            error "eco_func: no net $net_name in the database"
        }
        set driver_is_new 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $new_cell_set [plain_name [[$iterm getInst] getName]]]} {
                set driver_is_new 1
            }
        }
        if {!$driver_is_new} {
            lappend start_driven $net_name
            continue
        }
        foreach iterm [$net getITerms] {
            set name [plain_name [[$iterm getInst] getName]]
            if {[$iterm isInputSignal] && ![dict exists $new_cell_set $name]} {
                dict set start_loads $name 1
            }
        }
    }
    puts "eco_func: [dict size $start_loads] start cells on nets of new drivers may get a buffer ahead of them, [llength $start_driven] nets of start drivers kept"
    unset_dont_touch [get_cells [dict keys $start_loads]]
    set_dont_touch [get_nets $start_driven]
}
set repair_cells [instances_added {repair_design -slew_margin 20 -cap_margin 20}]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $repair_cells {
    set inst [find_inst $name]
    lappend new_cells $inst
    lappend new_names [$inst getName]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
        error "eco_func: repair resized the start cell $name"
    }
}
puts "eco_func: [llength $repair_cells] buffers added on the new cells' nets by slew and load repair"

# Legalize the new cells around the locked start cells
set_npc_padding
# ECO_NEW_CELL_PADDING (sites on each side, 1 if unset) spreads the new cells: packed at one site, they took parts of
# the carrier recovery to 0.93 of the area in 25 um squares, where detailed routing kept 3,473 of its 4,335 violations
# after six iterations (run r29, trial 8)
set new_padding [expr {[info exists ::env(ECO_NEW_CELL_PADDING)] ? $::env(ECO_NEW_CELL_PADDING) : 1}]
set_placement_padding -instances [concat {*}[lmap inst $new_cells {get_cells [plain_name [$inst getName]]}]] \
    -left $new_padding -right $new_padding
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
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "eco_func: new cells legalized, the farthest %.1f um from its centroid" $worst]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
global_connect

# Time the new cells on estimated wires and delay any new path that misses hold
# The old nets keep their extracted parasitics; only the nets of new cells are estimated.
set new_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set new_nets [$net getName] $net
        }
    }
}
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $base_dir/${design_name}_$corner.spef
}

# Repair setup on the new cells' paths, touching no start cell and no net that a start cell drives, and legalize
# what the repair adds
if {[info exists ::env(ECO_REPAIR_SETUP)]} {
    set new_cell_set {}
    foreach inst $new_cells {
        dict set new_cell_set [plain_name [$inst getName]] 1
    }
    set new_driven {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set new_driven [plain_name [$net getName]] 1
            }
        }
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells [dict keys $new_cell_set]]
    unset_dont_touch [get_nets [dict keys $new_driven]]
    set setup_cells [instances_added {repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal}]
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
            error "eco_func: setup repair resized the start cell $name"
        }
    }
    foreach name $setup_cells {
        lappend new_cells [find_inst $name]
    }
    puts "eco_func: [llength $setup_cells] buffers added by setup repair on the new cells' paths"
    set_placement_padding -instances [concat {*}[lmap inst $new_cells {get_cells [plain_name [$inst getName]]}]] \
        -left $new_padding -right $new_padding
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
        }
    }
    global_connect
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $base_dir/${design_name}_$corner.spef
    }
}
set endpoints {}
foreach inst $new_cells {
    if {[is_flop_master [[$inst getMaster] getName]]} {
        lappend endpoints [get_pins [plain_name [$inst getName]]/D]
    }
}
foreach line [split [string trim [exec cat $::env(ECO_PATCH)]] \n] {
    if {[lindex $line 0] eq "reconnect"} {
        lappend endpoints [get_pins [lindex $line 1]/[lindex $line 2]]
    }
}
set delayed {}
foreach pin $endpoints {
    set worst_hold 1e9
    set worst_setup 1e9
    foreach corner $corners {
        # Read each slack before the next search, which frees the last one's paths. A pin tied to a constant, such
        # as a dropped reset, has no path.
        set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
        set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
        set paths [find_timing_paths -to $pin -path_delay max -corner $corner]
        set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
        if {$hold ne ""} {set worst_hold [expr {min($worst_hold, $hold)}]}
        if {$setup ne ""} {set worst_setup [expr {min($worst_setup, $setup)}]}
    }
    puts [format "eco_func: endpoint %-50s setup %8.3f hold %8.3f" [get_full_name $pin] $worst_setup $worst_hold]
    if {$worst_setup < 0} {
        error "eco_func: [get_full_name $pin] misses setup by [expr {-$worst_setup}] ns"
    }
    if {$worst_hold < 0.05} {
        set pin_path [get_full_name $pin]
        set slash [string last / $pin_path]
        set inst [find_inst [string range $pin_path 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
        lassign [$inst getLocation] x y
        set buffer [buffer_pins [list $iterm] sky130_fd_sc_hd__dlygate4sd3_1 ${eco_prefix}hold_[llength $delayed] [list $x $y] SIGNAL]
        lappend delayed $buffer
        lappend new_cells $buffer
    }
}
if {[llength $delayed]} {
    record_hold_buffers $stage_dir/hold_buffers.txt [lmap inst $delayed {$inst getName}]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -instances [concat {*}[lmap inst $delayed {get_cells [plain_name [$inst getName]]}]] -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
        }
    }
    global_connect
}
puts "eco_func: [llength $delayed] hold delay cells added"

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 0]} {
        puts "eco_func: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco_func: $moved start cells moved"
}

# Reroute every net that touches a new cell or lost a pin, and the data nets of the new cells' neighbours
# A new cell beside an old one can leave that cell's pins without an access point among the old wires (DRT-1231).
# Clock, reset and port nets of the neighbours keep their wires: rerouting them would move the trees' timing, and
# in the first trial it gave clk_ring and clk_scan antenna violations.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# With ECO_LATE_INCREMENTAL set, also every net that lost the pin of a removed cell, not only the nets that the
# patch disconnected
foreach net_name [expr {$late_incremental ? [lsort -unique $queued_names] : $old_net_names}] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        dict set touched $net_name $net
    }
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

set margin [expr {2 * $dbu}]
set windows [lmap inst $new_cells {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set box [$other getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 > $wx1 || $x1 < $wx0 || $y0 > $wy1 || $y1 < $wy0} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_data_net $net]} {
                dict set touched [$net getName] $net
            }
        }
        break
    }
}
# With ECO_LATE_INCREMENTAL set, also every net, clock nets among them, whose wires on li1, met1 or met2, or vias
# between them, come within 2 um of a new cell. Release 1.3's wires ran over the fill that the new cells replaced;
# with them kept and the new nets routed, detailed routing began at 17,539 violations and still had 4,873 after five
# iterations (run r29, trial 6), and these wires are the first suspect.
if {$late_incremental} {
    set reach [expr {2 * $dbu}]
    set bucket [expr {10 * $dbu}]
    set cell_boxes {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
            for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
                dict lappend cell_boxes "$gx $gy" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set low_layers {li1 met1 met2}
    set crossing 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        set near 0
        while {!$near && [$itr getNextPath $path]} {
            while {!$near && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} continue
                } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
                    continue
                }
                set box [$shape getBox]
                set sx0 [$box xMin]
                set sy0 [$box yMin]
                set sx1 [$box xMax]
                set sy1 [$box yMax]
                for {set gx [expr {$sx0 / $bucket}]} {!$near && $gx <= $sx1 / $bucket} {incr gx} {
                    for {set gy [expr {$sy0 / $bucket}]} {!$near && $gy <= $sy1 / $bucket} {incr gy} {
                        if {![dict exists $cell_boxes "$gx $gy"]} continue
                        foreach cell_box [dict get $cell_boxes "$gx $gy"] {
                            lassign $cell_box x0 y0 x1 y1
                            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                                set near 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$near} {
            dict set touched [$net getName] $net
            incr crossing
        }
    }
    puts "eco_func: $crossing more nets to reroute, whose wires come within 2 um of a new cell"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $stage_dir/rerouted_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
puts "eco_func: [dict size $touched] nets to reroute, listed in $stage_dir/rerouted_nets.txt"
if {$late_incremental} {
    # Every edit is made: route the nets to reroute, and those alone, globally. Incremental routing started this late
    # rerouted none of them (GRT-0009: "rerouting 0 nets"): the old nets kept release 1.3's guides and the nets of
    # the new cells got none, so that detailed routing left 3,126 nets without a wire (run r29, trial 5). The wires
    # of the other nets stay, and the global router counts them as obstructions. Routing globally only the nets that
    # had no guide or a pin on a new cell, around the wires of the others, began detailed routing at 20,552
    # violations, against 17,539 with all of them (trials 7 and 6).
    write_db $stage_dir/edited.odb
    dict for {name net} $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            puts "eco_func: net $name to reroute has fewer than two pins"
        }
        grt::add_net_to_route $net
    }
    global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
    set unguided {}
    dict for {name net} $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "eco_func: [llength $unguided] nets to reroute have no guide, among them [lrange $unguided 0 9]"
    }
    puts "eco_func: [dict size $touched] nets routed globally, each with guides"
    # How far each signal net's guides reach beyond its pins' box, as a measure of detours
    set reach {}
    dict for {name net} $touched {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
        set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
        set boxes [concat $boxes [lmap guide [$net getGuides] {$guide getBox}]]
        set pins [lrange $boxes 0 [llength [$net getITerms]]-1]
        set span {}
        foreach group [list $pins $boxes] {
            lappend span [expr {[tcl::mathfunc::max {*}[lmap b $group {$b xMax}]] - [tcl::mathfunc::min {*}[lmap b $group {$b xMin}]] \
                + [tcl::mathfunc::max {*}[lmap b $group {$b yMax}]] - [tcl::mathfunc::min {*}[lmap b $group {$b yMin}]]}]
        }
        lappend reach [list $name [expr {([lindex $span 1] - [lindex $span 0]) / double($dbu)}]]
    }
    set reach [lsort -real -decreasing -index 1 $reach]
    set out [open $stage_dir/guide_reach.txt w]
    foreach entry $reach {
        puts $out [format "%-60s %8.1f" {*}$entry]
    }
    close $out
    set far 0
    foreach entry $reach {
        if {[lindex $entry 1] > 60.0} {
            incr far
        }
    }
    puts "eco_func: $far nets with guides more than 60 um beyond their pins' box, at most [lindex $reach 0 1] um, listed in $stage_dir/guide_reach.txt"
} else {
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
}

# Route in detail and repair antennas
set route_args [list -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
# With ECO_LATE_INCREMENTAL set, the routed database is written here with the list of the release's fill cells and
# of the new cells, and antennas are repaired in a session of its own (eco/func_eco_diodes.tcl), by diodes of the
# ECO's own placing, since repair_antennas stopped on signal 11 (in RepairAntennas::setDiodeLoc) on this database, in
# this session and in a fresh one. The fill and views follow in a third session (eco/func_eco_resume.tcl).
if {$late_incremental} {
    set open_nets {}
    dict for {name net} $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend open_nets $name
        }
    }
    if {[llength $open_nets]} {
        error "eco_func: [llength $open_nets] rerouted nets have no wire after detailed routing, among them [lrange $open_nets 0 9]"
    }
    puts "eco_func: every rerouted net has a wire"
    set out [open $stage_dir/routed_state.tcl w]
    puts $out [list set fills $fills]
    puts $out [list set new_cell_names [lmap inst $new_cells {$inst getName}]]
    close $out
    write_db $stage_dir/routed_first.odb
    puts "eco_func: detailed routing written to $stage_dir/routed_first.odb"
    exit
}
source eco/func_eco_finish.tcl
