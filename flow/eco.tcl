# Vitrel-DEM electrical ECO

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_ODB)
read_corners $corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_layer_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
carry_hold_buffers $::env(INPUT_ODB) $stage_dir

# Count the slew and capacitance violations into a report
proc count_violations {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set in [open $file]
    set count [regexp -all {VIOLATED} [read $in]]
    close $in
    return $count
}

# Count with the test ports released
# Sign-off holds the scan enable, test mode and scan input nets to the same limits as any other net.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# Read the routed wires at each corner
# They are extracted in sessions of their own, because extraction changes the routed wires that the router reads.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/route_$corner.spef
}
puts "eco: [count_violations $stage_dir/electrical_before.rpt] slew and capacitance violations before"


# Start incremental global routing ahead of every edit
# In the last run it started after the tie cells were added, and their new nets were left without any wire.
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Keep the cells that an earlier attempt left without pin access as they are
# In run r09 the router stopped each time on the same register's reset pin, and the register was among the cells
# that repair may resize and legalization then moves, so those cells are kept from repair in the next attempt.
set blocked_file $stage_dir/blocked_instances.txt
set blocked {}
if {[file exists $blocked_file]} {
    set in [open $blocked_file]
    foreach name [split [string trim [read $in]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name of $blocked_file"
        }
        lappend blocked $inst
        set_dont_touch [get_cells [$inst getName]]
    }
    close $in
    puts "eco: [llength $blocked] cells kept from repair after an earlier attempt"
}

# Remember the cells and their places
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Give each group of distant loads of a tie cell a tie cell of its own
# Synthesis shares one tie cell among pins far apart, such as an SRAM's write mask, and its weak output then gives
# those pins a slew of several nanoseconds.
set tie_master [[ord::get_db] findMaster $tie_cell]
set tie_count 0
set split_nets {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} continue
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set loads [net_loads $net]
        if {[llength $loads] <= 1} continue
        set groups [split_sinks $loads 4 [expr {60 * $dbu}]]
        if {[llength $groups] > 1} {
            lappend split_nets $net
        }
        foreach group [lrange $groups 1 end] {
            set tie [odb::dbInst_create $block $tie_master eco_tie_[incr tie_count]]
            $tie setLocation {*}[pin_centroid $group]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block eco_tie_${tie_count}_$pin]
            [$tie findITerm $pin] connect $tie_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
    }
}
puts "eco: $tie_count tie cells added"

# Return the pins over their slew or capacitance limit less a margin, as a dict of pin name to its worst ratio to the
# limit itself
# The design's slew limit is tightened by the margin for the report, and the report's own pin names are kept.
proc limit_violations {margin} {
    set_max_transition [expr {0.75 * $margin}] [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 4
    set text [utl::teeStringEnd]
    set_max_transition 0.75 [current_design]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} continue
        if {$limit <= 0} continue
        if {abs($limit - 0.75 * $margin) < 1e-4} {
            set limit 0.75
        }
        set ratio [expr {$value / $limit}]
        if {![dict exists $found $pin] || [dict get $found $pin] < $ratio} {
            dict set found $pin $ratio
        }
    }
    return $found
}

