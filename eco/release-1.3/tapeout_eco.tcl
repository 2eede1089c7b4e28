# Vitrel-DEM tape-out ECO

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
source flow/scan_chains.tcl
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
        error "eco_tapeout: no cell $name"
    }
    return $master
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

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
puts "eco_tapeout: [dict size $before] cells and [llength $fills] fill cells in the start layout"
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Take the fill out, so that the new cells find free sites
remove_fillers

# Start incremental global routing ahead of every edit
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set new_cells {}
set moved_nets {}

# Drive every switching SRAM input from a buffer beside its pin
# The web0 and wmask0 pins keep their tie cells. Each buffer starts just outside the halo, level with its pin, and
# legalization puts it in the nearest free sites.
set drive_master [find_master sky130_fd_sc_hd__buf_6]
set drive_buses {addr0 addr1 din0 csb0 csb1}
set halo [expr {round($macro_halo * $dbu)}]
set gap [expr {round(0.5 * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set width [$drive_master getWidth]
set core [$block getCoreArea]
set drivers {}
set out [open $stage_dir/sram_drivers.txt w]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regsub {\[.*$} $pin {}] ni $drive_buses} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "eco_tapeout: [$macro getName]/$pin is not connected"
        }

        # Insert the buffer between the net and the pin
        set name sram_drive_[llength $drivers]
        set buffer [odb::dbInst_create $block $drive_master $name]
        set drive_net [odb::dbNet_create $block ${name}_out]
        $iterm disconnect
        $iterm connect $drive_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $drive_net
        lappend moved_nets $net
        lappend drivers $buffer
        lappend new_cells $buffer

        # Start it outside the halo on the pin's edge
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set edges [list \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
        switch $edge {
            west  {set x [expr {[$box xMin] - $halo - $gap - $width}]; set y [expr {$y - $row / 2}]}
            east  {set x [expr {[$box xMax] + $halo + $gap}]; set y [expr {$y - $row / 2}]}
            south {set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $halo - $gap - $row}]}
            north {set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $halo + $gap}]}
        }
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $row))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $out [format "%s %s/%s %s %.2f %.2f" $name [plain_name [$macro getName]] $pin $edge [um $x] [um $y]]
    }
}
close $out
puts "eco_tapeout: [llength $drivers] SRAM input buffers added, listed in $stage_dir/sram_drivers.txt"

# Choose the spare group sites
# Every functional register must lie within the plan's reach of a group, a longer one inside the macro channels, which
# hold no spares. Sites are taken greedily from a grid over the rows, each time the one that covers most registers
# not yet covered, and then the farthest from the chosen ones until the plan's count is reached. A site keeps its
# group's footprint clear of the halos and the channel blockages.
set spare_reach 170.0
set spare_channel_reach 410.0
set spare_groups_min 45
set spare_groups_max 60
set site_pitch 30.0
set bin_size 10.0
set footprint_x 8.0
set footprint_y 5.0

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$macro_halo + 1.0}]
        lappend keepouts [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
            [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    }
}
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set channel [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend channels $channel
    lassign $channel x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
}

