# Vitrel-DEM release 1.4: register clock pins over a slew bound at tt
#
# The specification holds the slew at every register's clock pin to 150 ps at tt, which sign-off's clocks check
# reads one corner a session. This script times a layout at tt alone from its extracted parasitics and lists the
# clock pins whose slew exceeds CLOCK_SLEW_BOUND (ns), each with its slew, the leaf net and the cell that drives it.
# The spare flops, whose clock pins are tied, are left out.
# With CLOCK_SLEW_FAIL=1 it fails when it lists any; otherwise the list is the slew stage's input.

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
source flow/scan_chains.tcl
set corner tt_025C_1v80
set bound $::env(CLOCK_SLEW_BOUND)
set list_file $::env(CLOCK_SLEW_LIST)
set input_dir $::env(INPUT_DIR)

read_db $input_dir/$design_name.odb
read_corners $corner
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $input_dir/${design_name}_$corner.spef

set count 0
set checked 0
set worst 0.0
set out [open $list_file w]
puts $out "# register clock pins over $bound ns of slew at $corner: pin slew_ns leaf_net driver driver_master"
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop_master [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "clock_slew: no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "clock_slew: no slew on $name"
    }
    incr checked
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $bound} continue
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "clock_slew: the clock net [$net getName] of $name has no driving cell"
    }
    puts $out [format "%s %.4f %s %s %s" $name $slew [$net getName] [$driver getName] [[$driver getMaster] getName]]
    incr count
}
close $out
if {!$checked} {
    error "clock_slew: no register clock pin found"
}
puts [format "clock_slew: %d of %d register clock pins over %.3f ns at %s, the worst %.4f ns, listed in %s" \
    $count $checked $bound $corner $worst $list_file]
if {[info exists ::env(CLOCK_SLEW_FAIL)] && $::env(CLOCK_SLEW_FAIL) && $count} {
    error "clock_slew: FAIL $count register clock pins over $bound ns at $corner"
}
