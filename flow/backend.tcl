# Vitrel-DEM back-end procedures

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set extraction_rules [dict create \
    ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Read the cells at each corner, with the SRAMs' typical views in every one
proc read_corners {names} {
    global cell_dir sram_masters
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__${corner}.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $::env(VIEWS_DIR)/$master.lib
        }
    }
}

# Set layer parasitics correlated with extraction
# The technology LEF's wire capacitance is about half of what extraction finds, which left the tree 0.6 ns slower and
# setup 1.4 ns worse after routing than the estimates showed. The kit flow's correlated values replace it.
proc set_layer_parasitics {} {
    global signal_wire_layer clock_wire_layer signal_layers clock_layers
    set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
    set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers end]
    set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
}

# Pad the cells whose implant shapes break the kit's npc.2 spacing when another cell abuts them
# A tie cell beside some cells breaks it on either side; in run r09 all 14 markers stood where an and2_0 abutted an
# o21ai or a32oi on its left, so the and2_0 gets one site on its left. Called before every legalization.
proc set_npc_padding {} {
    global tie_cell
    set_placement_padding -masters $tie_cell -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
}

# Repair slew and capacitance with test ports released
# repair_design leaves nets under case analysis alone, but sign-off holds the scan enable, test mode and scan input
# nets to the same limits as any other, so their cases are lifted for the repair and set to the functional mode's
# again after it.
proc repair_design_released {ports args} {
    set test_ports [get_ports $ports]
    unset_case_analysis $test_ports
    repair_design {*}$args
    set_case_analysis 0 $test_ports
}

# Return the net driven by a tree's root mux
proc tree_root_net {tree} {
    global scan_trees
    foreach {name mux chains} $scan_trees {
        if {$name eq $tree} {
            set inst [[ord::get_db_block] findInst $mux]
            if {$inst eq "NULL"} {
                error "clock: no root mux $mux for the $tree tree"
            }
            return [[$inst findITerm X] getNet]
        }
    }
    error "clock: no tree named $tree"
}

# Return the input pins on a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Return the mean location of pins in database units
proc pin_centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Split pins into groups of at most max_count whose bounding box spans at most max_span (half perimeter, database units)
proc split_sinks {iterms max_count max_span} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] <= $max_count && $width + $height <= $max_span} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
    return [concat [split_sinks $low $max_count $max_span] [split_sinks $high $max_count $max_span]]
}

# Return a buffer's or an inverter's output pin
proc output_iterm {inst} {
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Y]
    }
    return $iterm
}

# Insert a buffer that takes the given pins off their net, placed at a point or at their centroid
# The new net's name differs from the buffer's, because parasitics files can't tell a net's node from a cell's pin.
proc buffer_pins {iterms master_name name {location {}} {sig_type CLOCK}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock: no cell $master_name"
    }
    set source [[lindex $iterms 0] getNet]
    if {![llength $location]} {
        set location [pin_centroid $iterms]
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType $sig_type
    [$buffer findITerm A] connect $source
    [output_iterm $buffer] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# Insert a delay cell in front of an instance's clock input
proc delay_input {inst pin master_name name} {
    set iterm [$inst findITerm $pin]
    lassign [$inst getLocation] x y
    return [buffer_pins [list $iterm] $master_name $name [list $x $y]]
}

# Return the latest latency of the active clock edge at a pin, in ns, at one corner, and the clock's name
proc clock_latency {pin_name corner} {
    set pin [get_pins $pin_name]
    set edge [expr {[string match */CLK_N $pin_name] ? "fall" : "rise"}]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set latest ""
    set clock_name ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) (\S)max (\S+) } [$path tag] -> path_corner path_edge clock]} continue
        if {$path_corner ne $corner || $path_edge ne $mark} continue
        set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if {$latest eq "" || $latency > $latest} {
            set latest $latency
            set clock_name $clock
        }
    }
    $paths finish
    return [list $latest $clock_name]
}

# Return the latest latency of the active clock edge at a pin, in ns, at one corner
proc clock_arrival {pin_name corner} {
    return [lindex [clock_latency $pin_name $corner] 0]
}

# Return the mean clock arrival over pins, in ns, leaving out pins that no clock reaches
proc mean_arrival {pin_names corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach name $pin_names {
        set arrival [clock_arrival $name $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "clock: no clock reaches [lindex $pin_names 0] and the [expr {[llength $pin_names] - 1}] pins with it"
    }
    return [expr {$sum / $count}]
}

# Sort a tree's clock pins into gated registers, other registers by the buffer above them, SRAM leaves' pins, the
# write registers behind each SRAM leaf's write gate, and the gated registers by their gate
proc tree_groups {tree} {
    set gated {}
    set plain {}
    set macros {}
    set writes {}
    set by_gate {}
    set queue [list [tree_root_net $tree] "" ""]
    while {[llength $queue]} {
        set queue [lassign $queue net gate root]
        set on_macro_leaf [expr {$root ne "" && [string match clock_macro_* [$root getName]]}]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name [pin_name $iterm]
            if {[[$inst getMaster] isBlock]} {
                dict lappend macros $root $name
            } elseif {[string match *__sdlclkp_* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet] $inst $root
            } elseif {[string match *__sdf* $master]} {
                if {$gate ne "" && $on_macro_leaf} {
                    dict lappend writes $root $name
                } elseif {$gate ne ""} {
                    lappend gated $name
                    dict lappend by_gate $gate $name
                } elseif {$on_macro_leaf} {
                    dict lappend macros $root $name
                } else {
                    dict lappend plain $root $name
                }
            } else {
                set output [output_iterm $inst]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                set inst_name [$inst getName]
                set next_root [expr {[string match clkbuf_regs_* $inst_name] || [string match clock_macro_* $inst_name] ? $inst : $root}]
                lappend queue [$output getNet] $gate $next_root
            }
        }
    }
    return [list $gated $plain $macros $writes $by_gate]
}

# Return the name of an instance's pin as STA writes it
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the instance pin of a name that pin_name wrote
proc pin_iterm {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for pin $name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Return the names of the instances that a command adds
proc instances_added {script} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    uplevel 1 $script
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    return $added
}

# Append names to the hold buffer list that the later stages and the share check read
proc record_hold_buffers {file names} {
    set out [open $file a]
    foreach name $names {
        puts $out $name
    }
    close $out
    puts "hold: [llength $names] buffers recorded in $file"
}

# Write the worst and total negative slack of setup and hold at each corner
proc write_corner_slack {file} {
    global corners
    set out [open $file w]
    puts $out [format "%-14s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner $corners {
        puts $out [format "%-14s %10.3f %12.3f %10.3f %12.3f" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    close $out
    puts "slack: [join [split [string trim [exec cat $file]] \n] "\nslack: "]"
}

# Start a stage's hold buffer list from the one beside its input checkpoint
proc carry_hold_buffers {input_odb stage_dir} {
    set previous [file join [file dirname $input_odb] hold_buffers.txt]
    if {![file exists $previous]} {
        error "hold: no hold buffer list beside $input_odb"
    }
    file copy -force $previous $stage_dir/hold_buffers.txt
}
