# Vitrel-DEM shift-mode ECO: the ts tree's lag and TS_CLK's own delay
#
# The tree stage holds the whole ts tree late in shift mode, with delay cells on the clk_scan input of its root
# multiplexer, because TS_CLK leaves through that tree and its output hold in shift mode counts from the clk_scan mean
# with the 5% derates. Delay cells gain about 0.35 times as much at ff as at ss, so the lag that ff needs for that
# hold put the ts tree's mean 0.64 ns after the core tree's at ss in runs r11 and r12, against 0.3 ns. Here the ts
# tree loses delay cells from its clk_scan input until its lag at ss is below the target, and TS_CLK alone gets delay
# cells in front of its port buffer until its shift hold has the margin at ss and at ff. The TS_CLK delay also
# applies in func mode, where the TS outputs change half a TS_CLK period (48 ns) from the host's sampling edge.
# Measured with extracted wires at ss and ff in shift mode, with the mode's derates.

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

# Two sessions of one corner each, as sign-off times them
# A session with ss and ff loaded read TS_CLK's shift hold 0.19 to 0.5 ns better than sessions of one corner, so the
# measure step at ss decides how many delay cells leave the ts tree and records TS_CLK's hold at ss for each count of
# TS_CLK delay cells; the apply step at ff makes the same removals, measures the same counts at ff, takes the least
# count that gives the margin at both corners, and routes the change.
set step $::env(ECO_SHIFT_STEP)
set corner [dict get {measure ss_100C_1v60 apply ff_n40C_1v95} $step]
read_db $::env(INPUT_ODB)
carry_hold_buffers $::env(INPUT_ODB) $stage_dir
read_corners [list $corner]
set ::clock_tree_built 1
read_constraints $sdc_shift
set_layer_parasitics
read_spef $::env(SPEF_DIR)/eco_$corner.spef
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set record_file $stage_dir/shift_ss.txt

# Targets
# The lag is measured with the derates, which scale both means by the same 1.05; 0.2 ns leaves about 0.1 ns to the
# 0.3 ns limit for the change that rerouting and extraction bring.
set lag_target 0.2
set hold_target 0.08
set max_delay_cells 10

proc tree_pins {tree} {
    lassign [tree_groups $tree] gated plain macros writes
    return [concat $gated {*}[dict values $plain] {*}[dict values $macros] {*}[dict values $writes]]
}

# Return the ts tree's lag behind the core tree, TS_CLK's hold slack and the worst hold slack, in ns
proc shift_figures {} {
    global corner
    sta::worst_slack_cmd max
    set lag [expr {[mean_arrival [tree_pins ts] $corner] - [mean_arrival [tree_pins core] $corner]}]
    set paths [sta::find_timing_paths -path_delay min -to [get_ports TS_CLK] -group_path_count 1]
    if {![llength $paths]} {
        error "eco_shift: no hold path to TS_CLK at $corner"
    }
    return [list $lag [sta::time_sta_ui [[lindex $paths 0] slack]] [sta::worst_slack -min]]
}
proc report_figures {label} {
    global corner
    set figures [shift_figures]
    puts [format "eco_shift: %s, %s: ts lag %.3f ns, TS_CLK hold %.3f ns, worst hold %.3f ns" $corner $label {*}$figures]
    return $figures
}

global_route -start_incremental
set touched {}
lassign [report_figures before] lag hold worst

# Take delay cells off the ts tree's clk_scan input, nearest the multiplexer first
# The measure step removes them while the lag at ss is over the target; the apply step removes as many.
if {$step eq "apply"} {
    set in [open $record_file]
    set record [read $in]
    close $in
    if {![regexp {removed (\d+)} $record -> to_remove]} {
        error "eco_shift: no count of removed delay cells in $record_file"
    }
}
set mux [[[tree_root_net ts] getFirstOutput] getInst]
set removed 0
while {$step eq "measure" ? $lag > $lag_target : $removed < $to_remove} {
    set driver [[[$mux findITerm A1] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_scan_delay_* [[$driver getInst] getName]]} {
        if {$step eq "apply"} {
            error "eco_shift: only $removed delay cells on the ts multiplexer's clk_scan input, $to_remove to remove"
        }
        puts "eco_shift: no delay cell left on the ts multiplexer's clk_scan input"
        break
    }
    set cell [$driver getInst]
    set input_net [[$cell findITerm A] getNet]
    set output_net [$driver getNet]
    foreach iterm [net_loads $output_net] {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    dict set touched [$input_net getName] $input_net
    incr removed
    lassign [report_figures "$removed delay cells removed"] lag hold worst
}

# Delay TS_CLK alone, one cell at a time, recording its hold for each count
set port_buffer [[[[$block findBTerm TS_CLK] getNet] getFirstOutput] getInst]
set added {}
set holds [list [list 0 $hold $worst]]
for {set delays 1} {$delays <= $max_delay_cells} {incr delays} {
    lappend added [delay_input $port_buffer A sky130_fd_sc_hd__clkbuf_2 eco_ts_clk_delay_$delays]
    lassign [report_figures "$delays delay cells on TS_CLK"] lag hold worst
    lappend holds [list $delays $hold $worst]
}
if {$step eq "measure"} {
    set out [open $record_file w]
    puts $out "removed $removed"
    foreach entry $holds {
        puts $out "hold [join $entry { }]"
    }
    close $out
    puts "eco_shift: measured at $corner, $removed delay cells to remove"
    exit
}

# Take the least count that meets the margin at both corners, and remove the cells beyond it
set slow_holds {}
foreach {match count hold worst} [regexp -all -inline {hold (\d+) (\S+) (\S+)} $record] {
    dict set slow_holds $count [list $hold $worst]
}
set chosen ""
foreach entry $holds {
    lassign $entry count hold worst
    lassign [dict get $slow_holds $count] slow_hold slow_worst
    if {min($hold, $slow_hold) >= $hold_target && min($worst, $slow_worst) >= 0} {
        set chosen $count
        break
    }
}
if {$chosen eq ""} {
    error "eco_shift: TS_CLK's shift hold misses the margin with up to $max_delay_cells delay cells"
}
for {set count $max_delay_cells} {$count > $chosen} {incr count -1} {
    set cell [lindex $added [expr {$count - 1}]]
    set output_net [[$cell findITerm X] getNet]
    set input_net [[$cell findITerm A] getNet]
    foreach iterm [net_loads $output_net] {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
}
set added [lrange $added 0 [expr {$chosen - 1}]]
set delays $chosen
lassign [report_figures "$delays delay cells kept on TS_CLK"] lag hold worst

# Legalize the new cells around the old ones, with a site clear on each side
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_npc_padding
if {[llength $added]} {
    set_placement_padding -instances [concat {*}[lmap inst $added {get_cells [$inst getName]}]] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Reroute the nets that changed
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_shift: $removed delay cells removed from the ts tree, $delays added on TS_CLK, [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set route_args [list -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas -report_file $stage_dir/antennas_$round.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $stage_dir/antennas.rpt]} {
    error "eco_shift: antenna violations remain"
}
if {[llength $added]} {
    set_placement_padding -instances [concat {*}[lmap inst $added {get_cells [$inst getName]}]] -left 0 -right 0
}
check_placement -verbose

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
    error "eco_shift: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
}
puts "eco_shift: every connected net is routed"

write_db $stage_dir/$design_name.odb
