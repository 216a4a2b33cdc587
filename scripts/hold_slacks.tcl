# Hold slack of every timing endpoint at the fast corner, for correlation between stages
# HOLD_STAGE names the database, HOLD_PARASITICS the wires: placement, global_routing, extract, or a
# SPEF file. Writes HOLD_SLACKS, one endpoint and its slack in ps a line.

define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/$::env(HOLD_STAGE).odb
set ::env(SCAN_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set parasitics $::env(HOLD_PARASITICS)
switch -- $parasitics {
  placement - global_routing {
    source $::env(SET_RC_TCL)
    # The flow's repair on global routes estimates with the extraction rules.
    if {$parasitics eq "global_routing" && [info exists ::env(GLOBAL_ROUTE_ESTIMATE_TCL)]} {
      source $::env(GLOBAL_ROUTE_ESTIMATE_TCL)
    }
    estimate_parasitics -$parasitics
  }
  extract {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(HOLD_SLACKS).spef
    read_spef $::env(HOLD_SLACKS).spef
    file delete $::env(HOLD_SLACKS).spef
  }
  default {
    read_spef $parasitics
  }
}

set out [open $::env(HOLD_SLACKS) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 100] {
  puts $out [format "%s %.2f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  incr count
}
close $out
puts "hold_slacks: $count endpoints within 100 ps of hold"
if {$count == 0} {
  error "hold_slacks: no endpoint found"
}
