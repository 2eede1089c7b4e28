# Vitrel-DEM SRAM input report

proc need_env {name} {
    if {![info exists ::env($name)]} {
        puts "sram_report: FAIL no $name in the environment"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "sram_report: FAIL no file $path"
        exit 1
    }
    return $path
}

set final_dir [need_env FINAL_DIR]
set mode [need_env REPORT_MODE]
set corner [need_env REPORT_CORNER]
set target [need_env SRAM_INPUT_SLEW]

# Read the layout at one corner with its mode's constraints
read_liberty [need_file [need_env PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty [need_file [need_env VIEWS_DIR]/$master.lib]
}
read_verilog [need_file $final_dir/vitrel_dem.v]
link_design vitrel_dem
read_spef [need_file $final_dir/vitrel_dem_$corner.spef]
set ::clock_tree_built 1
source constraints/vitrel_dem_$mode.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    source [need_file $::env(EXTRA_SDC)]
}

# Group the SRAM pins
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 6} {
    puts "sram_report: FAIL [llength $macros] SRAM macros found, not 6"
    exit 1
}
set groups {addr {addr0* addr1*} din {din0*} csb {csb0 csb1} clk {clk0 clk1}}
set inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        lappend inputs $pin
    }
}

# Worst slew of each group, and the pins over the target
set over 0
dict for {group patterns} $groups {
    set worst 0
    set worst_pin ""
    set count 0
    foreach pin $inputs {
        set name [get_property $pin lib_pin_name]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$group ne "clk" && $slew > $target} {
            incr over
        }
    }
    puts [format "sram_report: %s %s %-4s %3d pins, worst slew %.3f ns at %s" $mode $corner $group $count $worst $worst_pin]
}
puts [format "sram_report: %s %s %d buffered inputs over the %.2f ns target" $mode $corner $over $target]

# Worst setup and hold into the SRAMs
set data_inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/clk[01]$}]
foreach side {max min} label {setup hold} {
    set path [lindex [find_timing_paths -to [get_pins $data_inputs] -path_delay $side] 0]
    if {$path eq ""} {
        puts "sram_report: FAIL no $label path into the SRAMs"
        exit 1
    }
    puts [format "sram_report: %s %s %-5s %7.3f ns at %s" $mode $corner $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
