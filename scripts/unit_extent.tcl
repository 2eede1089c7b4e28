# Vitrel-DEM unit extents

proc fail {message} {
    puts "unit_extent: FAIL $message"

    # The GUI ends with status 0 whatever exit is given, but with 1 on an error
    if {[gui::enabled]} {
        error "unit_extent: failed"
    }
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)]} {
        fail "no $name in the environment"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        fail "no file $path"
    }
    return $path
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set final_dir [need_env FINAL_DIR]
set report_dir [need_env REPORT_DIR]
set views_dir [need_env VIEWS_DIR]
set corner ss_100C_1v60
set mode func
set units {
    u_adc_capture u_sample_fifo u_rrc_filter u_timing_recovery u_frame_sync u_carrier_recovery u_branch_metric
    u_acs_array u_traceback u_deinterleaver u_descrambler u_rs_decoder u_ts_fifo u_ts_output u_ring_interface
    u_registers u_clock_reset
}
if {[info exists ::env(UNITS)]} {
    set units $::env(UNITS)
}
set highlight_unit u_acs_array
file mkdir $report_dir

# Read the layout and its timing views
set libraries [list [need_env PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    lappend libraries $views_dir/$master.lib
}
set database [need_file $final_dir/vitrel_dem.odb]
set spef [need_file $final_dir/vitrel_dem_$corner.spef]
set sdc [need_file constraints/vitrel_dem_$mode.sdc]
foreach library $libraries {
    read_liberty [need_file $library]
}
puts "unit_extent: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# Sort every instance into a unit or a row of its own
# Rows other than the units go by instance name, and the first match wins.
set name_rows {
    spares               {^spare_}
    {hold buffers}       {^hold[0-9]+$}
    {clock trees}        {^(clock_|clkbuf_|eco_clock_|eco_ts_clk_|ts_clock_port$|ts_divider_fanout)}
    {scan enable tree}   {^scan_enable_}
    {repair buffers}     {^((wire|load_slew|max_cap|rebuffer)[0-9]+|eco_long_|eco_macro_out_)}
    {SRAM input drivers} {^sram_drive_}
    {port buffers}       {^port_}
    {tie cells}          {^tie_}
    {antenna diodes}     {^ANTENNA_}
    {ECO gates}          {^eco_ring_gate_}
    {top-level registers} {^[^.]+_reg$}
    {unnamed logic}      {^_[0-9]+_$}
}
set unit_pattern "^([join $units |])\\."
set rows [concat $units [dict keys $name_rows] [list {fill cells} {tap cells}]]
set top_registers {top-level registers}
set unnamed {unnamed logic}
set eco_gates {ECO gates}
set loose_rows [list $eco_gates $top_registers $unnamed]
set placed 0
set unplaced {}
set strays {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    incr placed
    set name [$inst getName]
    if {[$master isFiller]} {
        set row {fill cells}
    } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
        set row {tap cells}
    } elseif {[regexp $unit_pattern $name -> unit]} {
        set row $unit
    } elseif {[regexp {^u_[a-z_]+\.} $name]} {
        lappend strays $name
        continue
    } else {
        set row ""
        dict for {label pattern} $name_rows {
            if {[regexp $pattern $name]} {
                set row $label
                break
            }
        }
        if {$row eq ""} {
            lappend strays $name
            continue
        }
    }
    set by_name($inst) $row
    lappend members($row) $inst
}
puts "unit_extent: $placed placed standard cells, $macros macros, [llength $unplaced] unplaced"
if {[llength $unplaced]} {
    fail "[llength $unplaced] standard cells not placed, such as [lrange $unplaced 0 4]"
}
if {[llength $strays]} {
    fail "[llength $strays] placed cells fit no unit and no row, such as [lrange $strays 0 4]"
}
set counted 0
foreach row $rows {
    if {![info exists members($row)]} {
        set members($row) {}
    }
    incr counted [llength $members($row)]
}
if {$counted != $placed} {
    fail "the rows hold $counted cells, the layout $placed placed standard cells"
}
puts "unit_extent: [llength $rows] rows add up to the $placed placed standard cells"

