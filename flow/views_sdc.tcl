# Constraints of one mode as the integrator reads them, written from the routed block

set mode $::env(VIEW_MODE)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# All three corners are loaded, so that each port budget counts from the register that lies nearest the
# mean clock arrival at every corner.
define_corners ss tt ff
foreach corner {ss tt ff} libs {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_DIR)/9_final.odb
read_spef $::env(VIEW_DIR)/$design.spef

# Exception call sites
# write_sdc drops comments. Each exception is logged with the source line that made it, and
# scripts/sdc_reasons.py puts the comment above that line back over the written command.
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
  set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set ::views_calls [open $handoff/${mode}_calls.tsv w]
set ::views_line 0
foreach command $exceptions {
  if {[info commands $command] eq ""} {
    continue
  }
  rename $command views_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set names {}
    foreach arg $args {
      if {[string match -* $arg] && ![string is double $arg]} {
        lappend flags $arg
      } elseif {[regexp {^_[0-9a-f]+_p_\w+$} [lindex $arg 0]]} {
        foreach object $arg {
          lappend names [get_full_name $object]
        }
      }
    }
    puts $::views_calls [join [list COMMAND $::views_line [join $flags] [join $names]] \t]
    uplevel 1 [list views_COMMAND {*}$args]
  }]
}

set source [open $handoff/$mode.sdc]
set marked [open $handoff/${mode}_marked.sdc w]
set number 0
foreach line [split [read $source] \n] {
  incr number
  if {[lindex [regexp -inline {^\s*(\w+)} $line] 1] in $exceptions} {
    puts $marked "set ::views_line $number"
  }
  puts $marked $line
}
close $source
close $marked

set ::env(SCAN_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc $handoff/${mode}_marked.sdc
close $::views_calls
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/${mode}_written.sdc
