# Vitrel-DEM floorplan

source flow/config.tcl
source flow/report.tcl
set_thread_count $thread_count
set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_ODB)
read_timing_views $setup_corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the frozen outline and record the netlist's cell area against it
lassign [cell_areas] cell_area macro_area
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: %s, cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $floorplan_name $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Record the cell area that sized the core, for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] start_cell_area_um2 $cell_area

# Make routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Place every macro of the netlist at its planned place
set planned {}
foreach {label name x y orientation} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: $label $name is not in the netlist"
    }
    if {[[$inst getMaster] getName] ni $sram_masters} {
        error "floorplan: $label $name is a [[$inst getMaster] getName], not one of the SRAMs"
    }
    place_macro -macro_name $name -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at (%.2f, %.2f) %s" $label $name [expr {$core_x0 + $x}] [expr {$core_y0 + $y}] $orientation]
    lappend planned $name
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
        error "floorplan: macro [$inst getName] has no place in macro_plan"
    }
}

# Insert taps, cutting the rows around each macro by its halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by edge and layer
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set edge_name {north top south bottom east right west left}
foreach {edge from to patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set region [format "%s:%.2f-%.2f" [dict get $edge_name $edge] [expr {$from * $length}] [expr {$to * $length}]]
    set_io_pin_constraint -pin_names $names -region $region -group -order
    puts "floorplan: [llength $names] pins on $region ([dict get $pin_layer $edge])"
}
place_pins -hor_layers [dict get $pin_layer east] -ver_layers [dict get $pin_layer north] -min_distance 2 -corner_avoidance 10

# Save the checkpoint
write_db $stage_dir/$design_name.odb

# Report
read_constraints $sdc_func
write_stage_reports $stage_dir 0
write_layout_image $stage_dir/floorplan.png
