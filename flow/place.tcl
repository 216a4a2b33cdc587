# Repair, detailed placement and the placed reports

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_DIR)/rules.tcl
open_stage 3_global_place
read_constraints
rules_pad_cells
set block [ord::get_db_block]

# Spares were held in place through global placement and are legalized with the rest from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Port buffers
# Every switching port gets a buffer of its own, so that the port's load and drive stay apart from the logic.
buffer_ports -inputs -outputs

# Electrical repair
# This also builds the buffer tree of scan_en, which reaches every flop.
estimate_parasitics -placement
repair_design

# Timing repair at the slow corner
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_pin_swap
}

detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place 1
write_verilog $::env(FLOW_DIR)/4_place.v

# Reports
estimate_parasitics -placement
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set report_file $report_dir/4_place.txt
close [open $report_file w]

proc report_section {title command} {
  set channel [open $::report_file a]
  puts $channel "\n== $title"
  close $channel
  tee -file $::report_file -append -quiet $command
}

report_section "Slow corner, worst path" {report_checks -corner slow -path_delay max -format full_clock_expanded -digits 1}
report_section "Slow corner, TNS" {report_tns -digits 1}
report_section "Slow corner, WNS" {report_wns -digits 1}
report_section "Fast corner, worst hold path" {report_checks -path_delay min -corner fast -digits 1}
report_section "Design area" {report_design_area}
report_section "Cell use" {report_cell_usage}

# Worst paths by unit
# The unit of a register is the first part of its flat name (u_steer.s_addr...).
set worst {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set pairs [dict create]
foreach entry [lrange [lsort -real -index 0 $worst] 0 19] {
  lassign $entry slack start end
  set key "[lindex [split $start ./] 0] -> [lindex [split $end ./] 0]"
  dict lappend pairs $key [format %.1f $slack]
}
set report [open $report_file a]
puts $report "\n== Worst 20 paths by start and end unit (slow corner, slack in ps)"
dict for {key slacks} $pairs {
  puts $report [format "%3d  %-40s %s" [llength $slacks] $key [join $slacks " "]]
}

# Hold repair estimate
# With ideal clocks the macros' clock gates add nothing, so a macro input is counted as short of hold
# below a margin of HOLD_GATE_MARGIN (the gate's delay at the fast corner), one buffer per 10 ps.
set margin $::env(HOLD_GATE_MARGIN)
set hold_pins 0
set hold_buffers 0
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      incr hold_pins
      incr hold_buffers [expr {int(ceil(($margin - $slack) / 10.0))}]
    }
  }
}
set cells [llength [$block getInsts]]
puts $report "\n== Size"
puts $report "instances $cells"
puts $report "macro inputs within $margin ps of hold at the fast corner $hold_pins"
puts $report "hold buffers estimated $hold_buffers"
puts $report "instances with hold buffers [expr {$cells + $hold_buffers}]"
close $report
puts "place: $cells instances, $hold_pins macro inputs short of hold, about $hold_buffers hold buffers"
