# Patch netlist: the block's clock, with its inputs late as in the routed block
# The answer's next state arrives some 850 ps into the cycle, so it gets the last gate.

create_clock -name core_clk -period 943 [get_ports clk]
set_input_delay 300 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 850 -clock core_clk [get_ports {cfg_drs_data_next* cfg_drs_opcode_next*}]
set_output_delay 50 -clock core_clk [all_outputs]
