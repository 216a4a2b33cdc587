# Hold cells of the routed block, by the kind of endpoint that each one serves
# Run on the final database at the fast corner, with the test pins free as the flow repaired them.
# Writes HOLD_REPORT: one table by class, then the clock figures behind each class.

define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$::env(FLOW_DIR)/9_final.odb"}]
set ::env(SCAN_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_REPORT).spef
read_spef $::env(HOLD_REPORT).spef
file delete $::env(HOLD_REPORT).spef
set block [ord::get_db_block]

# Hold cells
# Hold repair names every cell that it adds hold<N>, and these are the only cells so named.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![is_buffer $inst]} {
      error "hold_cells: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
    }
    lappend hold_cells $inst
  }
}
# Spare hold buffers of the metal-only ECOs
# HOLD_SPARE_REPORT names the ECO stages' reports, each of which gives each spare that its hold repair put in series with one pin as
# "  SPARE MASTER before INST/PIN", and the other repairs' lines end in "and N more".
set spare_holds 0
foreach report [expr {[info exists ::env(HOLD_SPARE_REPORT)] ? $::env(HOLD_SPARE_REPORT) : {}}] {
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^  (spare_\S+) (\S+) before (\S+)$} $line -> name master pin]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![is_buffer $inst]} {
        error "hold_cells: spare hold buffer $name of the ECO report is missing or not a buffer"
      }
      lappend hold_cells $inst
      incr spare_holds
    }
  }
  close $handle
}
puts "hold_cells: [llength $hold_cells] hold cells, $spare_holds of them spares"
if {[llength $hold_cells] == 0} {
  error "hold_cells: no hold cell found"
}

# Endpoints and start of each hold cell
# The timing graph gives the endpoints in the fan-out of the cell's output and the start points in the
# fan-in of its input.
proc endpoints_of {inst} {
  set ends {}
  foreach end [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat] {
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
      lappend ends [list port $name NULL ""]
    } else {
      set load [[ord::get_db_block] findInst [get_full_name [get_property $end instance]]]
      lappend ends [list pin $name $load [get_property [get_property $end liberty_port] name]]
    }
  }
  return $ends
}
proc start_of {inst} {
  foreach start [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      return port
    }
  }
  return register
}
proc endpoint_class {kind inst pin start} {
  if {$kind eq "port"} {
    return "output ports"
  }
  if {[[$inst getMaster] isBlock]} {
    switch -glob $pin {
      wdata_in* {return "macro write data"}
      wmask_in* {return "macro write mask"}
      waddr_in* - raddr_in* {return "macro address"}
      default {return "macro enables"}
    }
  }
  if {$start eq "port"} {
    return "port inputs"
  }
  if {$pin eq "SI"} {
    return "scan inputs"
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]] && $pin eq "D"} {
    return "register to register"
  }
  return "other"
}
set classes {
  "macro write data" "macro write mask" "macro address" "macro enables" "port inputs"
  "output ports" "scan inputs" "register to register" "other"
}

set class_of_cell [dict create]
set endpoints [dict create]
foreach inst $hold_cells {
  set start [start_of $inst]
  set best ""
  foreach end [endpoints_of $inst] {
    lassign $end kind name load pin
    set class [endpoint_class $kind $load $pin $start]
    dict set endpoints $name [list $kind $class]
    if {$best eq "" || [lsearch $classes $class] < [lsearch $classes $best]} {
      set best $class
    }
  }
  if {$best eq ""} {
    error "hold_cells: [$inst getName] reaches no endpoint"
  }
  dict set class_of_cell [$inst getName] $best
}

