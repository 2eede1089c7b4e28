# Vitrel-DEM floorplan check

source flow/config.tcl
set frozen_outline [list $core_x0 $core_y0 $core_width $core_height]
set failures 0

proc report {ok message} {
    global failures
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc stop {message} {
    puts "FAIL  $message"
    puts "check_floorplan: cannot run"
    exit 1
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set odb_file build/vitrel_dem/place/vitrel_dem.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb_file $::env(CHECK_ODB)
}
if {![file exists $odb_file]} {
    stop "no placed database at $odb_file"
}
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$odb_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Check the starting utilization
set start_area [odb::dbDoubleProperty_find $block start_cell_area_um2]
if {$start_area eq "NULL"} {
    stop "the database does not record the netlist's cell area (floorplan stage property start_cell_area_um2)"
}
set start_area [$start_area getValue]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ne $tap_cell} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($start_area + $macro_area) / ($core_width * $core_height)}]
report [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.2f%% (target %.0f%%, cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $utilization}] [expr {100 * $start_utilization}] $start_area $macro_area [expr {$core_width * $core_height}]]
report [expr {$cell_area >= $start_area}] [format "placed cells %.0f um2 hold at least the netlist's %.0f um2" $cell_area $start_area]

# Check the outline
lassign $frozen_outline frozen_x0 frozen_y0 frozen_width frozen_height
report [expr {abs($core_x0 - $frozen_x0) < 0.005 && abs($core_y0 - $frozen_y0) < 0.005 && abs($core_width - $frozen_width) < 0.005 && abs($core_height - $frozen_height) < 0.005}] \
    [format "core %.2f x %.2f um at (%.2f, %.2f), the outline frozen at %.2f x %.2f um at (%.2f, %.2f)" \
        $core_width $core_height $core_x0 $core_y0 $frozen_width $frozen_height $frozen_x0 $frozen_y0]
set ratio [expr {$core_width / $core_height}]
report [expr {abs($ratio - $aspect_ratio) <= 0.01 && $core_width > $core_height}] \
    [format "core %.2f x %.2f um, %.3f:1, long side east-west" $core_width $core_height $ratio]
report [expr {[$die dx] > [$die dy]}] [format "die %.2f x %.2f um, long side east-west" [microns [$die dx]] [microns [$die dy]]]
set rows_whole [expr {abs($core_height / $row_height - round($core_height / $row_height)) < 1e-6}]
set sites_whole [expr {abs($core_width / $site_width - round($core_width / $site_width)) < 1e-6}]
report [expr {$rows_whole && $sites_whole}] "core is whole rows ($row_height um) and sites ($site_width um)"

# Check the macros: place, orientation, grid and channels
set boxes {}
set planned {}
report [expr {[llength $macro_plan] == 30}] "floorplan $floorplan_name places [expr {[llength $macro_plan] / 5}] macros"
foreach {label name x y orientation} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        report 0 "$label $name is in the database"
        continue
    }
    lappend planned $name
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    lappend boxes [list $x0 $y0 $x1 $y1 $label]
    report [expr {$master in $sram_masters}] "$label $name is an SRAM ($master)"
    report [expr {[$inst getOrient] eq $orientation}] "$label orientation [$inst getOrient] (planned $orientation)"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$label is fixed ([$inst getPlacementStatus])"
    report [expr {abs($x0 - $core_x0 - $x) < 0.005 && abs($y0 - $core_y0 - $y) < 0.005}] \
        [format "%s at (%.2f, %.2f) from the core origin (planned %.2f, %.2f)" $label [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] $x $y]
    report [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$label lies inside the core"
    set on_sites [expr {abs(($x0 - $core_x0) / $site_width - round(($x0 - $core_x0) / $site_width)) < 1e-6}]
    set on_rows [expr {abs(($y0 - $core_y0) / $row_height - round(($y0 - $core_y0) / $row_height)) < 1e-6}]
    report [expr {$on_sites && $on_rows}] [format "%s at (%.2f, %.2f) sits on the site and row grid" $label $x0 $y0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
        report 0 "macro [$inst getName] is in macro_plan"
    }
}
for {set first 0} {$first < [llength $boxes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $first] ax0 ay0 ax1 ay1 alabel
        lassign [lindex $boxes $second] bx0 by0 bx1 by1 blabel
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap [expr {max($gap_x, $gap_y)}]
        report [expr {$gap >= $macro_channel - 0.5}] [format "channel %s to %s is %.1f um" $alabel $blabel $gap]
    }
}