# Return a pin's database terminal from a name as the timing reports print it
proc report_iterm {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Return a net's driving terminal, or NULL for a port or a net without one
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Return the larger drive strengths of a cell's family, smallest first, with the same pins and none that repair may
# not use
proc larger_sizes {master} {
    global repair_dont_use
    if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> family size]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp {^(.+)_([0-9]+)$} [$other getName] -> other_family other_size]} continue
            if {$other_family ne $family || $other_size <= $size} continue
            if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
            set barred 0
            foreach pattern $repair_dont_use {
                if {[string match $pattern [$other getName]]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend sizes [list $other_size $other]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
}

# Upsize the drivers of the nets over their slew or capacitance limit, on the extracted wires
# repair_design buffers long nets, and the nets that its buffers drive have no parasitics in this session, so it sized
# them for pin loads alone: in run r11 a buf_1 so placed drove 640 um of wire (2.63 ns at ss) and a buf_6 1,300 um.
# Upsizing keeps every net and its extracted wires, so the slew that this session computes after each swap is the
# slew of the routed net with the new cell's drive and pin loads. Clock nets, ports, macros and the cells kept from
# repair are left alone. Returns the pins still over the margin.
proc upsize_slow_drivers {margin passes} {
    global blocked_names
    set block [ord::get_db_block]
    set original {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set violations [limit_violations $margin]
        set drivers {}
        dict for {pin ratio} $violations {
            set iterm [report_iterm $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set driver_inst [$driver getInst]
            if {[[$driver_inst getMaster] isBlock] || [$driver_inst getName] in $blocked_names} continue
            set name [$driver_inst getName]
            if {![dict exists $drivers $name] || [dict get $drivers $name] < $ratio} {
                dict set drivers $name $ratio
            }
        }
        set swapped 0
        dict for {name ratio} $drivers {
            set inst [$block findInst $name]
            set master [$inst getMaster]
            regexp {_([0-9]+)$} [$master getName] -> size
            set sizes [larger_sizes $master]
            if {![llength $sizes]} continue
            # Drive grows about as the size number; take the smallest size that covers the ratio, else the largest
            set choice [lindex $sizes end]
            foreach candidate $sizes {
                regexp {_([0-9]+)$} [$candidate getName] -> candidate_size
                if {$candidate_size >= $size * $ratio / $margin} {
                    set choice $candidate
                    break
                }
            }
            if {![dict exists $original $name]} {
                dict set original $name $master
            }
            $inst swapMaster $choice
            incr swapped
        }
        puts "eco: upsizing pass $pass: [dict size $violations] pins over [expr {0.75 * $margin}] ns or their load, [dict size $drivers] drivers, $swapped upsized"
        if {!$swapped} break
    }
    # An SRAM output can't be upsized: give the loads upsized on a net that an SRAM output now drives over its limit
    # their first size again
    set restored 0
    dict for {pin ratio} [limit_violations 1.0] {
        set iterm [report_iterm $pin]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT" || ![[[$iterm getInst] getMaster] isBlock]} continue
        foreach load [net_loads [$iterm getNet]] {
            set name [[$load getInst] getName]
            if {[dict exists $original $name]} {
                [$load getInst] swapMaster [dict get $original $name]
                dict unset original $name
                incr restored
            }
        }
    }
    puts "eco: [dict size $original] drivers upsized, $restored given their first size again behind an SRAM output"
    return [limit_violations $margin]
}

# Split a clock leaf net whose far pins are over the slew margin between its driver and a copy of it
# The copy stands beside the driver on the same input net and takes the half of the loads farther from it, so both
# halves keep the same stage count. In run r11 a macro leaf's clkbuf_16 drove 30 gate clones spread over 1,000 um,
# three of which read 0.752 ns at ss.
proc split_slow_clock_nets {margin} {
    global split_nets
    set block [ord::get_db_block]
    set nets {}
    dict for {pin ratio} [limit_violations $margin] {
        set iterm [report_iterm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        dict set nets [$net getName] $net
    }
    set count 0
    dict for {name net} $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            puts "eco: clock net $name left as it is: its driver [$driver_inst getName] is not a buffer"
            continue
        }
        set loads [net_loads $net]
        if {[llength $loads] < 2} continue
        lassign [$driver_inst getLocation] x y
        set ranked [lsort -integer -index 0 [lmap iterm $loads {
            lassign [$iterm getAvgXY] found px py
            if {!$found} { lassign [[$iterm getInst] getLocation] px py }
            list [expr {abs($px - $x) + abs($py - $y)}] $iterm
        }]]
        set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
        set copy [buffer_pins $far [[$driver_inst getMaster] getName] eco_clock_split_[incr count] [list $x $y]]
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect [$input getNet]
        lappend split_nets $net
        puts "eco: clock net $name split: [llength $far] of [llength $loads] loads moved to [$copy getName]"
    }
    return $count
}

# Buffer the far loads of the nets that stay over the limit at their driver's largest size
# Such a net is a long, resistive wire: in run r11 a buf_16 drove one register's reset pin 1,500 um away at 0.77 ns.
# A buffer half way between the driver and the pins over the limit takes those pins, so that each half of the wire
# is driven on its own. Returns the nets so buffered.
proc buffer_far_loads {violations master_name} {
    global blocked_names split_nets
    set block [ord::get_db_block]
    set nets {}
    dict for {pin ratio} $violations {
        if {$ratio <= 1.0} continue
        set iterm [report_iterm $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getInst] getName] in $blocked_names} continue
        dict lappend nets [$net getName] $iterm
    }
    set count 0
    dict for {name far} $nets {
        set net [[lindex $far 0] getNet]
        lassign [[[net_driver $net] getInst] getLocation] x y
        lassign [pin_centroid $far] far_x far_y
        set middle [list [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}]]
        set buffer [buffer_pins $far $master_name eco_long_[incr count] $middle SIGNAL]
        lappend split_nets $net
        puts "eco: net $name: [llength $far] far pins moved to [$buffer getName] at $middle"
    }
    return [dict keys $nets]
}

