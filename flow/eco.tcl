# Last setup, hold and slew repair on the routed database

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_DIR)/rules.tcl
open_stage 7_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
rules_pad_cells
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
rules_clock_layers
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc violations {} {
  return [format "setup %.1f ps (%d ends), hold %.1f ps (%d ends), slew %d, capacitance %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/8_eco_before.spef
read_spef $report_dir/8_eco_before.spef
set before [violations]
puts "eco: before, $before"

# Cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_BASE_SETUP_MARGIN) -skip_pin_swap
repair_hold $::env(ECO_HOLD_MARGIN)

# Legalize new and resized cells only
# Every cell that kept its master is locked, so that the routed neighbourhood stays as it is.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized"

# Wires of the touched nets are taken out and routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $report_dir/8_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
check_antennas -report_file $report_dir/8_eco_antennas.txt

save_stage 8_eco 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/8_eco_after.spef
read_spef $report_dir/8_eco_after.spef
set after [violations]
puts "eco: after, $after"
set report [open $report_dir/8_eco.txt w]
puts $report "before $before"
puts $report "after $after"
puts $report "cells added or resized [llength $changed], nets rerouted [dict size $touched]"
close $report
