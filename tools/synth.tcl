# gatesyn script for dhole_ire at the slow corner

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# Libraries, SS at 0.63 V and 100 C
# The macro comes last because the first library sets the time unit (ps).
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

# Barred cells
# Flops must have a scan twin (DFFHQNx* becomes SDFHx* in layout), so DFFHQx4 and the other kinds go.
# FAx1 drives SN from its own output CON. The open timer drops that arc and the timing model loses the
# paths through it, so the Liberty views would be optimistic on them (HAxp5 goes with the xp sizes).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Design rules
# Keep every register as the RTL names it, because sign-off compares the netlist register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Vt mix
# Count the leakiest twin of each cell 30% larger, so that SLVT stays far below its 25% cap and
# layout repair has room to use it.
set_layout_estimate -figures {leak_price 0.3}

# Sources and constraints
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -effort medium -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -noattr $out_dir/$top.v
