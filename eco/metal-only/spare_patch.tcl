# Metal-only qualification patch

foreach name {BASE_DIR STAGE_DIR SPARE_GROUP SPARE_KIND SPARE_PIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_patch: FAIL: $name is not set"
        exit 1
    }
}
set stage_dir $::env(STAGE_DIR)
set group $::env(SPARE_GROUP)
set kind $::env(SPARE_KIND)
set pin $::env(SPARE_PIN)

read_db $::env(BASE_DIR)/vitrel_dem.odb
set block [ord::get_db_block]

# Find the spare input on its group's tie-low net
set tie [$block findInst spare_${group}_tie]
set spare [$block findInst spare_${group}_$kind]
set low [$block findNet spare_${group}_low]
if {$tie eq "NULL" || $spare eq "NULL" || $low eq "NULL"} {
    puts "spare_patch: FAIL: group $group has no tie, $kind or tie net"
    exit 1
}
set input [$spare findITerm $pin]
if {$input eq "NULL" || [$input getNet] ne $low} {
    puts "spare_patch: FAIL: spare_${group}_$kind/$pin is not on spare_${group}_low"
    exit 1
}

# Take the tie's high output, or its existing net
set high_output [$tie findITerm HI]
set high [$high_output getNet]
if {$high eq "NULL"} {
    set high [odb::dbNet_create $block spare_${group}_high]
    $high_output connect $high
    set high_class new
    puts "spare_patch: spare_${group}_tie/HI was open, now drives the new net spare_${group}_high"
} else {
    set high_class gained_pin
    puts "spare_patch: spare_${group}_tie/HI drives [$high getName] already"
}

# Move the input from tie-low to tie-high
$input disconnect
$input connect $high
puts "spare_patch: spare_${group}_$kind/$pin moved from [$low getName] to [$high getName]"

# Release the wires of both changed nets
set out [open $stage_dir/changed_nets.txt w]
foreach net [list $low $high] class [list lost_pin $high_class] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $out "[$net getName] $class"
    puts "spare_patch: [$net getName] released ($class), [llength [$net getITerms]] pins"
}
close $out

write_def $stage_dir/patched.def
puts "spare_patch: wrote $stage_dir/patched.def"
