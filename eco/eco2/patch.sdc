# Patch netlist: the block's clock, with its inputs late as in the routed block
# The period is short of the block's by what the patch's wires take once routed, as for ECO 1. The
# copy buffer's completions and the redo term reach the patch some 720 to 900 ps after the clock at SS
# in eco2-K2, so they get the late delay here and meet a single gate before their flop or output.

create_clock -name core_clk -period 400 [get_ports clk]
set_input_delay 77 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 250 -clock core_clk [get_ports {rewrite_valid mark_valid redo_term_n}]
set_output_delay 50 -clock core_clk [all_outputs]
