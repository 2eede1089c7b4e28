# Vitrel-DEM scan chain tracing

source flow/config.tcl
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set chain_file $::env(SCAN_CHAIN_FILE)

# Buffers and inverters that may stand on a scan or clock path
set buffer_pattern {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Return the tree and polarity of a clock net, walking back through clock gates, buffers and inverters
proc clock_source {net} {
    global roots buffer_pattern inverter_pattern
    set name [$net getName]
    if {[info exists ::net_source($name)]} {
        return $::net_source($name)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan: clock net $name has no cell driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $roots [$inst getName]]} {
        set source [list [dict get $roots [$inst getName]] 0]
    } elseif {[regexp {__s?dlclkp_[0-9]+$} $master]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp $buffer_pattern $master]} {
        set source [clock_source [[$inst findITerm A] getNet]]
    } elseif {[regexp $inverter_pattern $master]} {
        lassign [clock_source [[$inst findITerm A] getNet]] tree inverted
        set source [list $tree [expr {!$inverted}]]
    } else {
        error "scan: clock net $name is driven by [$inst getName] ($master), which is no clock gate, buffer or tree root"
    }
    set ::net_source($name) $source
    return $source
}

# Return the scan inputs and scan_out ports that a net reaches through buffers and inverters, with their polarity
proc scan_loads {net} {
    global buffer_pattern inverter_pattern
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop [$inst getName] $inverted]
            } elseif {$pin eq "A" && [regexp $buffer_pattern $master]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            } elseif {$pin eq "A" && [regexp $inverter_pattern $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

# Map each tree's root clock mux to the tree
set roots {}
set chain_count 0
foreach {tree root_name count} $scan_trees {
    if {[$block findInst $root_name] eq "NULL"} {
        error "scan: no clock mux $root_name at the root of the $tree tree"
    }
    dict set roots $root_name $tree
    incr chain_count $count
}

# Find every scan flop with its tree and edge
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    set clock_pin [expr {[$master findMTerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
    set clock_net [[$inst findITerm $clock_pin] getNet]
    if {$clock_net eq "NULL"} {
        error "scan: [$inst getName] has no clock"
    }
    lassign [clock_source $clock_net] tree inverted
    set edge [expr {($clock_pin eq "CLK_N") ^ $inverted ? "fall" : "rise"}]
    dict set flops [$inst getName] [list $tree $edge]
}
puts "scan: [dict size $flops] scan flops in [$block getName]"

# Follow each chain from scan_in to scan_out
set definition {}
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan: no connected port scan_in\[$index\]"
    }
    set net [$port getNet]
    set lines {}
    set trees {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan: chain $index forks or stops after [llength $lines] flops, at net [$net getName] with [llength $loads] scan loads"
        }
        lassign [lindex $loads 0] kind name inverted
        if {$inverted} {
            error "scan: chain $index inverts on its way to $name"
        }
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$index\]"} {
                error "scan: chain $index ends at $name"
            }
            break
        }
        if {[dict exists $on_chain $name]} {
            error "scan: $name is reached twice, on chain [dict get $on_chain $name] and chain $index"
        }
        dict set on_chain $name $index
        lassign [dict get $flops $name] tree edge
        if {$tree ni $trees} {
            lappend trees $tree
        }
        lappend lines [format "%d %s %s" [expr {[llength $lines] + 1}] $edge [plain_name $name]]
        set net [[[$block findInst $name] findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "scan: $name has no output net"
        }
    }
    if {[llength $trees] != 1} {
        error "scan: chain $index holds flops of the trees $trees"
    }
    puts [format "scan: chain %d %-4s %5d flops, %s to %s" $index $trees [llength $lines] \
        [lindex [lindex $lines 0] 2] [lindex [lindex $lines end] 2]]
    lappend definition [format "chain %d %s %d scan_in\[%d\] scan_out\[%d\]" $index $trees [llength $lines] $index $index] {*}$lines
}

# Every scan flop must sit on a chain
set missing [lmap name [dict keys $flops] {expr {[dict exists $on_chain $name] ? [continue] : [plain_name $name]}}]
if {[llength $missing]} {
    error "scan: [llength $missing] scan flops are on no chain, for example [lindex $missing 0]"
}

# Compare with the definition written at placement, where one is given
if {[info exists ::env(PLACED_CHAINS)] && [file exists $::env(PLACED_CHAINS)]} {
    set in [open $::env(PLACED_CHAINS)]
    set placed [lsearch -all -inline -not -regexp [split [string trim [read $in]] \n] {^#}]
    close $in
    set traced [lsearch -all -inline -not -regexp $definition {^#}]
    if {$placed eq $traced} {
        puts "scan: every chain has the order of $::env(PLACED_CHAINS)"
    } else {
        set moved [llength [lmap placed_line $placed traced_line $traced {expr {$placed_line eq $traced_line ? [continue] : 1}}]]
        puts "scan: $moved lines differ from $::env(PLACED_CHAINS); the traced order stands"
    }
}

# Write the definition
set out [open $chain_file w]
puts $out "# Vitrel-DEM scan chains of the final netlist"
puts $out "# chain INDEX TREE LENGTH SCAN_IN SCAN_OUT, then POSITION EDGE INSTANCE from scan_in to scan_out"
puts $out [join $definition \n]
close $out
puts "scan: wrote $chain_file, [dict size $on_chain] flops on $chain_count chains"
