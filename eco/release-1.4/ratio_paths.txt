# Named paths for the corner ratios of the standard cells, from the launching clock pin, in release 1.4's layout
# Release 1.3.1's paths (eco/release-1.3.1/ratio_paths.txt), with the ACS path ending at the group's own clock gate,
# since the tree's clone of it in release 1.3's layout has another number in this one
acs_setup        u_branch_metric.read_pointer[0]_reg/CLK          u_acs_array.group[4].metric_gate.gate_cell/GATE
reset_fanout     u_clock_reset.core_reset.stage2_reg/CLK          SM_WR_DATA[22]_reg/RESET_B
sram_address     u_carrier_recovery.read_pointer[6]_reg/CLK       u_carrier_recovery.symbol_buffer.macro/addr1[5]