# Find the unit that drives each top-level net
# The synthesis names a unit's output register after the top-level net that it drives, so such a register is
# given to the unit whose output port the RTL connects to that net.
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
    set rtl_dir $::env(RTL_DIR)
}
set handle [open [need_file $rtl_dir/vitrel_dem.sv]]
set top_text [read $handle]
close $handle
set net_unit {}
foreach {instance module unit} [regexp -all -inline {(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(} $top_text] {
    if {$unit ni $units} continue
    set handle [open [need_file $rtl_dir/$module.sv]]
    set module_text [read $handle]
    close $handle
    set outputs [lmap {declaration name} [regexp -all -inline {output\s+(?:logic\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $module_text] {set name}]
    set start [string first $instance $top_text]
    set connections [string range $top_text [expr {$start + [string length $instance]}] [string first ");" $top_text $start]]
    foreach {connection port net} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)} $connections] {
        if {$port in $outputs} {
            dict set net_unit $net $unit
        }
    }
}
puts "unit_extent: [dict size $net_unit] top-level nets driven by a unit in $rtl_dir/vitrel_dem.sv"
set owned {}
foreach unit $units {
    foreach inst $members($unit) {
        set owner($inst) $unit
        lappend owned $inst
    }
}
set mapped 0
foreach inst $members($top_registers) {
    set net [regsub {(\[[0-9]+\])?_reg$} [string map {\\ {}} [$inst getName]] {}]
    if {[dict exists $net_unit $net]} {
        set owner($inst) [dict get $net_unit $net]
        lappend owned $inst
        incr mapped
    }
}
puts "unit_extent: $mapped of [llength $members($top_registers)] top-level registers are unit outputs"

# Give the unnamed logic and the ECO gates the unit of the cells they connect to
# A logic cell goes with the nearest unit cell that it feeds, and what feeds no unit cell with the nearest unit cell
# that feeds it. Clock, scan and reset pins are not followed. The search runs in database order, so that a tie
# goes the same way in every run.
set skipped_pins {CLK CLK_N SCD SCE RESET_B SET_B}
proc driver_of {net} {
    global driver
    if {![info exists driver($net)]} {
        set driver($net) ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver($net) [$iterm getInst]
                break
            }
        }
    }
    return $driver($net)
}
proc is_loose {inst} {
    global by_name loose_rows
    return [expr {[info exists by_name($inst)] && $by_name($inst) in $loose_rows}]
}
set frontier $owned
set backward 0
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set source [driver_of $net]
            if {$source eq "" || [info exists owner($source)] || ![is_loose $source]} continue
            set owner($source) $owner($inst)
            lappend owned $source
            lappend next $source
            incr backward
        }
    }
    set frontier $next
}

set frontier $owned
set forward 0
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach sink [$net getITerms] {
                set target [$sink getInst]
                if {[info exists owner($target)] || ![is_loose $target]} continue
                if {[$sink isOutputSignal] || [[$sink getMTerm] getName] in $skipped_pins} continue
                set owner($target) $owner($inst)
                lappend next $target
                incr forward
            }
        }
    }
    set frontier $next
}
set loose_total [expr {[llength $members($unnamed)] + [llength $members($eco_gates)] + [llength $members($top_registers)] - $mapped}]
puts "unit_extent: of $loose_total other cells in the unnamed logic, ECO gate and top-level register rows, $backward go with the unit they feed, $forward with the unit that feeds them"

# Compare with the unit names that some output nets keep
set named_nets 0
set agreed 0
foreach inst $members($unnamed) {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[regexp $unit_pattern [[$iterm getNet] getName] -> unit]} {
            incr named_nets
            if {[info exists owner($inst)] && $owner($inst) eq $unit} {
                incr agreed
            }
        }
    }
}
puts "unit_extent: $agreed of $named_nets unnamed cells that drive a net with a unit name were joined to that unit"

