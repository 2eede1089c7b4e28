# Vitrel-DEM clock insertion and skew

# Stop with a clear message whenever the check can't run
proc fail {message} {
    puts "FAIL  clock_report: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_SPEF CHECK_CORNER CHECK_MODE CHECK_REPORT VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb_file $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
if {[catch {
    source flow/config.tcl
    source flow/report.tcl
    source flow/backend.tcl
    source scripts/spares.tcl
} message]} {
    fail "flow settings unreadable: $message"
}
if {$corner ni $corners} {
    fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
puts "clock_report: $odb_file in mode $mode at $corner"

# Read the routed design at one corner, with its extracted parasitics and no derates
if {[catch {
    read_db $odb_file
    read_corners [list $corner]
    set ::clock_tree_built 1
    read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
    read_spef $spef_file
} message]} {
    fail "timing setup failed: $message"
}

# Record the slack of this mode and corner with the mode's derates, for the run record
set slack_line [format "slack %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "clock_report: $slack_line"

# Measure without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

# Limits of the specification, in ns
set core_insertion_limit 3.5
set core_skew_limit 0.7
set other_skew_limit 0.5
set shift_offset_limit 0.3

# Leave out the spare flops, which the ECO adds with a tied clock off every tree
set block [ord::get_db_block]
lassign [split_flops $block] registers spares
set all_registers [llength $registers]
puts "clock_report: left out [llength $spares] spare flops (instance names ${spare_prefix}*)"

# Measure every register and SRAM clock pin of each tree
set measured {}
set found_registers 0
set on_tree {}
set unclocked {}
foreach tree {core adc ring ts} {
    lassign [tree_groups $tree] gated plain macros writes
    foreach name [concat $gated {*}[dict values $plain] {*}[dict values $macros] {*}[dict values $writes]] {
        if {![string match */clk0 $name] && ![string match */clk1 $name]} {
            incr found_registers
            dict set on_tree [string range $name 0 [expr {[string last / $name] - 1}]] 1
        }
        lassign [clock_latency $name $corner] latency clock
        if {$latency eq ""} {
            lappend unclocked $name
            continue
        }
        set group [expr {$mode eq "func" ? $clock : "$clock/$tree"}]
        dict lappend measured $group $latency
    }
}

# Judge each group against its limits
set failures 0
set out [open $::env(CHECK_REPORT) w]
puts $out "Clock insertion and skew, $mode mode, $corner, extracted parasitics, no derates"
puts $out $slack_line
puts $out "left out [llength $spares] spare flops (instance names ${spare_prefix}*)"
puts $out [format "%-16s %6s %9s %9s %9s %9s  %s" group pins min_ns mean_ns max_ns skew_ns verdict]
proc judge {ok text} {
    global failures out
    set line "[expr {$ok ? "ok  " : "FAIL"}]  $text"
    puts $line
    puts $out $line
    if {!$ok} {
        incr failures
    }
}
if {[llength $unclocked]} {
    judge 0 "[llength $unclocked] clock pins see no clock, for example [lindex $unclocked 0]"
}
judge [expr {$found_registers == $all_registers}] "$found_registers of $all_registers registers found on the four trees"
set off_tree {}
foreach inst $registers {
    if {![dict exists $on_tree [$inst getName]]} {
        lappend off_tree $inst
    }
}
if {[llength $off_tree]} {
    set example [lindex $off_tree 0]
    judge 0 "[llength $off_tree] flops hang on no tree as registers, for example [$example getName] ([[$example getMaster] getName])"
}
set spare_faults [spare_clock_faults $block $registers $spares $corner]
if {[llength $spares]} {
    judge [expr {![llength $spare_faults]}] "[llength $spare_faults] of [llength $spares] spare flops on a clock net or clocked in timing"
}
foreach fault [lrange $spare_faults 0 4] {
    puts "FAIL  $fault"
}
set means {}
dict for {group latencies} $measured {
    set latencies [lsort -real $latencies]
    set low [lindex $latencies 0]
    set high [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    dict set means $group $mean
    set core [expr {$group in {clk_core clk_scan/core}}]
    set skew_limit [expr {$core ? $core_skew_limit : $other_skew_limit}]
    set ok [expr {$skew <= $skew_limit}]
    set limits "skew at most $skew_limit"
    if {$group eq "clk_core"} {
        set ok [expr {$ok && $high <= $core_insertion_limit}]
        set limits "insertion at most $core_insertion_limit, $limits"
    }
    puts $out [format "%-16s %6d %9.3f %9.3f %9.3f %9.3f  %s" $group [llength $latencies] $low $mean $high $skew [expr {$ok ? "ok" : "FAIL"}]]
    judge $ok [format "%s insertion %.3f to %.3f ns, skew %.3f ns (%s)" $group $low $high $skew $limits]
}

# Hold each shift tree's mean to the core tree's
if {$mode eq "shift"} {
    if {![dict exists $means clk_scan/core]} {
        fail "clk_scan reaches no core register"
    }
    foreach tree {adc ring ts} {
        if {![dict exists $means clk_scan/$tree]} {
            judge 0 "clk_scan reaches no $tree register"
            continue
        }
        set offset [expr {[dict get $means clk_scan/$tree] - [dict get $means clk_scan/core]}]
        judge [expr {abs($offset) <= $shift_offset_limit}] [format "%s tree mean %+.3f ns from the core tree's (at most %.1f)" $tree $offset $shift_offset_limit]
    }
}
close $out

if {$failures} {
    puts "clock_report: $failures checks failed in mode $mode at $corner"
    exit 1
}
puts "clock_report: all checks passed in mode $mode at $corner"
