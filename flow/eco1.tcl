# ECO 1 on route-E1's routed database: the patch cells go in, every released cell stays where it is

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(ECO_RULES)
source $::env(ECO_CELLS)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
rules_pad_cells
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Released cells
# Fillers are taken out for the patch and put back at the end wherever no new cell took their sites.
set released [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set released [$inst getName] [$master getName]
  }
}
remove_fillers
puts "eco1: [dict size $released] released cells, [llength $fillers] fillers taken out"

# Registers by their name in the RTL, without the escapes and the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name in the database"
  }
  return [dict get $::registers $name]
}

proc register_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

# A port's net after its input buffer
proc port_input {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [output_net $inst]
    }
  }
  return $net
}

global_route -start_incremental

# Nets that the patch reads
set anchors [dict create]
foreach name {core_rst_n scan_mode rp_drs_valid rp_drs_poison rp_ndr_valid} {
  dict set anchors $name [port_input $name]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set anchors "rp_drs_opcode\[$bit\]" [port_input "rp_drs_opcode\[$bit\]"]
  dict set anchors "rp_ndr_opcode\[$bit\]" [port_input "rp_ndr_opcode\[$bit\]"]
}
for {set bit 7} {$bit < 16} {incr bit} {
  dict set anchors "rp_drs_tag\[$bit\]" [port_input "rp_drs_tag\[$bit\]"]
  dict set anchors "rp_ndr_tag\[$bit\]" [port_input "rp_ndr_tag\[$bit\]"]
}
foreach {name register} {
  reset_sync_n u_core_reset.u_sync.data_out
  drs_in_ready_n u_response.u_drs_input.in_ready
  ndr_in_ready_n u_response.u_ndr_input.in_ready
  start_n u_config.start
  cfg_drs_valid_n u_config.cfg_drs_valid
  req_valid_n u_ingress.u_req_skid.out_valid
  rwd_valid_n u_ingress.u_rwd_skid.out_valid
  rwd_turn_n u_steer.rwd_turn
  held_out_valid_n u_held_queue.out_valid
  held_out_write_n u_held_queue.out_write
} {
  dict set anchors $name [register_output $register]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set anchors "mig_id_n\[$bit\]" [register_output "u_config.mig_id\[$bit\]"]
  # req buffer word: tag [15:0], address [67:16], opcode [71:68]
  dict set anchors "req_index_n\[$bit\]" [register_output "u_ingress.u_req_skid.out_data\[[expr {19 + $bit}]\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set anchors "req_opcode_n\[$bit\]" [register_output "u_ingress.u_req_skid.out_data\[[expr {68 + $bit}]\]"]
}

# Loads that move to the patch
# The answer registers take their next state from the patch, which reads the present one.
proc patched_input {pin net_name} {
  set net [odb::dbNet_create $::block $net_name]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  return [list $old $net]
}
for {set bit 0} {$bit < 34} {incr bit} {
  lassign [patched_input [[register "u_config.cfg_drs_data\[$bit\]"] findITerm D] "eco1_cfg_drs_data_patched\[$bit\]"] old new
  dict set anchors "cfg_drs_data_next\[$bit\]" $old
  dict set anchors "cfg_drs_data_patched\[$bit\]" $new
}
for {set bit 0} {$bit < 3} {incr bit} {
  lassign [patched_input [[register "u_config.cfg_drs_opcode\[$bit\]"] findITerm D] "eco1_cfg_drs_opcode_patched\[$bit\]"] old new
  dict set anchors "cfg_drs_opcode_next\[$bit\]" $old
  dict set anchors "cfg_drs_opcode_patched\[$bit\]" $new
}

# The poison bit's loads move behind the patch's OR with the error.
set poison_loads [[dict get $anchors rp_drs_poison] getITerms]
set poison_in [odb::dbNet_create $block eco1_drs_poison_in]
foreach iterm $poison_loads {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $poison_in
  }
}
dict set anchors drs_poison_in $poison_in

