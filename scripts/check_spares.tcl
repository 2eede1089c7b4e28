# Vitrel-DEM spare cells

# Stop with a clear message whenever the check can't run
proc fail {message} {
    puts "FAIL  check_spares: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
    fail "no file $odb_file"
}
if {[catch {source scripts/spares.tcl} message]} {
    fail "spare settings unreadable: $message"
}

# Take the plan's limits, or tighter ones from the environment
set max_distance 200.0
set max_channel_distance 450.0
set min_groups 45
foreach {name variable} {SPARE_MAX_DISTANCE max_distance SPARE_MAX_CHANNEL_DISTANCE max_channel_distance} {
    if {![info exists ::env($name)] || $::env($name) eq ""} continue
    set value $::env($name)
    if {![string is double -strict $value] || $value <= 0 || $value > [set $variable]} {
        fail "$name $value is not a distance of at most the plan's [set $variable] um"
    }
    set $variable [expr {double($value)}]
}
if {[info exists ::env(SPARE_MIN_GROUPS)] && $::env(SPARE_MIN_GROUPS) ne ""} {
    set value $::env(SPARE_MIN_GROUPS)
    if {![string is integer -strict $value] || $value < $min_groups} {
        fail "SPARE_MIN_GROUPS $value is not a count of at least the plan's $min_groups"
    }
    set min_groups $value
}
puts "check_spares: $odb_file, at most $max_distance um from every register to each kind ($max_channel_distance um\
    inside a macro channel), at least $min_groups complete groups"

if {[catch {read_db $odb_file} message]} {
    fail "database unreadable: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the spare cells into groups by name and master
set masters [dict merge $spare_kinds [list tie $spare_tie_master]]
set groups {}
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    if {![regexp {^spare_([0-9]{2,})_([a-z0-9]+)$} $name -> number kind] || ![dict exists $masters $kind]} {
        lappend faults "$name is not a spare name of a known kind"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $kind]} {
        lappend faults "$name is a $master, not a [dict get $masters $kind]"
        continue
    }
    dict set groups $number $kind $inst
}
if {![dict size $groups] && ![llength $faults]} {
    fail "no spare cells (instance names ${spare_prefix}*) in $odb_file"
}

# Return the loads and ports on a net other than the given pin
proc other_pins {net iterm} {
    set others [llength [$net getBTerms]]
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            incr others
        }
    }
    return $others
}

# Check each group's ties and open outputs
set complete 0
dict for {number cells} $groups {
    set low spare_${number}_low
    set group_faults [llength $faults]
    foreach kind [dict keys $masters] {
        if {![dict exists $cells $kind]} {
            lappend faults "group $number has no $kind"
        }
    }
    dict for {kind inst} $cells {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
            lappend faults "$name is not placed"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin "$name/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || ![tie_net $net]} {
                    lappend faults "$pin is not on a tie net"
                } elseif {[$net getName] ne $low} {
                    lappend faults "$pin is on the tie net [$net getName], not on $low"
                }
                continue
            }
            if {$kind eq "tie" && [[$iterm getMTerm] getName] eq "LO"} {
                if {$net eq "NULL" || [$net getName] ne $low} {
                    lappend faults "$pin does not drive $low"
                    continue
                }
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![string match spare_${number}_* [[$load getInst] getName]]} {
                        lappend faults "$low ties [[$load getInst] getName]/[[$load getMTerm] getName], which is not in group $number"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend faults "$low reaches a port"
                }
            } elseif {$net ne "NULL" && [other_pins $net $iterm]} {
                lappend faults "$pin drives [$net getName]"
            }
        }
    }
    if {[llength $faults] == $group_faults} {
        incr complete
    }
}

# Return an instance's centre in um
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the functional registers: every flip-flop without the spare prefix
lassign [split_flops $block] registers spare_flops
if {![llength $registers]} {
    fail "no functional register in $odb_file"
}
set clock_gates 0
set latches 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
        incr clock_gates
    } elseif {[regexp {__dl[a-z]+_[0-9]+$} $master]} {
        incr latches
    }
}
puts "check_spares: [llength $registers] functional registers, every flip-flop without the prefix $spare_prefix;\
    $clock_gates clock-gate latches, $latches other latches and the SRAMs are not counted"

# Find the macro channels, which the placement keeps free of logic by blockages and which hold no spares
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set register_points {}
set channel_registers 0
foreach inst $registers {
    lassign [centre $inst] x y
    set place rows
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set place channel
            incr channel_registers
            break
        }
    }
    lappend register_points [list $x $y [$inst getName] $place]
}
puts "check_spares: $channel_registers of them inside the [llength $channels] macro channels"

# Measure the nearest spare of each kind from every register, centre to centre
set worst {}
dict for {kind master} $spare_kinds {
    set points {}
    dict for {number cells} $groups {
        if {[dict exists $cells $kind]} {
            lappend points [centre [dict get $cells $kind]]
        }
    }
    set far {rows {0.0 ""} channel {0.0 ""}}
    foreach register $register_points {
        lassign $register x y name place
        set near ""
        foreach point $points {
            lassign $point spare_x spare_y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$near eq "" || $distance < $near} {
                set near $distance
            }
        }
        if {$near ne "" && $near > [lindex [dict get $far $place] 0]} {
            dict set far $place [list $near $name]
        }
    }
    dict set worst $kind [list [llength $points] {*}[dict get $far rows] {*}[dict get $far channel]]
}

# Judge and write the report
set failures 0
set out [open $::env(CHECK_REPORT) w]
puts $out "Spare cells of $odb_file"
puts $out "functional registers [llength $registers] (flip-flops without the spare prefix), $clock_gates clock-gate latches and $latches other latches not counted"
puts $out "registers inside the macro channels $channel_registers"
puts $out [format "%-6s %-26s %6s %10s  %-50s %10s  %s" kind master cells rows_um register channel_um register]
proc judge {ok text} {
    global failures out
    set line "[expr {$ok ? "ok  " : "FAIL"}]  $text"
    puts $line
    puts $out $line
    if {!$ok} {
        incr failures
    }
}
dict for {kind found} $worst {
    lassign $found count far register channel_far channel_register
    puts $out [format "%-6s %-26s %6d %10.1f  %-50s %10.1f  %s" $kind [dict get $spare_kinds $kind] $count $far \
        [expr {$register eq "" ? "-" : $register}] $channel_far [expr {$channel_register eq "" ? "-" : $channel_register}]]
}
dict for {kind found} $worst {
    lassign $found count far register channel_far channel_register
    if {!$count} {
        judge 0 "no spare $kind ([dict get $spare_kinds $kind])"
        continue
    }
    judge [expr {$far <= $max_distance}] [format "%s: %d cells, worst %.1f um from %s (at most %.1f)" $kind $count $far $register $max_distance]
    if {$channel_registers} {
        judge [expr {$channel_far <= $max_channel_distance}] [format "%s: worst %.1f um from %s inside a channel (at most %.1f)" \
            $kind $channel_far $channel_register $max_channel_distance]
    }
}
judge [expr {$complete >= $min_groups}] "$complete complete groups of [dict size $groups] numbered (at least $min_groups)"
judge [expr {![llength $faults]}] "[llength $faults] faults in the spare cells' names, ties and outputs"
foreach fault $faults {
    puts $out "fault $fault"
}
foreach fault [lrange $faults 0 9] {
    puts "FAIL  $fault"
}
close $out

if {$failures} {
    puts "check_spares: $failures checks failed, report in $::env(CHECK_REPORT)"
    exit 1
}
puts "check_spares: all checks passed, report in $::env(CHECK_REPORT)"