# Buffer the SRAM outputs over their load limit, beside the pin
# An SRAM output can't be upsized, and its long net to the read register, with the antenna diodes on it, loaded
# packet_buffer_low's dout1[5] with 30.3 fF at ss against 27.56 in run r12. A buffer beside the pin takes all its loads,
# so that the SRAM drives only the buffer's input; the read paths have several nanoseconds of setup slack.
proc buffer_macro_outputs {violations threshold master_name} {
    global split_nets
    set count 0
    dict for {pin ratio} $violations {
        if {$ratio <= $threshold} continue
        set iterm [report_iterm $pin]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT" || ![[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        set loads [net_loads $net]
        if {![llength $loads]} continue
        set buffer [buffer_pins $loads $master_name eco_macro_out_[incr count] [pin_centroid [list $iterm]] SIGNAL]
        lappend split_nets $net
        puts [format "eco: %s at %.2f of its load limit: its %d loads moved to %s" $pin $ratio [llength $loads] [$buffer getName]]
    }
    return $count
}

# Delay the early core leaves on the extracted wires
# The tree stage holds each core leaf within 0.45 ns of the latest core clock pin on the wire estimate, and extraction
# widened the spread to 0.757 ns at ss in run r11, against the 0.7 ns limit: the latest pins are the SRAM write
# registers behind their SRAM leaves (3.15 to 3.32 ns), the earliest the ADC-side filter and timing recovery registers
# near the clock entry (2.56 to 2.66 ns). Here a leaf whose earliest register leads the latest core clock pin by more
# than the window gets a delay cell in front of its driver, measured at ss with the functional cases and the mode's
# derates, which scale every clock arrival by the same factor. Registers that share their driver with other pins get a
# leaf buffer of their own instead. The SRAM write registers and the SRAM clock pins are left as they are.
# The pass runs before any edit that creates a clock net: in run r12 it ran after the clock split, whose new net had no
# extracted wire in this session, so the gate clones behind it read early, were delayed, and arrived last once routed.
proc delay_early_core_leaves {window passes} {
    global setup_corner
    set test_ports [get_ports {test_mode scan_en}]
    set_case_analysis 0 $test_ports
    sta::worst_slack_cmd max
    set derate 1.05
    lassign [tree_groups core] gated plain macros writes
    set latest 0.0
    foreach name [concat $gated {*}[dict values $plain] {*}[dict values $macros] {*}[dict values $writes]] {
        set arrival [clock_arrival $name $setup_corner]
        if {$arrival ne ""} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    set floor [expr {$latest - $window * $derate}]
    set drivers {}
    foreach name [concat $gated {*}[dict values $plain]] {
        set driver [[[pin_iterm $name] getNet] getFirstOutput]
        dict lappend drivers [$driver getInst] $name
    }
    set count 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        sta::worst_slack_cmd max
        set delayed 0
        set earliest $latest
        dict for {driver pins} $drivers {
            set arrivals [lmap name $pins {clock_arrival $name $setup_corner}]
            set first [lindex [lsort -real $arrivals] 0]
            set earliest [expr {min($earliest, $first)}]
            if {$first >= $floor} continue
            set output [output_iterm $driver]
            if {$output eq "NULL"} {
                set output [$driver findITerm GCLK]
            }
            if {[llength [net_loads [$output getNet]]] == [llength $pins]} {
                set input [expr {[string match *__sdlclkp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
                delay_input $driver $input sky130_fd_sc_hd__clkbuf_2 eco_clock_delay_[incr count]
            } else {
                set master [expr {[llength $pins] <= 8 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8"}]
                set leaf [buffer_pins [lmap name $pins {pin_iterm $name}] $master eco_clock_leaf_[incr count]]
                dict unset drivers $driver
                dict set drivers $leaf $pins
            }
            incr delayed
        }
        puts [format "eco: core leaves, pass %d: latest pin %.3f ns, earliest %.3f ns, window %.3f ns with derates, %d leaves delayed" \
            $pass $latest $earliest [expr {$window * $derate}] $delayed]
        if {!$delayed} break
    }
    unset_case_analysis $test_ports
    return $count
}
set leaf_delays [delay_early_core_leaves 0.65 4]

# Repair slew and capacitance on the extracted wires
set blocked_names [lmap inst $blocked {$inst getName}]
set clock_splits [split_slow_clock_nets 0.9]
set remaining [upsize_slow_drivers 0.9 6]
puts "eco: [dict size $remaining] pins still over the margin after upsizing: [lrange [dict keys $remaining] 0 19]"
set long_nets [buffer_far_loads $remaining sky130_fd_sc_hd__buf_8]
set macro_outputs [buffer_macro_outputs [limit_violations 1.0] 1.0 sky130_fd_sc_hd__buf_4]
set_dont_use [lsearch -all -inline -not -glob $repair_dont_use *dlygate*]

# Repair the last hold misses at every corner
# With several corners loaded, OpenSTA gives clk_ts the slow corner's latency up to its divider at the fast ones too,
# which shows hold misses of up to 1.9 ns that a session of one corner, as sign-off runs, does not see. The clk_ts
# paths are left out of this repair for that reason, and timed one corner at a time by sign-off.
set_false_path -hold -to [get_clocks clk_ts]
set_false_path -hold -from [get_clocks clk_ts]
set hold_buffers [instances_added {repair_timing -hold -hold_margin 0.03}]
unset_path_exceptions -hold -to [get_clocks clk_ts]
unset_path_exceptions -hold -from [get_clocks clk_ts]
record_hold_buffers $stage_dir/hold_buffers.txt $hold_buffers

# Legalize the new and resized cells around the old ones
# Tie cells move too, so that their padding clears the npc.2 spacing that cells placed beside them can break.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne $tie_cell && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
# The new and resized cells keep a site clear on each side, so that no old cell gets a new neighbour that could take
# its pins' access points.
set_npc_padding
set_placement_padding -instances [concat {*}[lmap inst $added {get_cells [$inst getName]}]] -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
puts "eco: [llength $added] cells added"

# Reroute every net that touches a new or resized cell
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set changed $added
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 0]} {
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}

# Return the nets of the cells within a margin of the given cells
proc neighbour_nets {cells margin} {
    set block [ord::get_db_block]
    set bucket_size [expr {20 * [$block getDbUnitsPerMicron]}]
    set buckets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend buckets [expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}] $inst
    }
    set nets {}
    foreach inst $cells {
        set box [$inst getBBox]
        set column [expr {[$box xMin] / $bucket_size}]
        set row [expr {[$box yMin] / $bucket_size}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$column + $dx}],[expr {$row + $dy}]
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    set other_box [$other getBBox]
                    if {[$other_box xMin] > [$box xMax] + $margin || [$other_box xMax] < [$box xMin] - $margin} continue
                    if {[$other_box yMin] > [$box yMax] + $margin || [$other_box yMax] < [$box yMin] - $margin} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return $nets
}

# Reroute the nets of the new and moved cells' neighbours too
# A new cell beside an old one can leave that cell's pins without an access point among the old wires, which stops
# the router (DRT-1231).
set neighbours 0
dict for {name net} [neighbour_nets $changed [expr {2 * $dbu}]] {
    if {![dict exists $touched $name]} {
        dict set touched $name $net
        incr neighbours
    }
}
puts "eco: $neighbours nets of neighbouring cells to reroute"

# Reroute around the pins that an earlier attempt left without an access point
if {[llength $blocked]} {
    set count 0
    dict for {name net} [neighbour_nets $blocked [expr {5 * $dbu}]] {
        if {![dict exists $touched $name]} {
            dict set touched $name $net
            incr count
        }
    }
    puts "eco: $count more nets around [llength $blocked] pins that an earlier attempt could not reach"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Route in detail, listing any pin left without an access point for the next attempt
# A rerouted net's pin among old wires can still lack an access point (DRT-1231, seen on an old register's reset pin
# after repair had buffered its net). A retry in the same session starts from the router's half-finished wires, so
# the stage starts again from the routed database, rerouting the nets around the listed cells as well.
proc route_detailed {route_args blocked_file} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {![string match *DRT-1231* $message]} {
        error "eco: detailed routing failed: $message"
    }
    set block [ord::get_db_block]
    set names {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        # The router prints the name as the database keeps it, brackets escaped
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[$block findInst $name] eq "NULL"} {
            set name [string map {\\ {}} $name]
        }
        if {[$block findInst $name] ne "NULL"} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "eco: DRT-1231 without a pin of a known instance in the router's messages"
    }
    set out [open $blocked_file a]
    puts $out [join $names \n]
    close $out
    puts "eco: blocked pins listed for the next attempt: $names"
    error "eco: detailed routing stopped on DRT-1231"
}
set route_args [list -output_drc $::env(STAGE_DIR)/drc.rpt -drc_report_iter_step 5 -verbose 1]
route_detailed $route_args $blocked_file
for {set round 1} {$round <= 3 && [check_antennas -report_file $stage_dir/antennas_$round.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    global_connect
    route_detailed $route_args $blocked_file
}
check_antennas -report_file $stage_dir/antennas.rpt
# Check the placement without the new cells' own padding
# Their one site on each side served legalization, so that no old cell got a new neighbour that could take its pins'
# access points; check_placement reads it as a rule, and in run r12 stopped the stage on four delay cells that
# stood within a site of another cell. The npc.2 padding of the tie cells and the and2_0 stays.
set unpadded [lsearch -all -inline -not -regexp [lmap inst $added {
    list [$inst getName] [[$inst getMaster] getName]
}] "$tie_cell|sky130_fd_sc_hd__and2_0"]
if {[llength $unpadded]} {
    set_placement_padding -instances [concat {*}[lmap entry $unpadded {get_cells [lindex $entry 0]}]] -left 0 -right 0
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
    error "eco: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
}
puts "eco: every connected net is routed"

# Save the checkpoint
write_db $stage_dir/$design_name.odb

# Report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $extraction_rules $setup_corner]
write_spef $stage_dir/${design_name}_after.spef
read_spef -corner $setup_corner $stage_dir/${design_name}_after.spef
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
puts "eco: [count_violations $stage_dir/electrical_after.rpt] slew and capacitance violations after"
write_stage_reports $stage_dir 0
write_layout_image $stage_dir/eco.png