# Measure each row: box, 90% box, cells, area and the share of the box that they fill
proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
proc measure {insts} {
    global core_x0 core_y0
    set xs {}
    set ys {}
    set area 0.0
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $insts {
        set box [$inst getBBox]
        set left [expr {[microns [$box xMin]] - $core_x0}]
        set bottom [expr {[microns [$box yMin]] - $core_y0}]
        set right [expr {[microns [$box xMax]] - $core_x0}]
        set top [expr {[microns [$box yMax]] - $core_y0}]
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
        set x0 [expr {min($x0, $left)}]
        set y0 [expr {min($y0, $bottom)}]
        set x1 [expr {max($x1, $right)}]
        set y1 [expr {max($y1, $top)}]
        lappend xs [expr {($left + $right) / 2}]
        lappend ys [expr {($bottom + $top) / 2}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set box_area [expr {max(($x1 - $x0) * ($y1 - $y0), 1e-9)}]
    return [list [llength $insts] $area $x0 $y0 $x1 $y1 [expr {100 * $area / $box_area}] \
        [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
}

foreach unit $units {
    set attached($unit) $members($unit)
}
foreach row $loose_rows {
    set attached($row) {}
    foreach inst $members($row) {
        if {[info exists owner($inst)]} {
            lappend attached($owner($inst)) $inst
        } else {
            lappend attached($row) $inst
        }
    }
}
foreach unit $units {
    if {![llength $attached($unit)]} {
        fail "no cells for $unit"
    }
    if {![llength $members($unit)]} {
        puts "unit_extent: no cell carries the name of $unit, only its output registers and logic"
    }
}

set report [open $report_dir/unit_extent.rpt w]
puts $report "Units of [file normalize $database], placed boxes in um from the core origin ($core_x0, $core_y0)"
puts $report "named: cells whose name starts with the unit"
puts $report "joined: named cells, the unit's output registers, and the unnamed logic and ECO gates joined to it by their connections"
puts $report "fill: cell area over box area; 90% box: 5th to 95th percentile of the cell centres in x and y"
puts $report ""
set header [format "%-20s %-6s %7s %10s %8s %8s %8s %8s %6s   %s" row cells count area_um2 x0 y0 x1 y1 fill% "90% box x0 y0 x1 y1"]
puts $report $header
puts "unit_extent: $header"
foreach row $rows {
    set sets [list named $members($row)]
    if {[info exists attached($row)]} {
        lappend sets joined $attached($row)
    }
    foreach {kind insts} $sets {
        if {![llength $insts]} {
            set line [format "%-20s %-6s %7d" $row $kind 0]
        } else {
            lassign [measure $insts] count area x0 y0 x1 y1 fill p0 q0 p1 q1
            set line [format "%-20s %-6s %7d %10.0f %8.1f %8.1f %8.1f %8.1f %6.1f %6.0f %6.0f %6.0f %6.0f" \
                $row $kind $count $area $x0 $y0 $x1 $y1 $fill $p0 $q0 $p1 $q1]
            set extent($row,$kind) [list $x0 $y0 $x1 $y1 $p0 $q0 $p1 $q1]
        }
        puts $report $line
        puts "unit_extent: $line"
    }
}

# Measure what else shares the unit's 90% box
lassign $extent($highlight_unit,joined) x0 y0 x1 y1 p0 q0 p1 q1
set inside {}
set unit_cells 0
foreach row $rows {
    if {$row in {{fill cells} {tap cells}}} continue
    foreach inst $members($row) {
        set box [$inst getBBox]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $core_x0}]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2 - $core_y0}]
        if {$x < $p0 || $x > $p1 || $y < $q0 || $y > $q1} continue
        set unit [expr {[info exists owner($inst)] ? $owner($inst) : $row}]
        if {$unit eq $highlight_unit} {
            incr unit_cells
        }
        set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
        if {![dict exists $inside $unit]} {
            dict set inside $unit 0.0
        }
        dict set inside $unit [expr {[dict get $inside $unit] + $area}]
    }
}
set total_inside [tcl::mathop::+ 0 {*}[dict values $inside]]
set box_area [expr {($p1 - $p0) * ($q1 - $q0)}]
set unit_area [expr {[dict exists $inside $highlight_unit] ? [dict get $inside $highlight_unit] : 0}]
set line [format "%s 90%% box %.0f x %.0f um holds %d of its %d cells, cells fill %.1f%% of it, %s %.1f%% of that cell area" \
    $highlight_unit [expr {$p1 - $p0}] [expr {$q1 - $q0}] $unit_cells [llength $attached($highlight_unit)] \
    [expr {100 * $total_inside / $box_area}] $highlight_unit [expr {100 * $unit_area / $total_inside}]]
puts $report ""
puts $report $line
puts "unit_extent: $line"
foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $inside] {
    set line [format "  %-20s %10.0f um2 %5.1f%%" $unit $area [expr {100 * $area / $total_inside}]]
    puts $report $line
}
close $report

# Time the layout at the slow corner in its mode
puts "unit_extent: reading $spef"
read_spef $spef
set ::clock_tree_built 1
source $sdc

# Find the worst setup path and place each cell along it
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    fail "no setup path in $mode mode at $corner"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
puts [format "unit_extent: worst setup %s %s %.4f ns, %s to %s" $mode $corner $slack $start $end]
set path_cells {}
set path_report [open $report_dir/worst_path.rpt w]
puts $path_report [format "Worst setup path, %s mode at %s: slack %.4f ns" $mode $corner $slack]
puts $path_report "Start $start"
puts $path_report "End   $end"
puts $path_report ""
puts $path_report [format "%-70s %-28s %9s %8s %8s %8s %-18s" pin cell arrival x y step row]
set travelled 0.0
set last ""
foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} {
        puts $path_report [format "%-70s %-28s %9.3f" [get_full_name $pin] port $arrival]
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $core_x0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2 - $core_y0}]
    set step 0.0
    if {$last ne "" && $last ne $inst} {
        lassign $last_at last_x last_y
        set step [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set travelled [expr {$travelled + $step}]
    }
    if {$last ne $inst} {
        lappend path_cells $inst [list $x $y]
    }
    set row [expr {[info exists by_name($inst)] ? $by_name($inst) : "macro"}]
    if {[info exists owner($inst)] && $owner($inst) ne $row} {
        set row "$row ($owner($inst))"
    }
    puts $path_report [format "%-70s %-28s %9.3f %8.1f %8.1f %8.1f %-18s" [get_full_name $pin] \
        [[$inst getMaster] getName] $arrival $x $y $step $row]
    set last $inst
    set last_at [list $x $y]
}
lassign [lindex $path_cells 1] first_x first_y
lassign [lindex $path_cells end] end_x end_y
set span [expr {abs($end_x - $first_x) + abs($end_y - $first_y)}]
puts $path_report ""
puts $path_report [format "%d cells, %.0f um from cell to cell, %.0f um start to end (Manhattan)" \
    [expr {[llength $path_cells] / 2}] $travelled $span]
