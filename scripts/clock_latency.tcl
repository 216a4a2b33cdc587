# Clock arrival at the registers of the final layout, one corner per session

set corner $::env(LATENCY_CORNER)
set output $::env(LATENCY_OUTPUT)
set drive $::env(LATENCY_DRIVE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/9_final.odb
set block [ord::get_db_block]

# Constraints
# With LATENCY_DRIVE=pin the SDC is read without its driving cells, so the clock enters at the pin with an
# ideal edge as in the hand-off views. With sdc it is read as sign-off reads it, which the budgets count from.
set sdc_file $::env(SDC_FILE)
if {$drive eq "pin"} {
  set source [open $sdc_file]
  set sdc_file [file rootname $output].sdc
  set stripped [open $sdc_file w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $stripped $line
    }
  }
  close $source
  close $stripped
}
set ::env(SCAN_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

# Registers of the port paths
# Every input of the west and east edges ends in a register and every output starts from one.
set edge_inputs [get_ports -filter "direction == input" {ha_* rp_*}]
set edge_outputs [get_ports -filter "direction == output" {ha_* rp_*}]
set port_cells [dict create]
foreach path_end [find_timing_paths -from $edge_inputs -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
  dict set port_cells [get_full_name [get_property [get_property $path_end endpoint] instance]] 1
}
foreach path_end [find_timing_paths -to $edge_outputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_property [get_property $path_end startpoint] instance]] 1
}

proc summary {values} {
  if {![llength $values]} {
    return [list 0 "" "" ""]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [format %.1f [lindex $sorted 0]] [format %.1f $mean] [format %.1f [lindex $sorted end]]]
}

# A pin's arrival is taken midway between its early and late arrival, as the port budgets take it.
# A pin that no clock reaches gives an empty arrival.
proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Macro clock pins
# Only the read clock of a register file launches data, so the write clocks are looked up here.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
}

# Arrival at each register
set report [open $output w]
foreach clock {core_clk ref_clk} {
  set flops {}
  set macros {}
  set unclocked 0
  set ports {}
  foreach pin $macro_pins {
    if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend macros [midway $pin]
    }
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_property $pin instance]]
    if {[[[$block findInst $cell] getMaster] isBlock]} {
      continue
    }
    # An unused spare flop's gate is off in functional mode, so no clock arrives at it.
    set arrival [midway $pin]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    lappend flops $arrival
    if {[dict exists $port_cells $cell]} {
      lappend ports $arrival
    }
  }

  # The budgets' origin is the SDC's own mean, which the router's session takes over the macros' read
  # clocks as well, so it can differ from the mean of the flops by a few hundredths of a ps.
  set budget_mean [mean_clock_arrival $clock]
  set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
  lassign [summary $flops] count low mean high
  puts $report [join [concat [list $clock $corner $drive] [summary $flops] [summary $macros] [summary $ports] \
    [list [format %.1f $budget_mean] $reference]] ,]
  puts "clock latency: $clock at $corner ($drive), $count registers from $low to $high ps, mean $mean ps\
    (SDC [format %.2f $budget_mean] ps), $unclocked registers with no clock arrival left out"
}
close $report
