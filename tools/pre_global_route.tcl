# Clock trunks on the clock layers
# The global router leaves a trunk that lies inside one gcell (a clock gate and its first buffer) on
# M1 to M3 unless the net is given its layers.
set_net_routing -layers [join $::rules_clock_layers -] [lmap net $clock_trunks {$net getName}]

source [file join [file dirname [info script]] estimate_rules.tcl]
