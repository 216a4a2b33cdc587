# gatesyn script for the ECO's patch netlist, on the spare cells' masters alone

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# Only the spare masters, and the plain flop that stands for the spare scan flop
set_dont_use {*}
unset_dont_use $::env(PATCH_CELLS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The patch's ports are nets inside the block, so they get no buffers.
set_port_buffer -none

read_rtl -top $top {*}$rtl_files
read_sdc $sdc

# The patch's cells lie on spares some 10 to 20 um apart, so every net carries about 3 fF of wire a load,
# which makes a chain of gates slow and a shallow one worth its cells.
set_layout_estimate -figures {wire_per_sink 3}

synthesize -effort high

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -noattr $out_dir/$top.v
