# Vitrel-DEM functional model, TS port arcs

# Read only by the Liberty writer, on top of the hand-off constraints of func mode, to write the arcs of the TS
# ports. The writer relates an arc only to a clock defined on a port, and clk_ts and clk_ts_out are defined
# inside the block and on TS_CLK, so the TS ports get no arc from clk_core. Here the TS output registers are
# clocked from the clk_core port instead. Their registers launch on the falling edge, which the writer can only
# relate to the falling edge of clk_core, so half a clk_core period of latency is added: the data then leave at
# the true time after the falling edge that precedes the rising edge that launches them. TS_CLK becomes the
# divider's output, timed as data from clk_core. Nothing here is used by the block's own sign-off.

# Find the TS output registers
set ts_data_ports [get_ports {TS_DATA[*] TS_VALID TS_SYNC}]
set ts_registers [get_fanin -to $ts_data_ports -startpoints_only -only_cells -flat]
set ts_clock_pins [get_pins -of_objects $ts_registers -filter "is_register_clock==1"]

# Measure the clock slew at those registers
set ts_clock_slew 0.0
foreach pin $ts_clock_pins {
    set ts_clock_slew [expr {max($ts_clock_slew, [get_property $pin slew_max_fall])}]
}

# Remove the TS clocks
unset_output_delay $ts_data_ports
delete_clock [get_clocks clk_ts_out]
delete_clock [get_clocks clk_ts]

# Clock the TS registers from the clk_core port
# The clock is ideal, so that the half period can stand as its latency. Its source latency through the divider
# is still the propagated one, and its slew is the one measured above.
set core_clock [get_clocks clk_core]
set half_period [expr {[get_property $core_clock period] / 2.0}]
create_generated_clock -name clk_ts_model -source [get_ports clk_core] -master_clock $core_clock -divide_by 8 \
    -add [concat [get_ports clk_core] $ts_clock_pins]
set_clock_latency $half_period [get_clocks clk_ts_model]
set_clock_transition $ts_clock_slew [get_clocks clk_ts_model]

# Keep the model clock off the clk_core tree
# Only the TS registers take it, so the divider and TS_CLK stay on clk_core alone.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_ts_model] \
    [get_pins -of_objects [get_nets clk_core] -filter "direction==input"]

# Name the ports whose arcs the model takes from these constraints
# The flow reads constraints inside a procedure, so the list is a global variable.
set ::model_ports [concat [get_ports TS_CLK] $ts_data_ports]
