# Vitrel-DEM timing of one layout for the rerouted-net trace

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trace_rerouted: FAIL no $name in the environment"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "trace_rerouted: FAIL no file $path"
        exit 1
    }
    return $path
}

proc ns {seconds} {
    return [format %.6f [expr {$seconds * 1e9}]]
}

proc write_clock_pins {out label pins side} {
    set clocked 0
    foreach pin $pins {
        set rise [get_property $pin arrival_${side}_rise]
        set fall [get_property $pin arrival_${side}_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6} {
            puts $out "$label\t[get_full_name $pin]\t-\t-\t-"
            continue
        }
        set clocks [join [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]] ,]
        puts $out [format "%s\t%s\t%.6f\t%.6f\t%s" $label [get_full_name $pin] $rise $fall $clocks]
        incr clocked
    }
    return $clocked
}

set final_dir [need_env FINAL_DIR]
set mode [need_env TRACE_MODE]
set corner [need_env TRACE_CORNER]
set side [need_env TRACE_SIDE]
set output [need_env TRACE_OUTPUT]
if {$side ni {max min}} {
    puts "trace_rerouted: FAIL TRACE_SIDE is $side, not max or min"
    exit 1
}
set sdc [need_file constraints/vitrel_dem_$mode.sdc]
puts "trace_rerouted: $final_dir in $mode mode at $corner, $side paths"

# Read the layout at one corner with its own parasitics
read_liberty [need_file [need_env PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty [need_file [need_env VIEWS_DIR]/$master.lib]
}
read_verilog [need_file $final_dir/vitrel_dem.v]
link_design vitrel_dem
read_spef [need_file $final_dir/vitrel_dem_$corner.spef]
set ::clock_tree_built 1
source $sdc

# Time with sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set worst [sta::worst_slack_cmd $side]
puts "trace_rerouted: worst $side slack [ns $worst] ns"

set out [open $output w]
puts $out "layout\t$final_dir\t$mode\t$corner\t$side\t[ns $worst]"

# Write the clock arrival at every register and SRAM clock pin
set clock_pins [all_registers -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[regexp {/clk[01]$} [get_full_name $pin]]} {
        lappend clock_pins $pin
    }
}
set clock_pins [lsort -unique $clock_pins]
set clocked [write_clock_pins $out clock_pin $clock_pins $side]
puts "trace_rerouted: [llength $clock_pins] clock pins, $clocked of them clocked"
if {$clocked == 0} {
    puts "trace_rerouted: FAIL no clock reaches a register"
    exit 1
}

# Write the worst path to every endpoint, split into launch clock, data and capture clock pins
set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
    puts "trace_rerouted: FAIL no $side path found"
    exit 1
}
set network {}
foreach end $ends {
    set pins [[$end path] pins]
    set start [get_full_name [get_property $end startpoint]]
    set data {}
    set launch {}
    set in_clock 0
    foreach pin $pins {
        set name [get_full_name $pin]
        if {$in_clock} {
            lappend launch $name
            dict set network $name $pin
        } else {
            lappend data $name
        }
        if {$name eq $start} {
            set in_clock 1
        }
    }
    set capture {}
    set capture_path [$end target_clk_path]
    if {$capture_path ne "NULL" && $capture_path ne ""} {
        foreach pin [$capture_path pins] {
            lappend capture [get_full_name $pin]
            dict set network [get_full_name $pin] $pin
        }
    }
    puts $out [join [list endpoint [get_full_name [$end pin]] [$end check_role] [ns [$end slack]] \
        [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
        [ns [$end target_clk_delay]] $start [join $data " "] [join $launch " "] [join $capture " "]] \t]
}
puts "trace_rerouted: [llength $ends] endpoints"

# Write the arrival at every pin of the clock network that those paths pass
set network_pins [dict values $network]
write_clock_pins $out network_pin $network_pins $side
puts "trace_rerouted: [llength $network_pins] clock network pins"

# Write the clock arrivals again without derates, as the project's clock script measures them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_clock_pins $out clock_pin_plain $clock_pins $side
close $out
puts "trace_rerouted: written to $output"
