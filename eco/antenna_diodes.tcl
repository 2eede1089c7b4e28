# Vitrel-DEM functional ECO: antenna repair by diodes placed beside each violating gate pin, on a routed database
# check_antennas writes the report that repair_antennas_by_diodes reads. Each diode goes on the nearest free sites of
# the gate's own row, to its right or left, inside a row and clear of every cell and macro. The nets that got one keep
# their guides, which gain li1 and met1 boxes over the gcells from the gate to the diode, and are routed again in
# detail. Nothing else moves.

set ::antenna_diode_count 0

proc antenna_pins {report} {
    set in [open $report]
    set net ""
    set pin ""
    set found {}
    foreach line [split [read $in] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set found "$net $pin" [list $net $pin]
        }
    }
    close $in
    return [dict values $found]
}

proc place_diodes {report prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    # occupied spans of each row, by the row's lower edge
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set spans {}
    set macros {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[[$inst getMaster] getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}} {
            # these keep a site of padding on each side (flow/backend.tcl), which a diode may not take
            dict lappend spans [$box yMin] [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
        } else {
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set nets {}
    foreach entry [antenna_pins $report] {
        lassign $entry net_name pin_name
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "eco_func: antenna pin $pin_name on $net_name not found"
        }
        set box [$inst getBBox]
        set y [$box yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set placed 0
        for {set k 0} {$k < 200 && !$placed} {incr k} {
            foreach x [list [expr {[$box xMax] + $k * $site}] [expr {[$box xMin] - $width - $k * $site}]] {
                if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
                set clear 0
                foreach row [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
                    lassign $row r0 r1
                    if {$x >= $r0 && $x + $width <= $r1} {
                        set clear 1
                    }
                }
                foreach span [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] {
                    lassign $span s0 s1
                    if {$s1 > $x && $s0 < $x + $width} {
                        set clear 0
                        break
                    }
                }
                foreach macro $macros {
                    lassign $macro m0 n0 m1 n1
                    if {$m1 > $x && $m0 < $x + $width && $n1 > $y && $n0 < $y + $height} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                set diode [odb::dbInst_create $block $master ${prefix}[incr ::antenna_diode_count]]
                $diode setOrient [$inst getOrient]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect $net
                dict lappend spans $y [list $x [expr {$x + $width}]]
                dict set nets $net_name $net
                lappend ::antenna_diode_pairs [list $net $inst $diode]
                puts "eco_func: diode [$diode getName] for $pin_name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "eco_func: no free site for a diode beside $pin_name"
        }
    }
    return [dict values $nets]
}

# Add guides that reach a diode from the gcells of its gate: li1 (with a via to met1) and met1 boxes over the gcells
# that hold the gate and the diode. A second global routing would route the whole list of nets again.
proc add_diode_guides {net gate diode} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "eco_func: no gcell grid in the database"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set x0 [lindex $xs 0]
    set y0 [lindex $ys 0]
    set a [$gate getBBox]
    set b [$diode getBBox]
    set lx [expr {$x0 + (min([$a xMin], [$b xMin]) - $x0) / $step_x * $step_x}]
    set ly [expr {$y0 + (min([$a yMin], [$b yMin]) - $y0) / $step_y * $step_y}]
    set ux [expr {$x0 + (max([$a xMax], [$b xMax]) - $x0 + $step_x - 1) / $step_x * $step_x}]
    set uy [expr {$y0 + (max([$a yMax], [$b yMax]) - $y0 + $step_y - 1) / $step_y * $step_y}]
    set tech [ord::get_db_tech]
    set li1 [$tech findLayer li1]
    set met1 [$tech findLayer met1]
    odb::dbGuide_create $net $li1 $met1 [odb::new_Rect $lx $ly $ux $uy] 0
    odb::dbGuide_create $net $met1 $met1 [odb::new_Rect $lx $ly $ux $uy] 0
}

# Place the diodes, legalize nothing else, and route the nets that got one again in detail. The placement is checked
# once the fill is in (eco/func_eco_finish.tcl).
proc repair_antennas_by_diodes {report prefix route_args} {
    set ::antenna_diode_pairs {}
    set nets [place_diodes $report $prefix]
    global_connect
    foreach pair $::antenna_diode_pairs {
        add_diode_guides {*}$pair
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route {*}$route_args
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "eco_func: net [$net getName] has no wire after its diode"
        }
    }
    return [llength $nets]
}
