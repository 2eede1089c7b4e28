# Vitrel-DEM functional ECO, after the first detailed routing: antenna repair, open-net check, fill, database and
# views, extraction, slack and electrical checks. Sourced by eco/func_eco.tcl, or by eco/func_eco_resume.tcl on the
# routed database that func_eco.tcl wrote.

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
    error "eco_func: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
}
puts "eco_func: every connected net is routed"
write_db $stage_dir/routed.odb

# Fill the empty sites, keeping the release's fill cell wherever the same cell fills the same site again
# The filler places the same cells in every gap that the ECO left as it was, and those take their old names back.
filler_placement -prefix ECO_FILL_ $fill_masters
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
puts "eco_func: [dict size $kept] fill cells kept, [llength $dropped] removed, $added_fill new ones in the gaps beside new cells"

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
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical.rpt
set in [open $stage_dir/electrical.rpt]
set violations [regexp -all {VIOLATED} [read $in]]
close $in
if {$violations} {
    error "eco_func: $violations slew and load violations after the ECO, listed in $stage_dir/electrical.rpt"
}
puts "eco_func: no pin over its slew or load limit at any corner"
write_layout_image $stage_dir/final.png
