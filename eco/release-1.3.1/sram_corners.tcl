# Vitrel-DEM SRAM timing under corner derates

proc fail {message} {
    puts "sram_corners: FAIL $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "no $name in the environment"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        fail "no file $path"
    }
    return $path
}

set final_dir [need_env FINAL_DIR]
set mode [need_env REPORT_MODE]
set corner [need_env REPORT_CORNER]
set report [need_env REPORT_FILE]
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# The standard cells may come from another corner than the parasitics, to measure temperature alone
set cell_corner $corner
if {[info exists ::env(CELL_CORNER)] && $::env(CELL_CORNER) ne ""} {
    set cell_corner $::env(CELL_CORNER)
}

# Each case is a name and the SRAM derates: delay late, delay early, check late, check early
set cases {}
if {[info exists ::env(DERATE_CASES)]} {
    set cases $::env(DERATE_CASES)
}
foreach case $cases {
    if {[llength $case] != 5} {
        fail "a derate case needs a name and four factors: $case"
    }
    foreach factor [lrange $case 1 end] {
        if {![string is double -strict $factor] || $factor <= 0} {
            fail "derate $factor of case [lindex $case 0] is not a positive number"
        }
    }
}

# Read the layout at one corner with its mode's constraints
read_liberty [need_file [need_env PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_corner.lib]
foreach master $sram_masters {
    read_liberty [need_file [need_env VIEWS_DIR]/$master.lib]
}
read_verilog [need_file $final_dir/vitrel_dem.v]
link_design vitrel_dem
read_spef [need_file $final_dir/vitrel_dem_$corner.spef]
set ::clock_tree_built 1
source [need_file constraints/vitrel_dem_$mode.sdc]
puts "sram_corners: $mode $corner read, standard cells at $cell_corner"

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 6} {
    fail "[llength $macros] SRAM macros found, not 6"
}
set out [open $report w]
puts $out "mode $mode corner $corner cells $cell_corner"

# Give the worst path of a set, or none
proc worst {side args} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
    if {$path eq ""} {
        return {none none none}
    }
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Give the clock-to-dout delay on a read path, which starts at the macro's dout1 on clk1's falling edge
proc read_arc {path instance} {
    set first [lindex [get_property $path points] 0]
    set pin [get_full_name [get_property $first pin]]
    if {![string match "$instance/dout1*" $pin]} {
        return {}
    }
    return [expr {[get_property $first arrival] - [get_property [get_pins $instance/clk1] arrival_max_fall]}]
}

# Time each macro's reads and inputs, and return the worst slack
proc report_case {name} {
    global macros out
    set least ""
    foreach macro $macros {
        set instance [get_full_name $macro]
        set inputs [get_pins -of_objects $macro -filter "direction == input"]
        set data_inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/clk[01]$}]
        set reads [get_pins $instance/dout1*]
        set path [lindex [find_timing_paths -path_delay max -through $reads -group_path_count 1] 0]
        if {$path eq ""} {
            fail "no read path from $instance"
        }
        set arc [read_arc $path $instance]
        if {$arc eq ""} {
            fail "the worst read path of $instance does not start at its dout1"
        }
        set figures {}
        foreach {label side arguments} [list read_setup max [list -through $reads] input_setup max [list -to [get_pins $data_inputs]] \
                read_hold min [list -through $reads] input_hold min [list -to [get_pins $data_inputs]]] {
            set result [worst $side {*}$arguments]
            if {[lindex $result 0] eq "none"} {
                fail "no $label path at $instance"
            }
            dict set figures $label [lindex $result 0]
            puts $out "path $name $instance $label [lrange $result 1 2]"
            if {$least eq "" || [lindex $result 0] < $least} {
                set least [lindex $result 0]
            }
        }
        puts $out [format "case %s macro %s read_setup %s input_setup %s read_hold %s input_hold %s read_arc %.4f" $name $instance \
            {*}[dict values $figures] $arc]
        puts [format "sram_corners: %-8s %-40s read setup %7s  input setup %7s  read hold %7s  input hold %7s" $name $instance \
            {*}[dict values $figures]]
    }
    return $least
}

# Add the case of the small macro's combined corner views, slow factor late and fast factor early
# Its views give the same setup and hold at every corner, so the check arcs keep their typical values.
if {[info exists ::env(SMALL_MACRO_FACTORS)] && $::env(SMALL_MACRO_FACTORS) ne ""} {
    source [need_file $::env(SMALL_MACRO_FACTORS)]
    foreach needed {ss_100C_1v60 ff_n40C_1v95} {
        if {![info exists small_macro_factor($needed)]} {
            fail "no factor for $needed in $::env(SMALL_MACRO_FACTORS)"
        }
    }
    lappend cases [list views $small_macro_factor(ss_100C_1v60) $small_macro_factor(ff_n40C_1v95) 1.0 1.0]
}

