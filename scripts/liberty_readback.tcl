# Read one corner's Liberty back and time the port arcs that the block session timed

set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set library $::env(VIEW_DIR)/dhole_ire_$corner.lib
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_DIR)/dhole_ire.lef
read_liberty $library

# Wrapper around the model
# The model's pins are bits; the timer groups them into buses, which the wrapper's ports follow.
set source [open $library]
set text [read $source]
close $source
set ports [dict create]
foreach {- name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+)} $text] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set high [expr {[dict exists $ports $bus] ? max($bit, [lindex [dict get $ports $bus] 1]) : $bit}]
    dict set ports $bus [list $direction $high]
  } else {
    dict set ports $name [list $direction -1]
  }
}
set wrapper [open $handoff/readback_$corner.v w]
puts $wrapper "module readback_top ([join [dict keys $ports] {, }]);"
dict for {name entry} $ports {
  lassign $entry direction high
  puts $wrapper "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $wrapper "  dhole_ire u_block ([join [lmap name [dict keys $ports] {string cat ".$name" "($name)"}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $handoff/readback_$corner.v
link_design readback_top

# Arcs
# Each port gets the external arrival that the block saw. The model's arcs already hold the tree's
# insertion delay, and the clock is propagated as at a top after its own tree. Against an ideal clock
# the timer takes the model's clock-tree-path delay off both checks once more (at SS, setup 252 ps too
# tight and hold 302 ps too loose).
set rows [open $handoff/readback_$corner.tsv w]
set source [open $handoff/block_$corner.tsv]
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line \t] edge port check endpoint clock period uncertainty external block_slack
  if {[llength [get_clocks -quiet $clock]] == 0} {
    create_clock -name $clock -period $period [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
  }
  set side [expr {$check eq "max" ? "setup" : "hold"}]
  set_clock_uncertainty -$side $uncertainty [get_clocks $clock]
  set_input_delay -$check $external -clock $clock [get_ports $port]
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $check] 0]
  if {$path eq ""} {
    error "readback: the model has no $side arc from $port at $corner"
  }
  puts $rows [join [list $corner $edge $port $side $endpoint $block_slack [format %.3f [get_property $path slack]]] \t]
}
close $source
close $rows
