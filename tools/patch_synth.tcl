# gatesyn script for the ECO's patch netlist, with the block's libraries and rules

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# Barred cells and design rules, as for the block
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The patch's ports are nets inside the block, so they get no buffers.
set_port_buffer -none

read_rtl -top $top {*}$rtl_files
read_sdc $sdc

synthesize -effort medium

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -noattr $out_dir/$top.v
