# Vitrel-DEM timing models against flat timing

proc fail {message} {
    puts "check_models: FAIL $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set step [need_env CHECK_STEP]
set check_dir [need_env CHECK_DIR]
set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Port groups: name, mode, ports, clock
set groups {
    ADC_in     func  {ADC_I[*] ADC_Q[*]}                                              clk_adc
    SM_in      func  {SM_RD_DATA[*]}                                                  clk_core
    SM_out     func  {SM_WR_EN SM_WR_ADDR[*] SM_WR_DATA[*] SM_RD_EN SM_RD_ADDR[*]}    clk_core
    TS_out     func  {TS_DATA[*] TS_VALID TS_SYNC}                                    clk_ts_out
    TS_CLK     func  {TS_CLK}                                                         clk_ts_out
    RING_in    func  {RING_IN_DATA[*] RING_IN_STROBE}                                 clk_ring
    RING_out   func  {RING_OUT_DATA[*] RING_OUT_STROBE}                               clk_ring
    ADC_in     shift {ADC_I[*] ADC_Q[*]}                                              clk_scan
    SM_in      shift {SM_RD_DATA[*]}                                                  clk_scan
    SM_out     shift {SM_WR_EN SM_WR_ADDR[*] SM_WR_DATA[*] SM_RD_EN SM_RD_ADDR[*]}    clk_scan
    TS_out     shift {TS_CLK TS_DATA[*] TS_VALID TS_SYNC}                             clk_scan
    RING_in    shift {RING_IN_DATA[*] RING_IN_STROBE}                                 clk_scan
    RING_out   shift {RING_OUT_DATA[*] RING_OUT_STROBE}                               clk_scan
    scan_in    shift {scan_in[*]}                                                     clk_scan
    scan_out   shift {scan_out[*]}                                                    clk_scan
}
set limit_share 0.02

proc need_file {file} {
    if {![file readable $file]} {
        fail "missing file $file"
    }
    return $file
}

proc result_file {side mode corner} {
    return $::check_dir/${side}_${mode}_$corner.txt
}

# Write a Verilog wrapper that holds the model as its only instance, with the model's ports
proc write_wrapper {cell_name file} {
    set widths {}
    set directions {}
    foreach port [get_lib_pins */$cell_name/*] {
        set name [get_name $port]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend widths $base $index
        } else {
            dict set directions $name [get_property $port direction]
        }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $widths $name]} {
            set indices [lsort -integer [dict get $widths $name]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set out [open $file w]
    puts $out "module ${cell_name}_chip ([join [dict keys $directions] {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $cell_name u_dem ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
}

# Worst slack through a pin in one direction; INF where no path reaches it
proc pin_slack {pin side} {
    set slack [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        return INF
    }
    return $slack
}

if {$step in {flat model}} {
    set mode [need_env CHECK_MODE]
    set corner [need_env CHECK_CORNER]
    puts "check_models: timing the $step side of $mode at $corner"

    # Read the block: the routed netlist with its parasitics, or its model in a wrapper
    set cell_lib [need_file [need_env PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
    read_liberty $cell_lib
    if {$step eq "flat"} {
        foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
            read_liberty [need_file [need_env VIEWS_DIR]/$master.lib]
        }
        read_verilog [need_file [need_env FINAL_DIR]/vitrel_dem.v]
        link_design vitrel_dem
        read_spef [need_file [need_env FINAL_DIR]/vitrel_dem_$corner.spef]
    } else {
        set model [need_file [need_env MODEL_DIR]/vitrel_dem_${mode}_$corner.lib]
        read_liberty $model
        set wrapper $check_dir/wrapper_${mode}_$corner.v
        write_wrapper vitrel_dem $wrapper
        read_verilog $wrapper
        link_design vitrel_dem_chip
        set flat_result [need_file [result_file flat $mode $corner]]
        set in [open $flat_result]
        set means {}
        foreach line [split [read $in] \n] {
            if {[regexp {^mean (\S+) (\S+)$} $line -> clock value]} {
                dict set means $clock $value
            }
        }
        close $in
    }

    # Clocks and their mean arrival at the block's registers
    # The flat side measures each mean, and the model side, which has no registers, uses the same figure.
    if {$mode eq "func"} {
        create_clock -name clk_core -period 12.0 [get_ports clk_core]
        create_clock -name clk_adc -period 17.325 [get_ports clk_adc]
        create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
        if {$step eq "flat"} {
            set block_clock [get_ports clk_core]
            set block_ts_clock [get_ports TS_CLK]
            set block_ts_outputs [get_ports {TS_DATA[*] TS_VALID TS_SYNC}]
        } else {
            set block_clock [get_pins u_dem/clk_core]
            set block_ts_clock [get_pins u_dem/TS_CLK]
            set block_ts_outputs [get_pins {u_dem/TS_DATA[*] u_dem/TS_VALID u_dem/TS_SYNC}]
        }
        create_generated_clock -name clk_ts_out -source $block_clock -divide_by 8 $block_ts_clock
        if {$step eq "flat"} {
            # Define the block's own divided clock, as its constraints do
            set in [open [need_file constraints/vitrel_dem_func.sdc]]
            set inner [lsearch -all -inline -regexp [split [read $in] \n] {^create_generated_clock .*\[get_pins }]
            close $in
            if {![llength $inner]} {
                fail "no internal generated clock in constraints/vitrel_dem_func.sdc"
            }
            foreach line $inner {
                eval $line
            }
        }
        set mean_clocks {clk_core clk_ring}
        set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
    } else {
        create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
        set mean_clocks {clk_scan}
        set_case_analysis 1 [get_ports {test_mode scan_en}]
    }
    set_propagated_clock [all_clocks]
    if {$step eq "flat"} {
        source /opt/signoff/sdc.tcl
        foreach clock $mean_clocks {
            dict set means $clock [mean_clock_arrival $clock]
        }
    }
    foreach clock $mean_clocks {
        if {![dict exists $means $clock]} {
            fail "no mean arrival of $clock from the flat side"
        }
        puts "check_models: mean $clock arrival [format %.3f [dict get $means $clock]] ns"
    }

    # Drivers and loads
    set data_inputs [all_inputs -no_clocks]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
    set_load 0.020 [all_outputs]

    # Interfaces, as the integration notes give them
    if {$mode eq "func"} {
        # ADC samples at the pins
        set_input_delay -clock clk_adc -max 7.0 [get_ports {ADC_I[*] ADC_Q[*]}]
        set_input_delay -clock clk_adc -min 1.2 [get_ports {ADC_I[*] ADC_Q[*]}]

        # Stream memory and ring, clocked at the block's mean insertion as the notes ask of the chip's tree
        set core_mean [dict get $means clk_core]
        set stream_outputs [get_ports {SM_WR_EN SM_WR_ADDR[*] SM_WR_DATA[*] SM_RD_EN SM_RD_ADDR[*]}]
        set_input_delay -clock clk_core -max [expr {6.0 + $core_mean}] [get_ports {SM_RD_DATA[*]}]
        set_input_delay -clock clk_core -min $core_mean [get_ports {SM_RD_DATA[*]}]
        set_output_delay -clock clk_core -max [expr {5.4 - $core_mean}] $stream_outputs
        set_output_delay -clock clk_core -min [expr {-$core_mean}] $stream_outputs

        # TS outputs at the block's pins, as the integration notes constrain them
        set_output_delay -clock clk_ts_out -max 20.0 $block_ts_outputs
        set_output_delay -clock clk_ts_out -min -10.0 $block_ts_outputs
        set_multicycle_path -setup -start 5 -fall_from [get_clocks clk_core] -to [get_clocks clk_ts_out]
        set_multicycle_path -hold -start 7 -fall_from [get_clocks clk_core] -to [get_clocks clk_ts_out]

        set ring_mean [dict get $means clk_ring]
        set ring_outputs [get_ports {RING_OUT_DATA[*] RING_OUT_STROBE}]
        set_input_delay -clock clk_ring -max [expr {22.5 + $ring_mean}] [get_ports {RING_IN_DATA[*] RING_IN_STROBE}]
        set_input_delay -clock clk_ring -min $ring_mean [get_ports {RING_IN_DATA[*] RING_IN_STROBE}]
        set_output_delay -clock clk_ring -max [expr {22.5 - $ring_mean}] $ring_outputs
        set_output_delay -clock clk_ring -min [expr {-$ring_mean}] $ring_outputs
    } else {
        set scan_mean [dict get $means clk_scan]
        set_input_delay -clock clk_scan -max [expr {10.0 + $scan_mean}] $data_inputs
        set_input_delay -clock clk_scan -min $scan_mean $data_inputs
        set_output_delay -clock clk_scan -max [expr {10.0 - $scan_mean}] [all_outputs]
        set_output_delay -clock clk_scan -min [expr {-$scan_mean}] [all_outputs]
    }

    # Write each port's worst slack, and the TS_CLK arrival in func mode
    set out [open [result_file $step $mode $corner] w]
    dict for {clock mean} $means {
        puts $out "mean $clock $mean"
    }
    foreach {group group_mode patterns clock} $groups {
        if {$group_mode ne $mode} continue
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set pin [sta::find_pin [expr {$step eq "model" ? "u_dem/$name" : $name}]]
            if {$group eq "TS_CLK"} {
                set late [get_property $pin arrival_max_rise]
                set early [get_property $pin arrival_min_rise]
                if {$late == 0.0 && $early == 0.0} {
                    set late INF
                    set early INF
                }
            } else {
                set late [pin_slack $pin setup]
                set early [pin_slack $pin hold]
            }
            puts $out "port $group $name period $period setup $late hold $early"
        }
    }
    close $out
    puts "check_models: wrote [result_file $step $mode $corner]"
    exit 0
}

if {$step ne "compare"} {
    fail "unknown CHECK_STEP $step"
}

# Compare the worst slack of each group, side by side
set rows {}
set failures 0
set missing {}
foreach mode $modes {
    foreach corner $corners {
        foreach side {flat model} {
            set in [open [need_file [result_file $side $mode $corner]]]
            set lines [split [string trim [read $in]] \n]
            close $in
            set found 0
            foreach line $lines {
                if {[string match "mean *" $line]} continue
                if {![regexp {^port (\S+) (\S+) period (\S+) setup (\S+) hold (\S+)$} $line -> group port period setup hold]
                    || ![string is double $period] || !([string is double $setup] || $setup eq "INF")
                    || !([string is double $hold] || $hold eq "INF")} {
                    fail "unparsed line in [result_file $side $mode $corner]: $line"
                }
                dict set results $mode $corner $side $group $port [list $period $setup $hold]
                incr found
            }
            if {!$found} {
                fail "no ports in [result_file $side $mode $corner]"
            }
        }

        foreach {group group_mode patterns clock} $groups {
            if {$group_mode ne $mode} continue
            set flat_ports [dict get $results $mode $corner flat $group]
            set model_ports [dict get $results $mode $corner model $group]
            set worst {}
            set timed 0
            dict for {port values} $flat_ports {
                lassign $values period flat_setup flat_hold
                if {$flat_setup eq "INF" && $flat_hold eq "INF"} continue
                incr timed
                if {![dict exists $model_ports $port]} {
                    fail "$port missing from the model side of $mode at $corner"
                }
                lassign [dict get $model_ports $port] - model_setup model_hold
                foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
                    if {$flat_value eq "INF"} continue
                    if {$model_value eq "INF"} {
                        lappend missing "$port ($check, $mode, $corner)"
                        continue
                    }
                    foreach {side value} [list flat $flat_value model $model_value] {
                        if {![dict exists $worst $check $side] || $value < [dict get $worst $check $side]} {
                            dict set worst $check $side $value
                        }
                    }
                }
            }
            if {!$timed} {
                lappend rows [list $group $mode $corner - - - - - - "not timed"]
                continue
            }
            set limit [expr {$limit_share * $period}]
            set row [list $group $mode $corner]
            set verdict ok
            set largest 0.0
            foreach check {setup hold} {
                if {![dict exists $worst $check model]} {
                    lappend row - -
                    set verdict FAIL
                    continue
                }
                set flat_value [dict get $worst $check flat]
                set model_value [dict get $worst $check model]
                lappend row [format %.3f $model_value] [format %.3f $flat_value]
                set difference [expr {$model_value - $flat_value}]
                if {abs($difference) > abs($largest)} {
                    set largest $difference
                }
                if {abs($difference) > $limit} {
                    set verdict FAIL
                }
            }
            lappend row [format %+.3f $largest] [format %.3f $limit] $verdict
            if {$verdict ne "ok"} {
                incr failures
            }
            lappend rows $row
        }
    }
}

# Print and write the table
set header [list group mode corner "setup model" "setup flat" "hold model" "hold flat" difference limit verdict]
set format "%-9s %-6s %-13s %12s %11s %11s %10s %11s %7s  %s"
set lines [list [format $format {*}$header] [string repeat - 105]]
foreach row $rows {
    lappend lines [format $format {*}$row]
}
foreach port $missing {
    lappend lines "no arc in the model for $port"
}
set report $check_dir/check_models.rpt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts "check_models: wrote $report"
if {[llength $missing]} {
    fail "[llength $missing] timed ports without an arc in the model"
}
if {$failures} {
    fail "$failures groups differ from flat timing by more than 2% of their clock period"
}
puts "check_models: every model agrees with flat timing"
exit 0