puts $path_report ""
close $path_report
report_checks -path_delay max -through [get_pins $start] -to [get_pins $end] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report_dir/worst_path.rpt
puts [format "unit_extent: %d cells on the path, %.0f um from cell to cell, %.0f um start to end" \
    [expr {[llength $path_cells] / 2}] $travelled $span]
foreach {inst at} $path_cells {
    puts [format "unit_extent: path cell %-60s (%.1f, %.1f)" [$inst getName] {*}$at]
}

# Draw the layout: the unit's cells, each unit's 90% box and the worst path
# The GUI draws no rectangle or line other than a ruler, which prints its length, so the boxes and the path are
# drawn over the saved image. Labels are centred on their point.
if {![gui::enabled]} {
    fail "the picture needs the GUI (openroad -gui, with QT_QPA_PLATFORM=offscreen when there is no display)"
}
set convert [auto_execok convert]
if {$convert eq ""} {
    fail "no convert (ImageMagick) to draw the boxes and the path"
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set image_width 1800
set scale [expr {$image_width / $die_width}]
proc pixel {x y} {
    global scale die_height core_x0 core_y0
    return [format "%.0f,%.0f" [expr {($x + $core_x0) * $scale}] [expr {($die_height - $y - $core_y0) * $scale}]]
}

foreach inst $attached($highlight_unit) {
    gui::highlight_inst [$inst getName] 0
}
foreach {inst at} $path_cells {
    gui::highlight_inst [$inst getName] 1
}
set drawing {}
foreach unit $units {
    if {$unit eq "u_clock_reset"} continue
    lassign $extent($unit,joined) x0 y0 x1 y1 p0 q0 p1 q1
    set colour [expr {$unit eq $highlight_unit ? "yellow" : "white"}]
    lappend drawing -stroke $colour -strokewidth 2 -draw "rectangle [pixel $p0 $q1] [pixel $p1 $q0]"
    gui::add_label [expr {($p0 + $p1) / 2 + $core_x0}] [expr {$q1 + $core_y0 + 12}] [string range $unit 2 end]
}
lassign $extent($highlight_unit,joined) x0 y0 x1 y1
lappend drawing -stroke yellow -strokewidth 1 -draw "stroke-dasharray 12 8 rectangle [pixel $x0 $y1] [pixel $x1 $y0]"
set points [lmap {inst at} $path_cells {pixel {*}$at}]
lappend drawing -stroke red -strokewidth 3 -draw "polyline [join $points { }]"
lappend drawing -stroke red -fill red -draw "circle [lindex $points 0] [pixel [expr {[lindex $path_cells 1 0] + 6}] [lindex $path_cells 1 1]]"
gui::add_label [expr {$core_x0 + 1000}] [expr {$core_y0 + 460}] "green: $highlight_unit cells, named and joined"
gui::add_label [expr {$core_x0 + 1000}] [expr {$core_y0 + 420}] "yellow box: its 90% box, dashed: its whole box"
gui::add_label [expr {$core_x0 + 1000}] [expr {$core_y0 + 380}] "white boxes: 90% box of each other unit (clock_reset left out)"
gui::add_label [expr {$core_x0 + 1000}] [expr {$core_y0 + 340}] [format "red: worst setup path, %.4f ns, dot at the start" $slack]

# Save the whole die, then draw on it
# With the GUI running, save_image writes nothing unless it is given an area.
set base $report_dir/unit_extent_cells.png
set picture $report_dir/unit_extent.png
file delete -force $base $picture
save_image -area [list 0 0 $die_width $die_height] -width $image_width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} [file normalize $base]
if {![file exists $base]} {
    fail "save_image wrote no $base"
}
if {[catch {exec {*}$convert $base -fill none {*}$drawing $picture} message]} {
    fail "convert did not draw $picture: $message"
}
puts "unit_extent: wrote $picture"
puts "unit_extent: done"
exit
