# Timing model of the block at one corner, and the block's own timing of the port arcs that the
# readback compares with it

set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

foreach lib [concat $::env($::env(VIEW_LIBS)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/9_final.odb

# Parasitics come first, because the SDC places its port budgets from the clock arrival it measures.
read_spef $::env(VIEW_DIR)/$design.spef
set ::env(SCAN_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc $handoff/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib

# Port arcs
# The model keeps one setup and one hold arc for each input, the worst over every endpoint behind it. A
# port is taken whose worst setup and worst hold paths both end on a flop, so that each arc is a
# port-to-register path. SS picks the ports and the other corners time the same ones.
proc worst_path {port check} {
  lindex [find_timing_paths -from $port -path_delay $check] 0
}

if {$corner eq "ss"} {
  set registers [dict create]
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set arcs [open $handoff/arcs.tsv w]
  foreach {edge pattern} {west ha_* east rp_* south scan_in*} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set tried [dict create]
    set chosen ""
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 200 -endpoint_path_count 1] {
      set port [get_full_name [get_property $end startpoint]]
      if {[dict exists $tried $port]} {
        continue
      }
      dict set tried $port 1
      set ends_on_flops 1
      foreach check {max min} {
        set path [worst_path [get_ports $port] $check]
        if {$path eq "" || ![dict exists $registers [get_full_name [get_property $path endpoint]]]} {
          set ends_on_flops 0
        }
      }
      if {$ends_on_flops} {
        set chosen $port
        break
      }
    }
    if {$chosen eq ""} {
      error "views: no $edge input has both worst paths on a flop"
    }
    puts $arcs "$edge\t$chosen"
  }
  close $arcs
}

# Block timing of the arcs
# The readback needs each path's external arrival, which counts from the reference register's clock.
set rows [open $handoff/block_$corner.tsv w]
set source [open $handoff/arcs.tsv]
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line \t] edge port
  foreach check {max min} {
    set path [worst_path [get_ports $port] $check]
    set report [sta::with_output_to_variable text \
      {report_checks -from [get_ports $port] -path_delay $check -format full -digits 3}]
    if {![regexp {\s(-?[\d.]+)\s+[v^] input external delay} $text -> external] ||
        ![regexp {\n\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $text -> uncertainty]} {
      error "views: no external delay or uncertainty in the report of $port"
    }
    set period [get_property [get_property $path endpoint_clock] period]
    puts $rows [join [list $edge $port $check [get_full_name [get_property $path endpoint]] \
      [get_name [get_property $path endpoint_clock]] $period [expr {abs($uncertainty)}] $external \
      [format %.3f [get_property $path slack]]] \t]
  }
}
close $source
close $rows
