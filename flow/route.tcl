# Vitrel-DEM routing

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set route_step $::env(ROUTE_STEP)

read_db $::env(INPUT_ODB)
read_corners $corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_layer_parasitics
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {$route_step eq "global"} {
    # Copy the SRAM gate areas
    # The kit's SRAM LEFs give their inputs no gate area, so their run-time copies do, and the masters take it from them.
    foreach lef $::env(ANTENNA_LEFS) {
        set in [open $lef]
        set master ""
        set pin ""
        set added 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                set master [[ord::get_db] findMaster $name]
                if {$master eq "NULL"} {
                    error "route: $name of $lef is not in the database"
                }
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
                set mterm [$master findMTerm $pin]
                if {![$mterm hasDefaultAntennaModel]} {
                    [$mterm createDefaultAntennaModel] addGateAreaEntry $area
                    incr added
                }
            }
        }
        close $in
        puts "route: [$master getName] gets a gate area on $added pins"
    }

    # Route globally
    # The lower layers are kept back for pin access.
    foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_npc_padding
    global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

    # Repair slew and capacitance
    estimate_parasitics -global_routing
    set hold_dont_use [lsearch -all -inline -not -glob $repair_dont_use *dlygate*]
    set_dont_use $hold_dont_use
    repair_design_released {scan_en test_mode scan_in[*]} -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_design.rpt

    # Repair setup and hold
    estimate_parasitics -global_routing
    carry_hold_buffers $::env(INPUT_ODB) $stage_dir
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
    set hold_buffers [instances_added {repair_timing -hold -hold_margin 0.08}]
    record_hold_buffers $stage_dir/hold_buffers.txt $hold_buffers
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_timing.rpt

    # Repair antennas with diodes
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    global_connect
    check_placement -verbose
    check_antennas -report_file $stage_dir/antennas.rpt

    # Save the checkpoint
    write_db $stage_dir/$design_name.odb
    write_guides $stage_dir/$design_name.guide

    # Report
    estimate_parasitics -global_routing
    write_stage_reports $stage_dir 0
    write_corner_slack $stage_dir/corner_slack.rpt
    write_layout_image $stage_dir/grt.png
    exit
}

# Route in detail and repair antennas
carry_hold_buffers $::env(INPUT_ODB) $stage_dir
set route_args [list -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas -report_file $stage_dir/antennas_$round.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $stage_dir/antennas.rpt

# Save the checkpoint
write_db $stage_dir/$design_name.odb

# Report
estimate_parasitics -global_routing
write_stage_reports $stage_dir 0
write_corner_slack $stage_dir/corner_slack.rpt
write_layout_image $stage_dir/route.png
