# Patch netlist: the block's clock, with its inputs late as in the routed block
# The period is short of the block's by what the patch's wires take once routed: the new flops and
# gates sit on spares 10 to 60 um apart, so each x1 gate of the patch took some 60 to 150 ps in the
# routed block against some 30 ps here. At 743 ps the counts' paths came out 14 gates deep, and at
# 520 ps 9 to 11 gates, which still missed setup by 40 ps once routed.
# The root-port inputs reach the block 470 ps after the clock, so they get the later delay here.

create_clock -name core_clk -period 400 [get_ports clk]
set_input_delay 77 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 180 -clock core_clk [get_ports {rp_*}]
set_output_delay 50 -clock core_clk [all_outputs]