proc in_channel {x y} {
    foreach channel $::channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set register_bins {}
set register_count 0
set channel_count 0
foreach inst [$block getInsts] {
    if {![is_flop_master [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr register_bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    incr register_count
    incr channel_count [in_channel $x $y]
}

# Sum the cell area in 10 um bins, so that a site needs room for its group
set used_bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set bin [list [expr {int([um [expr {([$box xMin] + [$box xMax]) / 2}]] / $bin_size)}] \
        [expr {int([um [expr {([$box yMin] + [$box yMax]) / 2}]] / $bin_size)}]]
    dict set used_bins $bin [expr {[dict exists $used_bins $bin] ? [dict get $used_bins $bin] : 0.0} + [um [$box getDX]] * [um [$box getDY]]]
}

proc free_area {x y} {
    global used_bins bin_size
    set free 0.0
    for {set bx [expr {int(($x - 15.0) / $bin_size)}]} {$bx <= int(($x + 15.0) / $bin_size)} {incr bx} {
        for {set by [expr {int(($y - 10.0) / $bin_size)}]} {$by <= int(($y + 10.0) / $bin_size)} {incr by} {
            set used [expr {[dict exists $used_bins [list $bx $by]] ? [dict get $used_bins [list $bx $by]] : 0.0}]
            set free [expr {$free + max(0.0, $bin_size * $bin_size - $used)}]
        }
    }
    return $free
}

# With SPARE_FREE_SITES set to 1, a site must have free row spans for all nine cells of a group within 15 um of its
# centre, and each cell of a group goes to the free row span nearest its place in the group's three rows, two sites clear of
# every placed cell, SRAM buffer and earlier spare, and outside the keep-outs, so that legalization has no reason to
# move it: on a layout with fuller rows than release 1.2's, legalization moved spares out of the plan's reach (run
# r30).
set free_sites [expr {[info exists ::env(SPARE_FREE_SITES)] && $::env(SPARE_FREE_SITES)}]
if {$free_sites} {
    set site_dbu [expr {round($site_width * $dbu)}]
    set clear [expr {2 * $site_dbu}]
    set row_spans {}
    set row_starts {}
    foreach row_obj [$block getRows] {
        set box [$row_obj getBBox]
        dict set row_spans [$box yMin] {}
        dict lappend row_starts [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set row_ys [lsort -integer [dict keys $row_spans]]
    # Rows stand one row height apart from the lowest; a span is noted in each row that it overlaps
    set row_first [lindex $row_ys 0]
    proc take_span {x0 y0 x1 y1} {
        global row_spans row_first row
        set index [expr {max(0, ($y0 - $row_first) / $row)}]
        for {set ry [expr {$row_first + $index * $row}]} {$ry < $y1} {incr ry $row} {
            if {$ry + $row <= $y0 || ![dict exists $row_spans $ry]} continue
            dict lappend row_spans $ry [list $x0 $x1]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            take_span [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        } else {
            take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        take_span [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    # The nearest free place in a row for a cell of this width, or {} if there is none within reach of x; rows at one
    # height may stand in several pieces between macros
    proc free_in_row {ry x width reach} {
        global row_spans row_starts site_dbu clear
        set spans [lsort -integer -index 0 [dict get $row_spans $ry]]
        set best {}
        foreach piece [dict get $row_starts $ry] {
            lassign $piece rx0 rx1
            set gap_start $rx0
            foreach span [concat $spans [list [list $rx1 $rx1]]] {
                lassign $span sx0 sx1
                if {$sx1 <= $rx0 && $sx0 < $rx1} continue
                set sx0 [expr {min($sx0, $rx1)}]
                set lo [expr {$gap_start + ($gap_start > $rx0 ? $clear : 0)}]
                set hi [expr {$sx0 - ($sx0 < $rx1 ? $clear : 0) - $width}]
                if {$hi >= $lo} {
                    set want [expr {min(max($x, $lo), $hi)}]
                    set want [expr {$rx0 + (($want - $rx0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                    if {$want > $hi} {
                        set want [expr {$rx0 + (($hi - $rx0) / $site_dbu) * $site_dbu}]
                    }
                    if {$want >= $lo && abs($want - $x) <= $reach && ($best eq "" || abs($want - $x) < abs($best - $x))} {
                        set best $want
                    }
                }
                set gap_start [expr {max($gap_start, $sx1)}]
                if {$gap_start >= $rx1} break
            }
        }
        return $best
    }
    # Whether all nine cells of a group find free spans within 15 um and four rows of a site, taken in turn
    proc group_fits {x y} {
        global row_spans spare_kinds tie_cell row
        set saved $row_spans
        set fits 1
        foreach master_name [concat [dict values $spare_kinds] $tie_cell] {
            set width [[[ord::get_db] findMaster $master_name] getWidth]
            if {[catch {free_spot $x $y $width 15.0 4} spot]} {
                set fits 0
                break
            }
            lassign $spot fx fy
            take_span $fx $fy [expr {$fx + $width}] [expr {$fy + $row}]
        }
        set row_spans $saved
        return $fits
    }
    proc free_spot {x y width reach_um rows} {
        global row_ys row
        set reach [expr {round($reach_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set best {}
        set best_cost 0
        foreach ry $row_ys {
            if {abs($ry - $y) > $rows * $row} continue
            set fx [free_in_row $ry $x $width $reach]
            if {$fx eq ""} continue
            set cost [expr {abs($fx - $x) + abs($ry - $y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $fx $ry]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "eco_tapeout: no free row span near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um for a spare cell"
        }
        return $best
    }
}
set spare_kinds {
    flop  sky130_fd_sc_hd__dfrtp_2
    inv   sky130_fd_sc_hd__inv_2
    nand2 sky130_fd_sc_hd__nand2_2
    mux   sky130_fd_sc_hd__mux2_2
    xor   sky130_fd_sc_hd__xor2_2
    nor2  sky130_fd_sc_hd__nor2_2
    aoi   sky130_fd_sc_hd__a21oi_2
    buf   sky130_fd_sc_hd__buf_4
}
# A group of nine cells takes about 82 um2, and a site wants twice that free around it
set group_room 164.0
set candidates {}
set crowded 0
set x_first [expr {[um [$core xMin]] + $footprint_x}]
set y_first [expr {[um [$core yMin]] + $footprint_y}]
for {set y $y_first} {$y <= [um [$core yMax]] - $footprint_y} {set y [expr {$y + $site_pitch}]} {
    for {set x $x_first} {$x <= [um [$core xMax]] - $footprint_x} {set x [expr {$x + $site_pitch}]} {
        set clear 1
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x + $footprint_x > $x0 && $x - $footprint_x < $x1 && $y + $footprint_y > $y0 && $y - $footprint_y < $y1} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        if {[free_area $x $y] < $group_room} {
            incr crowded
            continue
        }
        if {$free_sites && ![group_fits [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
            incr crowded
            continue
        }
        lappend candidates [list $x $y]
    }
}

set reaches {}
dict for {bin count} $register_bins {
    lassign $bin bx by
    dict set reaches $bin [expr {[in_channel [expr {($bx + 0.5) * $bin_size}] [expr {($by + 0.5) * $bin_size}]] ? $spare_channel_reach : $spare_reach}]
}
set covers {}
set gains {}
foreach candidate $candidates {
    lassign $candidate x y
    set covered {}
    set gain 0
    dict for {bin count} $register_bins {
        lassign $bin bx by
        set distance [expr {abs(($bx + 0.5) * $bin_size - $x) + abs(($by + 0.5) * $bin_size - $y)}]
        if {$distance <= [dict get $reaches $bin]} {
            lappend covered $bin
            incr gain $count
        }
    }
    lappend covers $covered
    lappend gains $gain
}
puts "eco_tapeout: $register_count registers, $channel_count of them in the macro channels, in [dict size $register_bins] bins, [llength $candidates] candidate sites and $crowded without room"

set uncovered $register_bins
set sites {}
set order [lsort -integer -decreasing -indices $gains]
while {[dict size $uncovered]} {
    set best -1
    set best_gain 0
    foreach index $order {
        if {[lindex $gains $index] <= $best_gain} break
        set gain 0
        foreach bin [lindex $covers $index] {
            if {[dict exists $uncovered $bin]} {
                incr gain [dict get $uncovered $bin]
            }
        }
        lset gains $index $gain
        if {$gain > $best_gain} {
            set best $index
            set best_gain $gain
        }
    }
    if {$best < 0} {
        error "eco_tapeout: [dict size $uncovered] register bins lie out of reach of every candidate site, among them [lrange [dict keys $uncovered] 0 4]"
    }
    lappend sites [lindex $candidates $best]
    foreach bin [lindex $covers $best] {
        dict unset uncovered $bin
    }
    set order [lsort -integer -decreasing -indices $gains]
}
set covering [llength $sites]
while {[llength $sites] < $spare_groups_min} {
    set best {}
    set best_distance -1
    foreach candidate $candidates {
        lassign $candidate x y
        set nearest 1e9
        foreach site $sites {
            lassign $site sx sy
            set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
        }
        if {$nearest > $best_distance} {
            set best $candidate
            set best_distance $nearest
        }
    }
    lappend sites $best
}
if {[llength $sites] > $spare_groups_max} {
    error "eco_tapeout: [llength $sites] spare groups needed, more than the plan's $spare_groups_max"
}
puts "eco_tapeout: $covering spare groups reach every register, [expr {[llength $sites] - $covering}] more spread to reach $spare_groups_min"

# Place a group of spares at each site in three rows of three, every input on the group's tie cell
# The flop's clock is tied too, so that no clock tree gains a sink. Outputs stay open.
set spares {}
set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]
set out [open $stage_dir/spare_groups.txt w]
foreach site $sites {
    lassign $site x y
    set group [format %02d [expr {[llength $spares] / 9}]]
    set tie [odb::dbInst_create $block [find_master $tie_cell] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm LO] connect $low
    set members {}
    foreach {kind master_name} $spare_kinds {
        set inst [odb::dbInst_create $block [find_master $master_name] spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $iterm connect $low
            }
        }
        lappend members $inst
    }
    lappend members $tie
    foreach inst $members index {0 1 2 3 4 5 6 7 8} {
        if {$index % 3 == 0} {
            set cursor [expr {round(($x - $footprint_x + 1.0) * $dbu)}]
            set row_y [expr {round(($y - $footprint_y + 1.0 + ($index / 3) * $row_height) * $dbu)}]
        }
        if {$free_sites} {
            set width [[$inst getMaster] getWidth]
            lassign [free_spot $cursor $row_y $width 80.0 16] fx fy
            $inst setLocation $fx $fy
            take_span $fx $fy [expr {$fx + $width}] [expr {$fy + $row}]
        } else {
            $inst setLocation $cursor $row_y
        }
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth] + round(2 * $site_width * $dbu)}]
        lappend spares $inst
        lappend new_cells $inst
    }
    puts $out [format "%s %.1f %.1f %s" $group $x $y [expr {[in_channel $x $y] ? "channel" : "rows"}]]
}
close $out
puts "eco_tapeout: [llength $sites] spare groups of 9 cells, [llength $spares] cells, listed in $stage_dir/spare_groups.txt"

# Repair slew and load on the buffers' nets, touching no start cell and no spare
estimate_parasitics -placement
set repair_nets {}
foreach inst $drivers {
    foreach pin {A X} {
        dict set repair_nets [plain_name [[[$inst findITerm $pin] getNet] getName]] 1
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $drivers {$inst getName}]]
unset_dont_touch [get_nets [dict keys $repair_nets]]
set repair_cells [instances_added {repair_design -slew_margin 20 -cap_margin 20}]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $repair_cells {
    lappend new_cells [$block findInst $name]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
        error "eco_tapeout: repair resized the start cell $name"
    }
}
puts "eco_tapeout: [llength $repair_cells] buffers added by slew and load repair"

# Legalize the new cells around the locked start cells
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
puts [format "eco_tapeout: new cells legalized, the farthest %.1f um from its start" [um $worst]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
global_connect

# Stop early if legalization took a spare out of the plan's reach of a register, which the spare check would fail
set spare_places {}
foreach inst $spares {
    regexp {^spare_[0-9]+_(.*)$} [$inst getName] -> kind
    set box [$inst getBBox]
    dict lappend spare_places $kind [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set worst_reach 0.0
set worst_channel_reach 0.0
foreach inst [$block getInsts] {
    if {![is_flop_master [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict for {kind places} $spare_places {
        set nearest 1e9
        foreach place $places {
            lassign $place sx sy
            set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
        }
        if {[in_channel $x $y]} {
            set worst_channel_reach [expr {max($worst_channel_reach, $nearest)}]
        } else {
            set worst_reach [expr {max($worst_reach, $nearest)}]
        }
    }
}
puts [format "eco_tapeout: every register within %.1f um of a spare of each kind, %.1f um in the channels" $worst_reach $worst_channel_reach]
if {$worst_reach > 200.0 || $worst_channel_reach > 450.0} {
    error "eco_tapeout: legalized spares lie beyond the plan's 200 um, or 450 um in the channels"
}

# Measure each buffer's distance to its pin
set farthest 0
set in [open $stage_dir/sram_drivers.txt]
set lines [split [string trim [read $in]] \n]
close $in
set out [open $stage_dir/sram_drivers.txt w]
foreach line $lines inst $drivers {
    set pin_box {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin_box [$iterm getBBox]
        }
    }
    set box [$inst getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) + \
        abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]]
    set farthest [expr {max($farthest, $distance)}]
    puts $out [format "%s %.1f" $line $distance]
}
close $out
puts [format "eco_tapeout: the farthest SRAM input buffer lies %.1f um from its pin" $farthest]

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 0]} {
        puts "eco_tapeout: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco_tapeout: $moved start cells moved"
}

# Time the SRAM inputs on estimated wires
# Clock wires are estimated too here, so the figures only guide; the stage judges the SRAM inputs after extraction.
estimate_parasitics -placement
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [plain_name [$inst getName]]
    }
}
set sram_pins [get_pins -of_objects [get_cells $macro_names] -filter "direction == input"]
foreach corner $corners {
    set setup [get_property [lindex [find_timing_paths -to $sram_pins -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $sram_pins -path_delay min -corner $corner] 0] slack]
    puts [format "eco_tapeout: SRAM inputs at %s on estimated wires, setup %.3f hold %.3f" $corner $setup $hold]
}

# Reroute every net that touches a new cell or lost a pin, and the data nets of the new cells' neighbours
# A new cell beside an old one can leave that cell's pins without an access point among the old wires (DRT-1231).
# Clock, reset and port nets of the neighbours keep their wires.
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
foreach net $moved_nets {
    dict set touched [$net getName] $net
    dict set classes [$net getName] moved_load
}
set margin [expr {2 * $dbu}]
set windows [lmap inst $new_cells {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![dict exists $before [$other getName]]} continue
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
puts "eco_tapeout: [dict size $touched] nets released for rerouting, listed in $stage_dir/released_nets.txt"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Route in detail and repair antennas
set route_args [list -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas -report_file $stage_dir/antennas_$round.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $stage_dir/antennas.rpt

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
    error "eco_tapeout: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
}
puts "eco_tapeout: every connected net is routed"
write_db $stage_dir/routed.odb

# Fill the empty sites, keeping the release's fill cell wherever the same cell fills the same site again
filler_placement -prefix ECO2_FILL_ $fill_masters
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
set out [open $stage_dir/removed_fill.txt w]
puts $out [join $dropped \n]
close $out
global_connect
puts "eco_tapeout: [dict size $kept] fill cells kept, [llength $dropped] removed, $added_fill new ones in the gaps beside new cells"

# Check the placement without the new cells' own padding, which served legalization alone
set unpadded [lsearch -all -inline -not -regexp [lmap inst $new_cells {list [plain_name [$inst getName]] [[$inst getMaster] getName]}] \
    "$tie_cell|sky130_fd_sc_hd__and2_0"]
if {[llength $unpadded]} {
    set_placement_padding -instances [concat {*}[lmap entry $unpadded {get_cells [lindex $entry 0]}]] -left 0 -right 0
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
write_stage_reports $stage_dir 0
write_corner_slack $stage_dir/slack_after.rpt

# Fail on any pin over its slew or load limit, with the test ports released as sign-off has them
# The SRAM views of this stage hold every buffered input to the driver target. The tied wmask0 pins keep the
# macro's 0.04 ns limit, which sign-off replaces with the SDC's, so they are left out here.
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
    error "eco_tapeout: $violations slew and load violations after the ECO, listed in $stage_dir/electrical.rpt"
}
puts "eco_tapeout: no pin over its slew or load limit at any corner, the tied wmask0 pins aside"

# Judge the SRAM inputs on extracted wires
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
foreach corner $corners {
    set setup [get_property [lindex [find_timing_paths -to $sram_pins -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $sram_pins -path_delay min -corner $corner] 0] slack]
    puts [format "eco_tapeout: SRAM inputs at %s, setup %.3f hold %.3f" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        error "eco_tapeout: the SRAM inputs miss timing at $corner"
    }
}
write_layout_image $stage_dir/final.png
