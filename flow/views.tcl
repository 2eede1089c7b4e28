# Vitrel-DEM hand-off views

source flow/config.tcl
source flow/report.tcl
source flow/backend.tcl
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
set mode $::env(VIEW_MODE)
set view $::env(VIEW)
set handoff_sdc $stage_dir/${design_name}_$mode.sdc
if {$mode ni {func shift} || $view ni {sdc sdc_check liberty}} {
    error "views: unknown mode $mode or view $view"
}

# Return the messages of reading constraints, less the timer's notice of a derate above 2.0
# The SRAM corner derate is above 2.0 on purpose, and the timer applies it as given.
proc constraint_problems {messages} {
    return [lsearch -all -inline -not -regexp $messages {(STA-0469\]|Warning 469:).* derating factor greater than 2\.0}]
}

# Write the clocks and the slack at each loaded corner, for comparing two readings of the constraints
proc write_timing_record {file} {
    global corners
    sta::worst_slack_cmd max
    set out [open $file w]
    foreach clock [lsort -command {apply {{a b} {string compare [get_property $a name] [get_property $b name]}}} [all_clocks]] {
        puts $out [format "clock %s period %.4f waveform {%s} generated %s propagated %s sources {%s}" \
            [get_property $clock name] [get_property $clock period] \
            [join [lmap time [$clock waveform] {format %.4f [sta::time_sta_ui $time]}]] \
            [get_property $clock is_generated] [get_property $clock is_propagated] \
            [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]]
    }
    foreach corner $corners {
        puts $out [format "slack %s setup %.3f %.3f hold %.3f %.3f" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    close $out
}

switch $view {
    sdc {
        # Read the routed design at every corner with its parasitics
        # The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is
        # read, so the parasitics come first and all three corners are loaded to pick one register for all.
        read_db $final_dir/$design_name.odb
        read_corners $corners
        foreach corner $corners {
            read_spef -corner $corner $final_dir/${design_name}_$corner.spef
        }
        set ::clock_tree_built 1
        set source_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
        read_constraints $source_sdc
        if {[llength $::sdc_warnings]} {
            error "views: $source_sdc read with warnings"
        }
        set extra_sdc ""
        if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
            set extra_sdc $::env(EXTRA_SDC)
            read_constraints $extra_sdc
            if {[llength [constraint_problems $::sdc_warnings]]} {
                error "views: $extra_sdc read with warnings"
            }
        }

        # Write the constraints as read
        write_sdc -no_timestamp $stage_dir/${mode}_written.sdc

        # Drop the SRAM derates that repeat for each corner's copy of the SRAM library, and add a title
        set in [open $stage_dir/${mode}_written.sdc]
        set lines [split [string trimright [read $in]] \n]
        close $in
        set kept {}
        set seen {}
        foreach line $lines {
            if {[string match set_timing_derate* $line]} {
                if {[dict exists $seen $line]} continue
                dict set seen $line 1
            }
            lappend kept $line
        }
        if {[llength [lsearch -all -regexp $kept {^\s*source\s}]]} {
            error "views: the written constraints source another file"
        }
        set out [open $handoff_sdc w]
        puts $out "# Vitrel-DEM $mode mode constraints for the final layout"
        if {$extra_sdc eq ""} {
            puts $out "# Written by make handoff from $source_sdc, whose comments give the reason for each exception."
        } else {
            puts $out "# Written by make handoff from $source_sdc and $extra_sdc, whose comments give the reason for each"
            puts $out "# exception and derate."
            foreach line $kept {
                if {[regexp {^set_timing_derate -cell_(delay|check) -(early|late) ([0-9.]+) \[get_lib_cells \{?[^ ]*sky130_sram} $line -> kind edge value]} {
                    dict set sram_derate $kind $edge $value
                }
            }
            if {![info exists sram_derate]} {
                error "views: no SRAM derate in the written constraints"
            }
            foreach {kind edge} {delay late delay early check late} {
                if {![dict exists $sram_derate $kind $edge]} {
                    error "views: no SRAM $kind derate $edge in the written constraints"
                }
            }
            set factors [lmap {kind edge} {delay late delay early check late check early} {
                if {![dict exists $sram_derate $kind $edge]} continue
                format "%s %s %s" $kind $edge [dict get $sram_derate $kind $edge]
            }]
            puts $out "# SRAM corner derate at every corner: [join $factors {, }]."
            set pin_hold [lsort -unique [lmap line [lsearch -all -inline -regexp $kept {^set_clock_uncertainty -hold [0-9.]+ \[get_pins \{[^ ]*macro/clk[01]\}\]$}] {regexp -inline {[0-9.]+} $line}]]
            if {[llength $pin_hold] != 1} {
                error "views: no single hold uncertainty at the SRAM clock pins: $pin_hold"
            }
            puts $out "# Hold uncertainty at the SRAM clock pins: $pin_hold ns."
        }
        puts $out "# Port budgets count from the named reference register, chosen on this layout."
        puts $out [join $kept \n]
        close $out
        write_timing_record $stage_dir/${mode}_source.rpt
        puts "views: wrote $handoff_sdc, [llength $kept] lines"
    }

    sdc_check {
        # Read the written constraints in a fresh timer, without the sign-off helpers
        set in [open $handoff_sdc]
        set sourcing [lsearch -all -inline -regexp [split [read $in] \n] {^\s*source\s}]
        close $in
        if {[llength $sourcing]} {
            error "views: $handoff_sdc sources another file: [lindex $sourcing 0]"
        }
        read_corners $corners
        read_verilog $final_dir/$design_name.v
        link_design $design_name
        foreach corner $corners {
            read_spef -corner $corner $final_dir/${design_name}_$corner.spef
        }
        sta::redirect_string_begin
        read_sdc $handoff_sdc
        set messages [constraint_problems [split [string trim [sta::redirect_string_end]] \n]]
        if {[llength $messages]} {
            puts [join $messages \n]
            error "views: $handoff_sdc reads back with messages"
        }
        puts "views: $handoff_sdc reads back without messages"

        # Compare the clocks and slacks with those of the source constraints
        write_timing_record $stage_dir/${mode}_readback.rpt
        set in [open $stage_dir/${mode}_source.rpt]
        set source_lines [split [string trim [read $in]] \n]
        close $in
        set in [open $stage_dir/${mode}_readback.rpt]
        set readback_lines [split [string trim [read $in]] \n]
        close $in
        set differences 0
        foreach source_line $source_lines readback_line $readback_lines {
            if {$source_line ne $readback_line} {
                puts "views: source   $source_line"
                puts "views: readback $readback_line"
                incr differences
            } else {
                puts "views: same     $readback_line"
            }
        }
        if {$differences} {
            error "views: $differences lines of clocks and slack differ between $handoff_sdc and its source"
        }
    }

    liberty {
        read_db $final_dir/$design_name.odb
        set corner $::env(VIEW_CORNER)
        read_corners [list $corner]

        # Read the written constraints without the input driving cells
        # The model would otherwise count the driving cell into every input arc, which hides hold at the chip level.
        set in [open $handoff_sdc]
        set lines [split [read $in] \n]
        close $in
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        if {[llength $kept] == [llength $lines]} {
            error "views: no set_driving_cell line in $handoff_sdc"
        }
        set view_sdc $stage_dir/${mode}_${corner}_model.sdc
        set out [open $view_sdc w]
        puts -nonewline $out [join $kept \n]
        close $out
        read_constraints $view_sdc
        if {[llength [constraint_problems $::sdc_warnings]]} {
            error "views: $view_sdc read with warnings"
        }
        read_spef $final_dir/${design_name}_$corner.spef

        # Write the model
        set model $stage_dir/${design_name}_${mode}_$corner.lib
        write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $model

        # Replace the arcs of the ports that the model constraints name, from a second model written under them
        # The model constraints change clocks that every other arc depends on, so only the pins they name are taken.
        if {[info exists ::env(MODEL_SDC)] && $::env(MODEL_SDC) ne ""} {
            read_constraints $::env(MODEL_SDC)
            if {[llength $::sdc_warnings]} {
                error "views: $::env(MODEL_SDC) read with warnings"
            }
            if {![info exists ::model_ports] || ![llength $::model_ports]} {
                error "views: $::env(MODEL_SDC) names no model_ports"
            }
            set retimed $stage_dir/${design_name}_${mode}_${corner}_model_ports.lib
            write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $retimed
            set in [open $model]
            set text [read $in]
            close $in
            set in [open $retimed]
            set retimed_text [read $in]
            close $in
            set template_pattern {lu_table_template\([^\n]*\n[^\}]*\}}
            if {[regexp -all -inline $template_pattern $text] ne [regexp -all -inline $template_pattern $retimed_text]} {
                error "views: $retimed has other table templates than $model"
            }
            foreach port [lsort [lmap port $::model_ports {get_full_name $port}]] {
                set pattern "\n    pin\\(\"[string map {\[ \\\[ \] \\\]} $port]\"\\) \\{\n.*?\n    \\}\n"
                if {![regexp -indices $pattern $text old] || ![regexp $pattern $retimed_text new]} {
                    error "views: no pin $port in $model or $retimed"
                }
                set text [string replace $text {*}$old $new]
                puts "views: took the arcs of $port from $::env(MODEL_SDC)"
            }
            set out [open $model w]
            puts -nonewline $out $text
            close $out
        }

        # Sort each pin's timing groups by their text
        # The writer's order of the groups on one pin changes from run to run, and a fixed order lets the
        # committed copy be compared with a rebuilt one.
        set in [open $model]
        set lines [split [read $in] \n]
        close $in
        set sorted {}
        set groups {}
        set group {}
        foreach line $lines {
            if {[llength $group]} {
                lappend group $line
                if {$line eq "      \}"} {
                    lappend groups [join $group \n]
                    set group {}
                }
            } elseif {$line eq "      timing() \{"} {
                set group [list $line]
            } else {
                lappend sorted {*}[lsort $groups] $line
                set groups {}
            }
        }
        if {[llength $group] || [llength $groups]} {
            error "views: unterminated timing group in $model"
        }
        set out [open $model w]
        puts -nonewline $out [join $sorted \n]
        close $out
        puts "views: wrote $model"
    }
}