# Patch cells
# Flops become scan flops of the same drive and threshold flavour.
set new_cells {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $master_name -> drive vt]} {
    set master_name SDFHx$drive$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if {[string match SDF* $master_name]} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {[dict exists $anchors $net_name]} {
      set net [dict get $anchors $net_name]
    } elseif {[string match eco1_net* $net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    } else {
      error "eco1: patch net $net_name has no place in the database"
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco1: [llength $new_cells] patch cells, [llength $new_flops] of them flops"

# Starting places
# Each new cell starts at the mean of the released cells that it connects to, directly or through
# other new cells, so that the legalizer puts it in the nearest free sites.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $released [$other getName]] || [dict exists $placed [$other getName]]} {
        lassign [$other getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  error "eco1: [expr {[llength $new_cells] - [dict size $placed]}] patch cells reach no released cell"
}

# Legalize the new cells only
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# Clock
# Each new flop hangs on the nearest leaf net of core_clk with no clock gate above it.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[ungated_root $net] eq "core_clk"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
puts "eco1: [llength $leaves] ungated core_clk leaves"

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate item cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $new_flops {
  [$flop findITerm CLK] connect [nearest $flop $leaves]
}

# Scan
# A new flop goes into the chain of its nearest core_clk flop, between that flop and the flop whose
# scan input it drives directly. Scan enable comes from the same flop's net.
proc chain_successor {flop} {
  set found ""
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      if {$found ne ""} {
        return ""
      }
      set found $iterm
    }
  }
  return $found
}
# Chains as stitched, walked from each scan input through buffers and inverters
proc scan_sink {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] > 1} {
    error "eco1: [llength $found] scan inputs follow net [$net getName]"
  }
  return [lindex $found 0]
}
proc walk_chains {} {
  set chains {}
  for {set index 0} {$index < 16} {incr index} {
    set flops {}
    set flop [scan_sink [port_input "scan_in\[$index\]"]]
    while {$flop ne ""} {
      lappend flops $flop
      set flop [scan_sink [[$flop findITerm QN] getNet]]
    }
    lappend chains $flops
  }
  return $chains
}
set chain_of [dict create]
set index 0
foreach flops [walk_chains] {
  foreach flop $flops {
    dict set chain_of [$flop getName] $index
  }
  incr index
}
set hosts {}
foreach inst [$block getInsts] {
  if {[dict exists $chain_of [$inst getName]] && [chain_successor $inst] ne ""} {
    lappend hosts [list $inst {*}[$inst getLocation]]
  }
}
set scan_report [open $report_dir/eco1_scan.txt w]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set host [nearest $flop $hosts]
  set successor [chain_successor $host]
  set next_flop [$successor getInst]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$host findITerm QN] getNet]
  [$flop findITerm SE] connect [[$host findITerm SE] getNet]
  lappend hosts [list $flop {*}[$flop getLocation]]
  dict set chain_of [$flop getName] [dict get $chain_of [$host getName]]
  puts $scan_report "chain [dict get $chain_of [$host getName]]: [$host getName] -> [$flop getName] -> [$next_flop getName]"
}
close $scan_report

# The chain list of the ECO, walked again, must hold every new flop in its host's chain.
set lengths {}
set index 0
foreach flops [walk_chains] {
  foreach flop $flops {
    if {![dict exists $chain_of [$flop getName]] || [dict get $chain_of [$flop getName]] != $index} {
      error "eco1: flop [$flop getName] is not in the chain that it was put into"
    }
  }
  lappend lengths [llength $flops]
  incr index
}
if {[::tcl::mathop::+ {*}$lengths] != [dict size $chain_of]} {
  error "eco1: the chains hold [::tcl::mathop::+ {*}$lengths] flops, [dict size $chain_of] expected"
}
set released_chains [open $::env(ECO_CHAINS_IN)]
set ref_line [lsearch -inline [split [read $released_chains] "\n"] {ref_clk *}]
close $released_chains
set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $chain_file "core_clk 16 $lengths"
puts $chain_file $ref_line
close $chain_file

# Patch nets with a high fanout get buffers before routing. Released cells are not touched.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
legalize_new

# Wires of every net with a changed pin are taken out and routed again. A cell that only changed
# threshold flavour keeps its pins, so its nets stay.
proc flavourless {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "" base
  return $base
}
proc touched_nets {} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released $name] && \
        [flavourless [dict get $::released $name]] eq [flavourless [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $::moved_loads] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  return $touched
}
# Nets that lost a load to the patch count as touched too.
set moved_loads [dict create]
foreach name [dict keys $anchors] {
  if {[string match *_next* $name] || $name eq "rp_drs_poison"} {
    dict set moved_loads [[dict get $anchors $name] getName] 1
  }
}

proc route_touched {stage} {
  set touched [touched_nets]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $::report_dir/${stage}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  return [dict size $touched]
}
set rerouted [route_touched eco1_patch]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco1_patch.spef
read_spef $report_dir/eco1_patch.spef
set after_patch [violations]
puts "eco1: patch routed, $after_patch"

# Timing repair on the patch
# Buffers and sizes go on the new cells first. Then released cells on the paths that still miss the
# margin may change threshold flavour, which keeps their footprint, pins and wires, and nothing else
# of them changes. Clock tree changes are left out.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_last_gasp
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint -skip_last_gasp
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_hold $::env(ECO_HOLD_MARGIN)
legalize_new
set rerouted [route_touched eco1_repair]
check_antennas -report_file $report_dir/eco1_antennas.txt

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco1_final.spef
read_spef $report_dir/eco1_final.spef
set after_repair [violations]
puts "eco1: repaired, $after_repair"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  -corner slow > $report_dir/eco1_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  -corner fast > $report_dir/eco1_hold_paths.txt

# Fill
# The released fillers go back under their own names wherever the patch left their sites free, and
# the gaps that are left get fillers of their own.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$left < $x_max && $right > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO1_FILLER_ $::env(FINISH_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Figures
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $released $name]} {
    incr added
  } elseif {[dict get $released $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set report [open $report_dir/eco1.txt w]
puts $report "patch cells [llength $new_cells], flops [llength $new_flops]"
puts $report "cells added $added, resized $resized"
puts $report "fillers released [llength $fillers], restored $restored"
puts $report "nets rerouted in the last round $rerouted"
puts $report "after the patch $after_patch"
puts $report "after repair $after_repair"
close $report
puts "eco1: cells added $added, resized $resized, fillers restored $restored of [llength $fillers]"

write_db $::env(FLOW_DIR)/9_final.odb
write_def $::env(FLOW_DIR)/final.def

# Netlist without the physical cells
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_DIR)/final.v

