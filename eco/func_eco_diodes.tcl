# Vitrel-DEM functional ECO, antenna session: loads the database that eco/func_eco.tcl routed with
# ECO_LATE_INCREMENTAL set, repairs its antennas by diodes of the ECO's own placing (eco/antenna_diodes.tcl) and
# writes detail.odb, with the lists of fill and new cells, for the fill and views (eco/func_eco_resume.tcl)

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_prefix $::env(ECO_PREFIX)

read_db $stage_dir/routed_first.odb
read_corners $corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $stage_dir/routed_state.tcl
puts "eco_func: resumed on $stage_dir/routed_first.odb with [llength $new_cell_names] new cells and [llength $fills] fill cells of the release"

set route_args [list -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
source eco/antenna_diodes.tcl
for {set round 1} {$round <= 3 && [check_antennas -report_file $stage_dir/antennas_diodes_$round.rpt]} {incr round} {
    set repaired [repair_antennas_by_diodes $stage_dir/antennas_diodes_$round.rpt ${eco_prefix}antenna_ $route_args]
    puts "eco_func: antenna round $round, diodes on $repaired nets"
}
write_db $stage_dir/detail.odb
file copy -force $stage_dir/routed_state.tcl $stage_dir/detail_state.tcl
puts "eco_func: detailed routing written to $stage_dir/detail.odb"
