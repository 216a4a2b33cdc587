# Patch netlist: the block's clock, with its inputs late as in the routed block
# The period is short of the block's by what the patch's wires take once routed, as for ECO 1. The
# copy buffer's completions and the redo term reach the patch some 720 to 900 ps after the clock at SS
# in eco2-K2, so they get the late delay here and meet a single gate before their flop or output. The
# counts' clear comes from ECO 1's clear tree some 370 ps after the clock and is spread over both
# counts, so it is late too and meets each count bit at its last gate (trial rewrite-B: the clear
# entered the increment's carry chain and missed setup by 205 ps).

create_clock -name core_clk -period 400 [get_ports clk]
set_input_delay 77 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 250 -clock core_clk [get_ports {rewrite_valid mark_valid redo_term_n}]
set_input_delay 200 -clock core_clk [get_ports counts_clear]
set_output_delay 50 -clock core_clk [all_outputs]
