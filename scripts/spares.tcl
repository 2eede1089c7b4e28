# Vitrel-DEM spare cells and clock nets

# Spare cells are named spare_NN_KIND, one of each kind a group, with a conb_1 whose LO net ties the group's inputs
set spare_prefix spare_
set spare_kinds {
    inv   sky130_fd_sc_hd__inv_2
    nand2 sky130_fd_sc_hd__nand2_2
    nor2  sky130_fd_sc_hd__nor2_2
    aoi   sky130_fd_sc_hd__a21oi_2
    mux   sky130_fd_sc_hd__mux2_2
    xor   sky130_fd_sc_hd__xor2_2
    buf   sky130_fd_sc_hd__buf_4
    flop  sky130_fd_sc_hd__dfrtp_2
}
set spare_tie_master sky130_fd_sc_hd__conb_1

# Return whether a master is a flip-flop, with or without scan; latches and clock gates are not
proc is_flip_flop {name} {
    return [regexp {^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$} $name]
}

# Return a flop's clock pin, CLK or CLK_N
proc flop_clock_iterm {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    return $iterm
}

# Split the flops into functional registers and spare flops by the spare prefix
proc split_flops {block} {
    global spare_prefix
    set registers {}
    set spares {}
    foreach inst [$block getInsts] {
        if {![is_flip_flop [[$inst getMaster] getName]]} continue
        if {[string match ${spare_prefix}* [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend registers $inst
        }
    }
    return [list $registers $spares]
}

# Return the inputs of an instance that can pass a clock to its outputs, or none for a sink
proc clock_inputs {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
        return [list [$inst findITerm CLK]]
    }
    if {[[$inst getMaster] isBlock] || [is_flip_flop $master] || [regexp {__dl[a-z]+_[0-9]+$} $master]} {
        return {}
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__mux} $master] && ![regexp {^A[0-3]$} $pin]} continue
        lappend inputs $iterm
    }
    return $inputs
}

# Return whether a net is driven by a tie cell, which never carries a clock
proc tie_net {net} {
    global spare_tie_master
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $spare_tie_master}]
}

# Return the clock nets as a dict of net names
# Every clock pin of a functional register, clock gate or macro is traced back through buffers, inverters, clock
# gates and mux data inputs to its source, and each net found is then followed forward through every cell that passes
# a clock, so that a tree branch that ends on no register is a clock net too. A multi-input gate is not traced
# backward, since only one of its inputs would carry the clock.
proc clock_nets {block registers} {
    set seeds {}
    foreach inst $registers {
        set iterm [flop_clock_iterm $inst]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend seeds [$iterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
            set pin [[$iterm getMTerm] getName]
            if {([$master isBlock] && [regexp {^clk[0-9]*$} $pin]) || ([regexp {__s?dlclkp_} [$master getName]] && $pin eq "CLK")} {
                lappend seeds [$iterm getNet]
            }
        }
    }

    # Trace back to the sources
    set found {}
    set queue $seeds
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]] || [tie_net $net]} continue
        dict set found [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inputs [clock_inputs [$driver getInst]]
        set is_mux [regexp {__(mux|s?dlclkp_)} [[[$driver getInst] getMaster] getName]]
        if {[llength $inputs] == 1 || $is_mux} {
            foreach iterm $inputs {
                if {[$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }

    # Follow forward from every net found
    set queue [dict values $found]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            if {$load ni [clock_inputs $inst]} continue
            foreach iterm [$inst getITerms] {
                set next [$iterm getNet]
                if {[$iterm getIoType] ne "OUTPUT" || $next eq "NULL"} continue
                if {[dict exists $found [$next getName]] || [tie_net $next]} continue
                dict set found [$next getName] $next
                lappend queue $next
            }
        }
    }
    return $found
}

# Return one line for each spare flop whose clock pin is on a clock net or sees a clock in timing
# With a corner given, the clock arrival at the pin is read from the timer as well.
proc spare_clock_faults {block registers spares {corner ""}} {
    if {![llength $spares]} {
        return {}
    }
    set nets [clock_nets $block $registers]
    if {$corner ne ""} {
        sta::worst_slack_cmd max
    }
    set faults {}
    foreach inst $spares {
        set iterm [flop_clock_iterm $inst]
        if {$iterm eq "NULL"} {
            lappend faults "[$inst getName] has no clock pin"
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
            lappend faults "[pin_name $iterm] is on the clock net [$net getName]"
            continue
        }
        if {$corner ne ""} {
            lassign [clock_latency [pin_name $iterm] $corner] latency clock
            if {$latency ne ""} {
                lappend faults [format "%s sees %s at %.3f ns" [pin_name $iterm] $clock $latency]
            }
        }
    }
    return $faults
}
