# Patch netlist: the block's clock, with its inputs late as in the routed block
# The answer's next state arrives some 90 ps before the edge, so it gets the last gate. The period is
# 423 ps short of the block's, with the inputs' delays shortened as much, so that the inputs keep the
# time that they have in the block: the new flops sit on spares up to 60 um apart, and at 743 ps the
# counts' paths came out 14 gates deep and missed setup by 116 ps once routed, where 520 ps gives 9.

create_clock -name core_clk -period 520 [get_ports clk]
set_input_delay 77 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 427 -clock core_clk [get_ports {cfg_drs_data_next* cfg_drs_opcode_next*}]
set_output_delay 50 -clock core_clk [all_outputs]
