# Metal-only database from the spliced DEF

foreach name {SPLICED_DEF STAGE_DIR LEF_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "build_db: FAIL: $name is not set"
        exit 1
    }
}
set stage_dir $::env(STAGE_DIR)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# Fail on any connected signal net without a wire
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    puts "build_db: FAIL: [llength $open_nets] nets have no wire, among them [lrange $open_nets 0 9]"
    exit 1
}
puts "build_db: [llength [$block getInsts]] cells and [llength [$block getNets]] nets, every connected net routed"

write_db $stage_dir/vitrel_dem.odb
write_def $stage_dir/vitrel_dem.def
puts "build_db: wrote $stage_dir/vitrel_dem.odb and vitrel_dem.def"
