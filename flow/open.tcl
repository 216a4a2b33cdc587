# Libraries and corners for every stage

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc open_netlist {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $::env(DESIGN_NAME)
}

proc open_stage {name} {
  read_db $::env(FLOW_DIR)/$name.odb
}

proc save_stage {name {def 0}} {
  write_db $::env(FLOW_DIR)/$name.odb
  if {$def} {
    write_def $::env(FLOW_DIR)/$name.def
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Hold repair
# The platform bars every *xp* cell, and with them the kit's hold buffers HB1xp67 to HB4xp67, so hold
# repair strung BUFx2 and BUFx4 cells in chains of up to five. The hold buffers are let in for this
# repair alone, so that setup repair never buffers with them. HOLD_ARGS holds the router's own options.
proc repair_hold {margin} {
  set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_buffers
  set options [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : ""}]
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $hold_buffers
}
