# Vitrel-DEM SRAM corner derate

# SRAM delays and setup checks
# The kit has only a typical view (1.80 V, 25 C) of the six macros, which every corner reads. Their delay arcs take
# the largest tt-to-ss ratio of this layout's own standard cells late and the smallest tt-to-ff ratio early, at every
# corner, in place of the 10% of each mode's constraints, and their setup checks take the late ratio.
set_timing_derate -late -cell_delay 2.05 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.60 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 2.05 [get_lib_cells */sky130_sram_*]

# SRAM hold checks
# The macros' hold arcs are negative (-0.056 ns), so the fast ratio tightens them by scaling them toward zero, by
# 0.022 ns at 0.60. Sign-off takes any early check derate under 1 as help, so the tightening is added to the hold
# uncertainty at the macros' clock pins instead (0.05 + 0.025 ns). A pin's uncertainty replaces its clock's for
# setup too, and sign-off holds it to every clock of the mode, so the pins take the mode's largest setup
# uncertainty (clk_ts in func mode, clk_scan in shift mode).
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
set_clock_uncertainty -hold 0.075 $sram_clock_pins
if {[llength [get_clocks -quiet clk_scan]]} {
    set_clock_uncertainty -setup 1.2 $sram_clock_pins
} else {
    set_clock_uncertainty -setup 2.88 $sram_clock_pins
}
