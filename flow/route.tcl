# Global routing with repair, then detailed routing and the antenna check
# ROUTE_STEP picks the step: global (5_cts to 6_groute) or detailed (6_groute to 7_route).

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_DIR)/rules.tcl
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

proc write_reports {stage} {
  set report_file $::report_dir/$stage.txt
  close [open $report_file w]
  foreach command {
    {report_checks -corner slow -path_delay max -format full_clock_expanded -digits 1}
    {report_checks -corner fast -path_delay min -format full_clock_expanded -digits 1}
    {report_tns -digits 1}
    {report_wns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_clock_skew -digits 1}
    {report_design_area}
  } {
    tee -file $report_file -append -quiet $command
  }
}

set step $::env(ROUTE_STEP)
open_stage [dict get {global 5_cts detailed 6_groute} $step]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
rules_pad_cells

# Layers
# Signals use M2 to M6, clock trunks M5 and M6. The reserved M7 tracks are obstructions from the
# floorplan on, so both routers keep off them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
rules_clock_layers
set_wire_rc -clock -layer M5
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
  # Macro pins
  # The register files' signal pins are 24 nm squares that stand 24 nm from the ends of the macro's
  # own M4 supply stripes. Where an M5 track crosses a pin, the router drops a via onto it whose M4 pad
  # breaks corner and end-of-line spacing to the stripe, and it cannot mend that. An M5 obstruction
  # over each pin makes it enter the pins on M4 from the channel.
  set block [ord::get_db_block]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set half_width [expr {[$m5 getWidth] / 2}]
  set pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $half_width}] [$box yMin] \
        [expr {[$box xMax] + $half_width}] [$box yMax]
      incr pins
    }
  }
  puts "route: M5 kept off $pins macro pins"

  # Clock trunks
  # Every clock net with a buffer, an inverter or a clock gate among its loads belongs to the trunk,
  # which must stay on the clock layers apart from the ways into pins. The global router leaves a net
  # that lies within one gcell, such as a clock gate and its first buffer, on the pin layers, so the
  # hook that PRE_GLOBAL_ROUTE_TCL names holds the nets in clock_trunks to the clock layers with the
  # router's own per-net setting. The rule report reads the same list of tree cells.
  set clock_trunks [rules_clock_trunks]
  puts "route: [llength $clock_trunks] clock trunk nets"
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }

  global_route -verbose -congestion_report_file $report_dir/6_groute_congestion.rpt

  # Repair on global routes
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
  repair_hold $::env(ROUTE_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion.rpt
  check_placement

  # Antennas
  # The kit's LEF states no antenna rules, so this counts nothing today. It stays in place for a kit
  # that does.
  check_antennas -report_file $report_dir/6_groute_antennas.txt

  save_stage 6_groute
  estimate_parasitics -global_routing
  write_reports 6_groute
} else {
  # Detailed routing starts only with setup nearly met. A route that overflows stopped the global step,
  # which runs without -allow_congestion.
  estimate_parasitics -global_routing
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst < -$::env(ROUTE_SLACK_LIMIT)} {
    error [format "route: setup slack %.1f ps at global route, and detailed routing starts only from %s ps" \
      $worst [expr {-$::env(ROUTE_SLACK_LIMIT)}]]
  }

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $report_dir/7_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  check_antennas -report_file $report_dir/7_route_antennas.txt

  save_stage 7_route 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $report_dir/7_route.spef
  read_spef $report_dir/7_route.spef
  write_reports 7_route
}
