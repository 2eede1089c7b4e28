# Vitrel-DEM functional ECO, last session: loads the routed database with its antenna diodes, which
# eco/func_eco_diodes.tcl wrote after eco/func_eco.tcl (with ECO_LATE_INCREMENTAL set), and runs the fill and views of
# eco/func_eco_finish.tcl on it

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/detail.odb
read_corners $corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_layer_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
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

# The release's fill cells and the ECO's new cells, as the editing session left them
source $stage_dir/detail_state.tcl
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set new_cells {}
foreach name $new_cell_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_func: new cell $name is not in $stage_dir/detail.odb"
    }
    lappend new_cells $inst
}
puts "eco_func: resumed on $stage_dir/detail.odb with [llength $new_cells] new cells and [llength $fills] fill cells of the release"

# The patch's registers take the database's escaped form of a bracketed name, as the synthesized registers have it.
# With the plain form the antenna repair stopped on signal 11 (in RepairAntennas::setDiodeLoc) at the first
# violation on such a register's pin.
set renamed 0
foreach inst $new_cells {
    set name [$inst getName]
    if {[string first "\\\[" $name] >= 0 || [string first "\[" $name] < 0} continue
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $escaped] ne "NULL" || ![$inst rename $escaped]} {
        error "eco_func: new cell $name could not take the name $escaped"
    }
    incr renamed
}
puts "eco_func: $renamed new cells renamed to the escaped form of their names"

set route_args [list -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
source eco/func_eco_finish.tcl
