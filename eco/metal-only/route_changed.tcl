# Metal-only routing among held wires

foreach name {PATCHED_DEF CHANGED_NETS STAGE_DIR LEF_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "route_changed: FAIL: $name is not set"
        exit 1
    }
}
source flow/config.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the patched DEF, not a database
# A database keeps every net's guides from the release, and detailed_route stops on them (DRT-0218, DRT-0155).
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set in [open $::env(CHANGED_NETS)]
foreach line [split [string trim [read $in]] \n] {
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} {
        puts "route_changed: FAIL: changed net [lindex $line 0] is not in the patched DEF"
        exit 1
    }
    dict set changed [$net getName] $net
}
close $in
puts "route_changed: [dict size $changed] changed nets: [dict keys $changed]"

# Hold every other net as a special net, its wire copied shape by shape into special wires
# Both routers leave special wiring alone, whereas they move neighbours of a regular net, fixed or not.
set start [clock seconds]
set held 0
set segments 0
set vias 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special_wire $via $x $y NONE
                    incr vias
                } else {
                    odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                    incr segments
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route_changed: held $held nets as special, $segments wire shapes and $vias vias, in [expr {[clock seconds] - $start}] s"

# Route the changed nets alone
set start [clock seconds]
set route_layers [join $signal_layers -]
if {[info exists ::env(ROUTE_LAYERS)] && $::env(ROUTE_LAYERS) ne ""} {
    set route_layers $::env(ROUTE_LAYERS)
}
lassign [split $route_layers -] bottom_layer top_layer
puts "route_changed: routing on $bottom_layer to $top_layer"
set_routing_layers -signal $route_layers -clock $route_layers
global_route -verbose
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
puts "route_changed: routed in [expr {[clock seconds] - $start}] s"

# Fail on a changed net left open or a router violation
set status 0
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        puts "route_changed: FAIL: $name has no wire"
        set status 1
    }
}
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set in [open $stage_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
}
if {$violations} {
    puts "route_changed: FAIL: $violations router violations, listed in $stage_dir/drc.rpt"
    set status 1
}
write_def $stage_dir/routed.def
puts "route_changed: wrote $stage_dir/routed.def"
exit $status
