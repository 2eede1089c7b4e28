# Vitrel-DEM placed design check

source flow/config.tcl
source flow/report.tcl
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

set odb_file $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
if {![file exists $odb_file]} {
    puts "FAIL  no placed database at $odb_file"
    exit 1
}
puts "check_placed: $odb_file in mode $mode"
read_db $odb_file
read_timing_views $setup_corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the mode's constraints: every name must match
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
report [expr {[llength $::sdc_warnings] == 0}] "constraints read with [llength $::sdc_warnings] warnings [join [lrange $::sdc_warnings 0 2] {; }]"

# Check that every endpoint is constrained
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set unconstrained [unconstrained_endpoints]
report [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints [join [lrange $unconstrained 0 4] {, }]"
if {$mode ne "func"} {
    if {$failures} {
        puts "check_placed: $failures checks failed"
        exit 1
    }
    puts "check_placed: all checks passed"
    exit 0
}

# Check the macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    report [expr {$inside && $on_grid && $fixed}] "macro $name fixed inside the core on the $grid-unit grid"
    foreach {other other_box} $macros {
        set apart [expr {[$box xMax] <= [lindex $other_box 0] || [lindex $other_box 2] <= [$box xMin] || [$box yMax] <= [lindex $other_box 1] || [lindex $other_box 3] <= [$box yMin]}]
        if {!$apart} {
            report 0 "macro $name overlaps $other"
        }
    }
    lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report [expr {[llength $macros] / 2 == [llength $macro_plan] / 5}] "[expr {[llength $macros] / 2}] of [expr {[llength $macro_plan] / 5}] planned macros placed"

# Check the standard cells' legality
set legal [expr {![catch {check_placement} message]}]
report $legal "standard cells legally placed [expr {$legal ? {} : $message}]"

# Check that every supply pin is connected and each supply net is one grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
report [expr {$open_pins == 0}] "$open_pins supply pins unconnected"
foreach net [list $power_net $ground_net] {
    set whole [expr {![catch {check_power_grid -net $net} message]}]
    report $whole "$net reaches every supply pin [expr {$whole ? {} : $message}]"
}

if {$failures} {
    puts "check_placed: $failures checks failed"
    exit 1
}
puts "check_placed: all checks passed"
