# Clock trees, timing repair behind them and detailed placement

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_DIR)/rules.tcl
open_stage 4_place
read_constraints
rules_pad_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Clock layers and wire values
# The platform's clock wire value is an M2 figure, and our trees run on M5 and M6 only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
rules_clock_layers
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder would put the register files on a tree of their own and clock them well ahead of
# their flops. Their pins are taken off the gated nets now and hung back on them once the register
# tree stands, so each macro's gate is clocked from the register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_clock]} {
      continue
    }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# Spare clock gates off the tree
# With the spare gates as sinks, the tree builder gave their two flops branches of their own across the
# grid, one level more and 30 ps more latency for every register. The gates are hung on the nearest
# leaf once the tree stands instead, so the tree is the block's own.
set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend spare_gates $inst
    [$inst findITerm CLK] disconnect
  }
}
puts "cts: [llength $spare_gates] spare clock gates held off the tree"

# Trees
# LVT buffers only, as the flops are. CTS_ARGS carries the skew bound, which keeps the registers on port
# paths near the mean arrival that the port budgets count from.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
puts "cts: tree options $cts_args"
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $tree_buffers \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  {*}$cts_args

foreach entry $macro_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

# Each spare gate takes the core_clk leaf whose buffer is nearest to it.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {[string match *_core_clk [$net getName]]} {
      lappend leaves [list $net {*}[$inst getLocation]]
    }
  }
}
foreach gate $spare_gates {
  lassign [$gate getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $best
}
puts "cts: [llength $spare_gates] spare clock gates hung on [llength $leaves] core_clk leaves"

# Spare masters
# The tree builder takes the spare clock gates for its own and may change their threshold flavour. A
# spare keeps the master of the spare stage's list, so such a change is taken back.
set spare_list [open $::env(FLOW_DIR)/spares.txt]
set restored 0
foreach line [split [read $spare_list] "\n"] {
  if {[string match spare_* $line]} {
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts: spare $name is gone after the tree"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster [$db findMaster $master_name]
      incr restored
    }
  }
}
close $spare_list
puts "cts: $restored spares given back their master"

# Macro clock gates
# A macro clock pin loads 25 fF, which the RTL's x1 gate drives in about 190 ps at the slow corner, so
# each gate is sized up. The gate then still adds about 55 ps behind its leaf buffer, so it is moved one
# level up the tree, which brings the macro's clock near the mean arrival of the registers. That gains
# the read paths out of the bitmap 50 ps.
foreach entry $macro_clocks {
  set gate [[[lindex $entry 1] getFirstOutput] getInst]
  replace_cell [$gate getName] $::env(MACRO_CLOCK_GATE)
  set gate_clock [$gate findITerm CLK]
  set leaf_buffer [[[$gate_clock getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $parent_net
  set leaf_net [[$leaf_buffer findITerm Y] getNet]
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
}

# Macro write clocks
# The register files ask 50 ps of hold on every write pin, and their write paths have over 150 ps of
# setup to spare at SS. Each write gate goes one more level up, so that the write clock arrives about a
# buffer ahead of the registers that write it and the write pins need no hold cells.
foreach entry $macro_clocks {
  lassign $entry iterm net
  if {[[$iterm getMTerm] getName] ne "wclk"} {
    continue
  }
  set gate [[$net getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  set driver [[[$gate_clock getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set driver_net [[$gate_clock getNet] getName]
  $gate_clock disconnect
  $gate_clock connect [[$driver findITerm A] getNet]
  puts "cts: [[$iterm getInst] getName] write gate moved from $driver_net to [[[$driver findITerm A] getNet] getName]"
}

# ref_clk buffer
# The tree builder may leave a clock of a few registers unbuffered, and sign-off wants a built tree on
# every clock. A buffer goes in after the port when nothing but sinks hang on its net.
foreach port_name {ref_clk core_clk} {
  set net [$block findNet $port_name]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net $port_name -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${port_name}_root -net_name ${port_name}_tree
    puts "cts: $port_name had no tree, root buffer inserted"
  }
}

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# scan_en tree
# Placement repair built it, and sign-off's fanout and slew limits hold it.
puts "cts: scan_en drives [llength [[$block findNet scan_en] getITerms]] pins at the port"

detailed_placement

# Spare gates and flops are free until the tree stands and the chains are reordered, since both rewire
# their pins. From here on no repair may size or remove them.
set spare_registers 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_registers
  }
}
puts "cts: $spare_registers spare clock gates and flops held"

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Timing repair
# Hold is repaired to zero here, and to a margin on global routes, whose estimate is closer to the
# extraction. The macros' 50 ps input hold is in their Liberty.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_hold $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose

save_stage 5_cts

# Reports
estimate_parasitics -placement
set report_file $::env(FLOW_DIR)/reports/5_cts.txt
file mkdir [file dirname $report_file]
close [open $report_file w]
foreach command {
  {report_checks -corner slow -path_delay max -format full_clock_expanded -digits 1}
  {report_checks -corner fast -path_delay min -format full_clock_expanded -digits 1}
  {report_tns -digits 1}
  {report_wns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_clock_skew -digits 1}
  {report_clock_latency -digits 1}
  {report_design_area}
  {report_cell_usage}
} {
  tee -file $report_file -append -quiet $command
}