# Check the halos: no row and no standard cell within the halo of a macro
set keepouts {}
foreach member $boxes {
    lassign $member x0 y0 x1 y1 label
    set margin [expr {$macro_halo - 0.01}]
    lappend keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $label
}
set row_hits {}
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach {keepout label} $keepouts {
        if {[overlaps $row_box $keepout]} {
            dict incr row_hits $label
        }
    }
}
set cell_hits {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cell_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach {keepout label} $keepouts {
        if {[overlaps $cell_box $keepout]} {
            dict incr cell_hits $label
        }
    }
}
foreach {keepout label} $keepouts {
    set rows_in [expr {[dict exists $row_hits $label] ? [dict get $row_hits $label] : 0}]
    set cells_in [expr {[dict exists $cell_hits $label] ? [dict get $cell_hits $label] : 0}]
    report [expr {$rows_in == 0 && $cells_in == 0}] "$label halo of $macro_halo um holds $rows_in rows and $cells_in cells"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
report [expr {$soft > 0}] "$soft soft blockages keep the macro channels clear"

# Check the pins: edge and layer of each group
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set grouped {}
foreach {edge from to patterns} $pin_groups {
    set layer [dict get $pin_layer $edge]
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set count 0
    set misplaced {}
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match [string map {[ \\[ ] \\]} $pattern] $name]} continue
            incr matched
            incr count
            lappend grouped $name
            set bpins [$bterm getBPins]
            if {![llength $bpins]} {
                lappend misplaced "$name (unplaced)"
                continue
            }
            foreach bpin $bpins {
                foreach box [$bpin getBoxes] {
                    set x0 [microns [$box xMin]]
                    set y0 [microns [$box yMin]]
                    set x1 [microns [$box xMax]]
                    set y1 [microns [$box yMax]]
                    switch $edge {
                        north {set on_edge [expr {abs($y1 - $die_height) < 0.01}]; set along [expr {($x0 + $x1) / 2}]}
                        south {set on_edge [expr {abs($y0) < 0.01}]; set along [expr {($x0 + $x1) / 2}]}
                        east {set on_edge [expr {abs($x1 - $die_width) < 0.01}]; set along [expr {($y0 + $y1) / 2}]}
                        west {set on_edge [expr {abs($x0) < 0.01}]; set along [expr {($y0 + $y1) / 2}]}
                    }
                    set in_span [expr {$along >= $from * $length - 1 && $along <= $to * $length + 1}]
                    if {!$on_edge || !$in_span || [[$box getTechLayer] getName] ne $layer} {
                        lappend misplaced "$name ([[$box getTechLayer] getName] at [format %.1f $along])"
                    }
                }
            }
        }
        if {!$matched} {
            lappend misplaced "$pattern (no port)"
        }
    }
    report [expr {![llength $misplaced]}] "$count pins on the $edge edge, $layer, [expr {int(100 * $from)}] to [expr {int(100 * $to)}]% [join [lrange $misplaced 0 4] {, }]"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    if {[$bterm getName] ni $grouped} {
        report 0 "port [$bterm getName] belongs to a pin group"
    }
}
report [expr {$signal_ports == [llength $grouped]}] "$signal_ports signal ports, [llength $grouped] placed by group"

# Check the routing layers: settings, then the grid and any wires in the database
report [expr {$signal_layers eq {met1 met4}}] "signal routing layers $signal_layers (met1 to met4)"
report [expr {$grid_layers eq {met4 met5}}] "grid strap layers $grid_layers (met4 and met5)"
report [expr {[lindex $clock_layers 1] eq [lindex $signal_layers 1]}] "clock routing layers $clock_layers end at the signal top layer"
set allowed_grid [concat met1 $grid_layers]
set grid_layers_found {}
set patches 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue

            # Count the fill patches that the grid puts on met2 and met3 inside its via stacks apart
            if {[$box getWireShapeType] eq "DRCFILL"} {
                incr patches
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $grid_layers_found} {
                lappend grid_layers_found $layer
            }
        }
    }
}
set stray [lmap layer $grid_layers_found {expr {$layer in $allowed_grid ? [continue] : $layer}}]
report [expr {[llength $grid_layers_found] && ![llength $stray]}] "power grid rails and straps on [lsort $grid_layers_found] ($patches via-stack patches aside)"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
