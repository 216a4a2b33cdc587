# Patch netlist: the block's clock, with its inputs late as in the routed block
# The answer's next state arrives some 90 ps before the edge, so it gets the last gate. The period is
# 200 ps short of the block's, because the new flops sit on leaves up to 40 ps apart and the counts'
# carry chains otherwise came within 3 ps of the ECO's setup floor once routed.

create_clock -name core_clk -period 743 [get_ports clk]
set_input_delay 300 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 650 -clock core_clk [get_ports {cfg_drs_data_next* cfg_drs_opcode_next*}]
set_output_delay 50 -clock core_clk [all_outputs]