# Slack with and without the hold cells
# A path's hold cells are taken out by subtracting the delay from the input of the first cell of each
# run to the output of its last. The wires on either side stay, as they would after removal.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc ps {time} {
  return [expr {$time * 1e12}]
}
set figures [dict create]
set untimed [dict create]
foreach name [dict keys $endpoints] {
  lassign [dict get $endpoints $name] kind class
  if {$kind eq "port"} {
    set ends [get_ports $name]
  } else {
    set ends [get_pins $name]
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $ends -group_path_count 1] 0]
  if {$path_end eq ""} {
    dict lappend untimed $class $name
    continue
  }
  set slack [ps [$path_end slack]]
  set removed 0.0
  set run_start ""
  set launch ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$launch eq ""} {
      set launch $arrival
      set start_pin [get_full_name $pin]
    }
    set inst_name [lindex [split [get_full_name $pin] /] 0]
    set in_hold [expr {[dict exists $class_of_cell $inst_name] && [string match */A [get_full_name $pin]]}]
    set out_hold [expr {[dict exists $class_of_cell $inst_name] && [string match */Y [get_full_name $pin]]}]
    if {$in_hold && $run_start eq ""} {
      set run_start $arrival
    }
    if {$out_hold} {
      set run_end $arrival
    }
    if {!$in_hold && !$out_hold && $run_start ne ""} {
      set removed [expr {$removed + $run_end - $run_start}]
      set run_start ""
    }
  }
  set capture [ps [$path_end target_clk_delay]]
  set library_hold [ps [$path_end margin]]
  dict lappend figures $class [list $slack [expr {$slack - $removed}] $launch $capture $library_hold $start_pin $name]
}

# Leaf clock nets of the scan pairs
proc leaf_net {pin_name} {
  set inst [[ord::get_db_block] findInst [lindex [split $pin_name /] 0]]
  if {$inst eq "NULL"} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}

# Report
set report [open $::env(HOLD_REPORT) w]
puts $report "hold cells [llength $hold_cells]"
puts $report [format "%-22s %6s %6s  %-34s %9s %9s %9s %9s %9s %9s %9s" class cells ends \
  "cells used" "worst now" "worst w/o" "typ w/o" "launch" "capture" "lib hold" "skew"]
set total 0
foreach class $classes {
  set count 0
  set masters [dict create]
  dict for {cell cell_class} $class_of_cell {
    if {$cell_class eq $class} {
      incr count
      dict incr masters [regsub {_ASAP7_75t} [[[$block findInst $cell] getMaster] getName] ""]
    }
  }
  incr total $count
  if {![dict exists $figures $class]} {
    if {$count} {
      puts $report [format "%-22s %6d %6s  %s" $class $count - "no timed endpoint"]
    }
    continue
  }
  set rows [dict get $figures $class]
  set used [join [lmap {master n} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    format "%s %d" $master $n
  }] ", "]
  set now [lsort -real [lmap row $rows {lindex $row 0}]]
  set without [lmap row $rows {lindex $row 1}]
  puts $report [format "%-22s %6d %6d  %-34s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $class $count [llength $rows] \
    $used [lindex $now 0] [lindex [lsort -real $without] 0] [median $without] \
    [median [lmap row $rows {lindex $row 2}]] [median [lmap row $rows {lindex $row 3}]] \
    [median [lmap row $rows {lindex $row 4}]] [median [lmap row $rows {expr {[lindex $row 3] - [lindex $row 2]}}]]]
}
puts $report "total $total"
dict for {class names} $untimed {
  puts $report "$class: [llength $names] endpoints without a hold check, for example [lrange $names 0 2]"
}
puts $report "columns: slack in ps at the fast corner, worst now and worst and median without the hold cells;"
puts $report "launch is the median arrival at the start of the worst hold path of each endpoint (a register's"
puts $report "output, after its clock to output, or a port's input delay), capture the median clock arrival at"
puts $report "its end, lib hold the endpoint's own hold time, and skew the median of capture less launch"

# Scan pairs on one leaf net or two
if {[dict exists $figures "scan inputs"]} {
  set same 0
  set apart 0
  set skew_apart {}
  foreach row [dict get $figures "scan inputs"] {
    set launch_leaf [leaf_net [lindex $row 5]]
    set capture_leaf [leaf_net [lindex $row 6]]
    if {$launch_leaf eq "" || $capture_leaf eq ""} {
      continue
    }
    set skew [expr {[lindex $row 3] - [lindex $row 2]}]
    if {$launch_leaf eq $capture_leaf} {
      incr same
    } else {
      incr apart
      lappend skew_apart $skew
    }
  }
  puts $report "scan pairs on one leaf clock net: $same, on two: $apart"
  if {[llength $skew_apart]} {
    puts $report [format "capture clock after launch output on those, median %.1f ps, largest %.1f ps" \
      [median $skew_apart] [lindex [lsort -real $skew_apart] end]]
  }
}
close $report
