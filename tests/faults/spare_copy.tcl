# Spare groups on a copy of a final database

foreach name {INPUT_ODB OUTPUT_DIR SPARE_PITCH SPARE_FAULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_copy: FAIL: $name is not set"
        exit 1
    }
}
source flow/config.tcl
source scripts/spares.tcl
set fault $::env(SPARE_FAULT)
if {$fault ni {none clocked unnamed tied_register removed_group output_used}} {
    puts "spare_copy: FAIL: unknown fault $fault"
    exit 1
}
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
lassign [split_flops $block] registers spares
if {[llength $spares]} {
    puts "spare_copy: FAIL: $::env(INPUT_ODB) holds spare flops already"
    exit 1
}

# Choose one place a grid square, at the register nearest the square's centre
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]
set squares {}
foreach inst $registers {
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    lassign $key column row
    set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set centre_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {![dict exists $squares $key] || $distance < [lindex [dict get $squares $key] 0]} {
        dict set squares $key [list $distance $x $y]
    }
}
set places [lmap key [lsort [dict keys $squares]] {lrange [dict get $squares $key] 1 2}]
if {[info exists ::env(SPARE_LIMIT)] && $::env(SPARE_LIMIT) ne ""} {
    set places [lrange $places 0 [expr {$::env(SPARE_LIMIT) - 1}]]
}

# Add one group at each place, every input on the group's own LO net
set tie_master [$db findMaster $spare_tie_master]
set new_nets {}
set number 0
foreach place $places {
    set group [format %02d $number]
    incr number
    lassign $place x y
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm LO] connect $low
    dict for {kind master_name} $spare_kinds {
        set name spare_${group}_$kind
        if {$fault eq "unnamed" && $group eq "00" && $kind eq "flop"} {
            set name extra_00_flop
        }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $iterm connect $low
            }
        }
    }
    lappend new_nets $low
}
puts "spare_copy: added [llength $places] groups on a pitch of $::env(SPARE_PITCH) um"

# Make the fault: a spare flop on the nearest register's clock net, a register on a tie, a spare driving another, or
# the groups around a register removed
set flop [$block findInst spare_00_flop]
if {$fault eq "clocked"} {
    lassign [$flop getLocation] x y
    set nearest ""
    foreach inst $registers {
        lassign [$inst getLocation] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set register $inst
        }
    }
    set clock_net [[flop_clock_iterm $register] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock_net
    puts "spare_copy: spare_00_flop/CLK moved onto [$clock_net getName], the clock net of [$register getName]"
} elseif {$fault eq "tied_register"} {
    set register [lindex $registers [lsearch -regexp [lmap inst $registers {$inst getName}] {^[A-Za-z_][A-Za-z0-9_]*$}]]
    set tie [odb::dbInst_create $block $tie_master fault_tie]
    $tie setLocation {*}[$register getLocation]
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block fault_tie_low]
    [$tie findITerm LO] connect $low
    set clock_pin [flop_clock_iterm $register]
    $clock_pin disconnect
    $clock_pin connect $low
    lappend new_nets $low
    puts "spare_copy: [$register getName]/[[$clock_pin getMTerm] getName] moved onto the tie net fault_tie_low"
} elseif {$fault eq "output_used"} {
    set used [odb::dbNet_create $block spare_00_used]
    [[$block findInst spare_00_inv] findITerm Y] connect $used
    [[$block findInst spare_00_buf] findITerm A] disconnect
    [[$block findInst spare_00_buf] findITerm A] connect $used
    lappend new_nets $used
    puts "spare_copy: spare_00_inv/Y drives spare_00_buf/A on the net spare_00_used"
} elseif {$fault eq "removed_group"} {
    set register [lindex $registers [expr {[llength $registers] / 2}]]
    lassign [$register getLocation] x y
    set removed {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName]]} continue
        lassign [$inst getLocation] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) <= 2 * $pitch} {
            lappend removed [$inst getName]
        }
    }
    foreach name $removed {
        odb::dbInst_destroy [$block findInst $name]
    }
    set kept {}
    foreach net $new_nets {
        if {[llength [$net getITerms]]} {
            lappend kept $net
        }
    }
    set new_nets $kept
    puts "spare_copy: removed [llength $removed] spare cells within [expr {2 * $pitch / $dbu}] um of [$register getName]"
}

# Legalize the new cells with every other cell locked
remove_fillers
set_placement_padding -masters $tie_cell -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(spare_|extra_|fault_tie)} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
file mkdir $::env(OUTPUT_DIR)
write_db $::env(OUTPUT_DIR)/vitrel_dem.odb
write_verilog $::env(OUTPUT_DIR)/vitrel_dem.v

# Write star parasitics for every new net, to append to a corner's SPEF
set out [open $::env(OUTPUT_DIR)/spare_nets.spef w]
foreach net $new_nets {
    set driver [$net getFirstOutput]
    set driver_pin "[[$driver getInst] getName]:[[$driver getMTerm] getName]"
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lappend loads "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
        }
    }
    puts $out "\n*D_NET [$net getName] [format %.4f [expr {0.001 * ([llength $loads] + 1)}]]\n*CONN\n*I $driver_pin O"
    foreach load $loads {
        puts $out "*I $load I"
    }
    puts $out "*CAP\n1 $driver_pin 0.001"
    set index 1
    foreach load $loads {
        puts $out "[incr index] $load 0.001"
    }
    puts $out "*RES"
    set index 0
    foreach load $loads {
        puts $out "[incr index] $driver_pin $load 0.001"
    }
    puts $out "*END"
}
close $out
puts "spare_copy: wrote $::env(OUTPUT_DIR) with [llength $new_nets] new nets' parasitics"