# Time the macros under each case of fixed factors
foreach case $cases {
    lassign $case name delay_late delay_early check_late check_early
    set_timing_derate -late -cell_delay $delay_late [get_lib_cells */sky130_sram_*]
    set_timing_derate -early -cell_delay $delay_early [get_lib_cells */sky130_sram_*]
    set_timing_derate -late -cell_check $check_late [get_lib_cells */sky130_sram_*]
    set_timing_derate -early -cell_check $check_early [get_lib_cells */sky130_sram_*]
    puts "sram_corners: case $name, delay $delay_late/$delay_early, check $check_late/$check_early"
    report_case $name
}

# Time them under the derate that sign-off reads, which every path must meet
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    source [need_file $::env(EXTRA_SDC)]
    puts "sram_corners: case adopted, from $::env(EXTRA_SDC)"
    set least [report_case adopted]
    puts $out "adopted worst $least"
    if {$least < 0} {
        puts "sram_corners: FAIL an SRAM path misses by [format %.3f [expr {-$least}]] ns under $::env(EXTRA_SDC)"
        set adopted_failed 1
    } else {
        puts "sram_corners: ok every SRAM path meets $::env(EXTRA_SDC), worst slack $least ns"
    }
}

# Find the clock-to-dout multiple at which each macro's worst read path reaches zero slack
# Each dout1 bit gives the multiple at which its own worst path runs out, and the macro takes the smallest. The
# multiple is then set on the macro alone to show the slack at it.
if {[info exists ::env(ZERO_SLACK)] && $::env(ZERO_SLACK) eq "1"} {
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
    set_timing_derate -late -cell_check 1.0 [get_lib_cells */sky130_sram_*]
    foreach macro $macros {
        set instance [get_full_name $macro]
        set multiple ""
        foreach pin [get_pins $instance/dout1*] {
            set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            set arc [read_arc $path $instance]
            if {$arc eq "" || $arc <= 0} {
                fail "no clock-to-dout delay through [get_full_name $pin]"
            }
            set bit_multiple [expr {1.10 + $slack * 1.10 / $arc}]
            if {$multiple eq "" || $bit_multiple < $multiple} {
                set multiple $bit_multiple
                set arc_at_limit $arc
                set bit [get_full_name $pin]
            }
        }
        if {$multiple eq ""} {
            fail "no read path from $instance"
        }
        set_timing_derate -late -cell_delay $multiple $macro
        set check [worst max -through [get_pins $instance/dout1*]]
        set_timing_derate -late -cell_delay 1.10 $macro
        puts $out [format "zero %s multiple %.2f bit %s clock_to_dout %.4f slack_at_multiple %s" $instance $multiple $bit \
            [expr {$arc_at_limit / 1.10}] [lindex $check 0]]
        puts [format "sram_corners: %-44s read slack reaches zero at %.2f times clock-to-dout (%s), slack there %s ns" \
            $instance $multiple $bit [lindex $check 0]]
    }
}

# Time the named paths of the standard cells with the signed-off SRAM derate
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_check 1.0 [get_lib_cells */sky130_sram_*]
if {[info exists ::env(RATIO_PATHS)] && $::env(RATIO_PATHS) ne ""} {
    set ratio_file [open [need_file $::env(RATIO_PATHS)]]
    set named 0
    foreach line [split [read $ratio_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3} {
            fail "unparsed named path: $line"
        }
        lassign $line label from to
        set path [lindex [find_timing_paths -path_delay max -from [get_pins $from] -to [get_pins $to] -group_path_count 1] 0]
        if {$path eq ""} {
            fail "no path $label from $from to $to"
        }
        # Take the path's own figures before any pin query, which frees the path
        set end_arrival [get_property [lindex [get_property $path points] end] arrival]
        set clock_arrival [get_property [get_pins $from] arrival_max_rise]
        if {$clock_arrival eq "" || $end_arrival eq ""} {
            fail "no arrival on path $label"
        }
        puts $out [format "named %s insertion %.4f data %.4f" $label $clock_arrival [expr {$end_arrival - $clock_arrival}]]
        puts [format "sram_corners: named %-24s clock %.3f ns, data %.3f ns" $label $clock_arrival [expr {$end_arrival - $clock_arrival}]]
        incr named
    }
    close $ratio_file
    if {$named == 0} {
        fail "no named path in $::env(RATIO_PATHS)"
    }
}
puts $out "end"
close $out
puts "sram_corners: $mode $corner written to $report"
if {[info exists adopted_failed]} {
    exit 1
}
