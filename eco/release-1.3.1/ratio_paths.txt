# Named paths for the corner ratios of the standard cells, from the launching clock pin
acs_setup        u_branch_metric.read_pointer[0]_reg/CLK          u_acs_array.group[4].metric_gate.gate_cell_clone71/GATE
reset_fanout     u_clock_reset.core_reset.stage2_reg/CLK          SM_WR_DATA[22]_reg/RESET_B
sram_address     u_carrier_recovery.read_pointer[6]_reg/CLK       u_carrier_recovery.symbol_buffer.macro/addr1[5]
