# Vitrel-DEM shift model, TS_CLK arcs

# Read only by the Liberty writer, on top of the hand-off constraints of shift mode, to write the arcs of TS_CLK.
# In shift mode TS_CLK is clk_scan passed through the TS root mux, so each clk_scan edge moves it one way only. The
# writer still gives each clock edge that reaches an output a delay for both transitions, and for the one that the edge
# doesn't cause it writes a value that it never computed, such as a rise 20 ns before the falling edge, which makes
# TS_CLK rise at the clk_scan rising edge itself. Here clk_scan is no clock, so the writer times TS_CLK as a path from
# the clk_scan pin and gives it one combinational arc, rise to rise and fall to fall, through which the chip propagates
# clk_scan as a clock. Nothing here is used by the block's own sign-off.

# Time clk_scan as data
delete_clock [get_clocks clk_scan]

# Name the ports whose arcs the model takes from these constraints
# The flow reads constraints inside a procedure, so the list is a global variable.
set ::model_ports [get_ports TS_CLK]
