# ECO 2 on eco2-K2's routed database (ECO 1 on route-F1), on metal only: the patch takes spare cells
# that ECO 1 left into use

set eco_script [file normalize [info script]]
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(ECO_RULES)
source $::env(ECO_CELLS)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrivals of the base, on its own extracted wires
# Sign-off holds each port register's clock arrival at SS within 5% of the period of the port
# registers' mean. The assignment gives a port register only a spare group whose flops' clock arrives
# within a window of that mean, read here before any wire changes. Sign-off reads these arrivals
# lower than this stage does, the spare flops' by some 35 to 42 ps and the port registers' mean by
# 18 ps, so a spare flop's distance from the mean reads some 19 ps less there (trial eco2-I,
# spare_c5r1_34: +77 ps here, +62.7 ps in sign-off; trial eco2-K, spare_c5r2_28: -16 ps here, -39 ps
# in sign-off). The window runs from the mean to 45 ps after it here, some -19 to +26 ps in
# sign-off's terms, inside its 47 ps, and a port register clocked late has more time for its data.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco2_base.spef
read_spef $report_dir/eco2_base.spef
proc clock_arrival {inst_name} {
  set pin [get_pins -of_objects [get_cells $inst_name] -filter "lib_pin_name == CLK"]
  return [get_property $pin arrival_max_rise]
}
# Port registers: the flops that a data input reaches through gates, and those that reach a data
# output through gates
proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
set port_registers [dict create]
set seen_nets [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
      ![regexp {^(core_clk|ref_clk|scan_en|scan_mode|scan_in.*|scan_ref_in|core_rst_n|ref_rst_n)$} $name]} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [$inst getName] 1
      }
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match ICG* [[$inst getMaster] getName]]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend pending $out
      }
    }
  }
}
set seen_nets [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && ![string match scan_* [$bterm getName]]} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    dict set port_registers [$inst getName] 1
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
set port_clock_sum 0.0
set port_clock_count 0
dict for {name _} $port_registers {
  set port_clock_sum [expr {$port_clock_sum + [clock_arrival $name]}]
  incr port_clock_count
}
set port_clock_mean [expr {$port_clock_sum / $port_clock_count}]
set port_clock_window {0.0 45.0}
puts "eco2: $port_clock_count port registers, mean clock arrival\
  [format %.1f $port_clock_mean] ps, window $port_clock_window ps from it"
set spare_flop_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    dict set spare_flop_clock [$inst getName] [clock_arrival [$inst getName]]
  }
}

# Base figures for the report
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Registers by their name in the RTL, without the escapes and the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set registers [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco2: no register $name in the database"
  }
  return [dict get $::registers $name]
}

proc register_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

# A port's net after its input buffer
# A port whose only load is a hold buffer is read ahead of it (the poison bit excepted), through a
# spare buffer that the patch takes for it: the hold buffer delays the port by some 130 ps at SS for the
# released registers' hold, while the patch's paths from the port are several gates deep, and hold
# repair below covers any that fall short. The spare keeps a buffer between the port and the patch's
# logic (read straight from the port, 8 ports met logic with none in trial eco2-H). It is the nearest
# free BUFx4 or BUFx2 within 30 um of the port, else the nearest free HB1xp67.
set port_taps {}
proc port_input {name {tap 1}} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco2: no port $name"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] || (!$tap && [regexp {^HB} [[$inst getMaster] getName]])} {
      return [output_net $inst]
    }
    if {[regexp {^HB} [[$inst getMaster] getName]]} {
      return [port_tap $bterm $net]
    }
  }
  return $net
}
proc port_tap {bterm net} {
  set box [$bterm getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  foreach {masters reach} [list {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} [expr {30 * $::dbu}] \
      {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} [expr {50 * $::dbu}] HB1xp67_ASAP7_75t_R -1] {
    foreach master_name $masters {
      if {![dict exists $::free_gates $master_name]} {
        continue
      }
      foreach spare [dict get $::free_gates $master_name] {
        set d [distance $place [centre $spare]]
        if {($reach < 0 || $d <= $reach) && ($best eq "" || $d < $best_distance)} {
          set best $spare
          set best_distance $d
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare buffer for port [$bterm getName]"
  }
  set master_name [[$best getMaster] getName]
  dict set ::free_gates $master_name [lsearch -all -inline -not -exact [dict get $::free_gates $master_name] $best]
  set input [$best findITerm A]
  set tie [$input getNet]
  $input disconnect
  $input connect $net
  set out [odb::dbNet_create $::block "eco2_port_tap[llength $::port_taps]"]
  [output_iterm $best] connect $out
  lappend ::port_taps [list [$bterm getName] $best $net $out $tie]
  return $out
}

# A register output that the patch reads at both flags' tag compares, through a spare buffer of its
# own: straight from the register, the compares' wire cost the released paths from the migration ID
# register 20 ps of their slack in trial eco2-K. The buffer is the nearest free BUFx2, else BUFx4,
# within 30 um of the register; with none there the patch reads the register's net.
proc register_tap {name} {
  set flop [register $name]
  set net [[$flop findITerm QN] getNet]
  set place [centre $flop]
  set best ""
  foreach master_name {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
    if {![dict exists $::free_gates $master_name]} {
      continue
    }
    foreach spare [dict get $::free_gates $master_name] {
      set d [distance $place [centre $spare]]
      if {$d <= 30 * $::dbu && ($best eq "" || $d < $best_distance)} {
        set best $spare
        set best_distance $d
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    return $net
  }
  set master_name [[$best getMaster] getName]
  dict set ::free_gates $master_name [lsearch -all -inline -not -exact [dict get $::free_gates $master_name] $best]
  set input [$best findITerm A]
  set tie [$input getNet]
  $input disconnect
  $input connect $net
  set out [odb::dbNet_create $::block "eco2_register_tap[llength $::port_taps]"]
  [output_iterm $best] connect $out
  lappend ::port_taps [list $name $best $net $out $tie]
  return $out
}

# Free spares
# A spare is free while every input of it sits on its tie net, or for a clock gate, while its enable
# carries scan_en as its SE does (placement's buffer tree of scan_en may feed the two pins from
# different nets). A free register group is a free gate whose two flops are free.
proc on_tie {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [string match spare_*_tie_lo [$net getName]]}]
}
# The signal on a net, as the port or cell output behind its buffers and inverters, with the count of
# inversions on the way
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
    }
    if {[string match INV* $master_name]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" 0]
}
proc spare_is_free {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return [expr {[net_source [[$inst findITerm ENA] getNet]] eq [net_source [[$inst findITerm SE] getNet]]}]
  }
  if {[string match SDF* $master_name]} {
    return [on_tie [$inst findITerm D]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_tie $iterm]} {
      return 0
    }
  }
  return [expr {[output_net $inst] eq "NULL"}]
}
set free_gates [dict create]
set free_groups {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  incr spare_count
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name] || ![spare_is_free $inst]} {
    continue
  }
  if {[string match ICG* $master_name]} {
    set flops {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      if {[string match SDF* [[$load getMaster] getName]] && [spare_is_free $load]} {
        lappend flops $load
      }
    }
    if {[llength $flops] == 2} {
      lappend free_groups [list $inst {*}[lsort $flops]]
    }
  } else {
    dict lappend free_gates $master_name $inst
  }
}
puts "eco2: $spare_count spares, [llength $free_groups] free register groups,\
  [::tcl::mathop::+ {*}[lmap {master insts} $free_gates {llength $insts}]] free gates"

# Spares and their tie nets are dont_touch against the base's repairs. The ECO rewires them, and puts
# the flag back on every spare at the end, for the next ECO.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 0
  }
}

global_route -start_incremental

# Nets that the patch reads
# The released copy buffer's nets are found by their function in eco2-K2's netlist (eco/find_nets.py).
# Of the nets that compute one function, the one whose driver has most setup slack is taken, among the
# drivers of x2 or more where there are such: the patch's loads lie far from any of them. Trial
# rewrite-A took ECO 1's clear from a NAND2x1 (240 ps of slew) and the reset from an INVx1, which the
# slew round then replaced, and rewrite-B, taking the strongest driver, the clear from the last BUFx4
# of ECO 1's clear tree, 220 ps later than its root.
source $::env(ECO2_NETS)
# Delay per fF of load at SS, by the drive strength in the master's name (x1 about 8 ps)
proc drive_factor {master_name} {
  if {![regexp {x(p?)(\d+)} $master_name -> fraction digits]} {
    return 8.0
  }
  set strength [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
  return [expr {8.0 / $strength}]
}
proc found_net {target inverted} {
  set best ""
  foreach entry $::found_nets($target) {
    lassign $entry name polarity
    if {$polarity != $inverted} {
      continue
    }
    set net [$::block findNet $name]
    set driver [$net getFirstOutput]
    if {$net eq "NULL" || $driver eq "NULL"} {
      continue
    }
    set strong [expr {[drive_factor [[[$driver getInst] getMaster] getName]] <= 4.0}]
    set slack [get_property [sta_pin $driver] slack_max]
    if {$best eq "" || $strong > [lindex $best 1] || ($strong == [lindex $best 1] && $slack > [lindex $best 2])} {
      set best [list $net $strong $slack]
    }
  }
  if {$best eq ""} {
    error "eco2: no net computes $target with polarity $inverted"
  }
  return [lindex $best 0]
}
proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
    -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
}
estimate_parasitics -placement
set anchors [dict create]
dict set anchors scan_en [[$block findBTerm scan_en] getNet]
foreach name {core_reset counts_clear rewrite_valid mark_valid} {
  dict set anchors $name [found_net $name 0]
}
for {set bit 0} {$bit < 3} {incr bit} {
  # ndr buffer word: tag [15:0], opcode [18:16]
  dict set anchors "opcode_n\[$bit\]" [register_output "u_response.u_ndr_input.out_data\[[expr {16 + $bit}]\]"]
}

# The redo gate: the cell that drives the inverse of the redo term, an AND of three terms, each of
# which is the inverse of one part of the term. Its input with most setup slack takes the patch.
set redo_gate ""
foreach entry $found_nets(done_redo) {
  lassign $entry name inverted
  set driver [[$block findNet $name] getFirstOutput]
  if {$inverted && [string match AND* [[[$driver getInst] getMaster] getName]]} {
    set redo_gate [$driver getInst]
  }
}
if {$redo_gate eq ""} {
  error "eco2: no AND gate drives the inverse of the redo term"
}
set redo_pin ""
foreach iterm [$redo_gate getITerms] {
  if {[$iterm isInputSignal]} {
    set slack [get_property [sta_pin $iterm] slack_max]
    if {$redo_pin eq "" || $slack > $redo_slack} {
      set redo_pin $iterm
      set redo_slack $slack
    }
  }
}
puts "eco2: redo term at [$redo_gate getName]/[[$redo_pin getMTerm] getName]\
  ([[$redo_gate getMaster] getName], setup slack [format %.1f $redo_slack] ps)"
dict set anchors redo_term_n [$redo_pin getNet]

# Where each anchor sits: the driver of a net that the patch reads, the register of a pin that it drives
set anchor_places [dict create]
proc driver_place {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "eco2: net [$net getName] has no driver"
}
dict for {name net} $anchors {
  dict set anchor_places $name [driver_place $net]
}

# Timing at the patch's boundary, for the assignment
# The assignment estimates the patch's paths from the base's own timing at SS, on the placement
# estimate of the wires that the repairs below use too: when each net that the patch reads arrives,
# how much slower its driver gets per fF of the patch's load, and the slack of the base's own paths
# through it, which that load costs too.
estimate_parasitics -placement
set boundary [dict create]
proc slack_field {slack} {
  return [expr {$slack eq "INF" ? "none" : [format %.1f $slack]}]
}
# A port's arrival is read at its first load, and the driving cell of the SDC (BUFx2) drives it.
proc source_timing {net} {
  foreach bterm [$net getBTerms] {
    set load [lindex [$net getITerms] 0]
    return [list [format %.1f [get_property [sta_pin $load] arrival_max]] [drive_factor BUFx2] \
      [slack_field [get_property [get_ports [$bterm getName]] slack_max]]]
  }
  set driver [$net getFirstOutput]
  set pin [sta_pin $driver]
  return [list [format %.1f [get_property $pin arrival_max]] \
    [drive_factor [[[$driver getInst] getMaster] getName]] [slack_field [get_property $pin slack_max]]]
}
# The time by which a load pin must see its data
proc required_time {iterm} {
  set pin [sta_pin $iterm]
  return [expr {[get_property $pin arrival_max] + [get_property $pin slack_max]}]
}
dict for {name net} $anchors {
  if {$name ne "scan_en"} {
    dict set boundary $name [list source {*}[source_timing $net]]
  }
}

# Loads that move to the patch
# The redo gate's input moves behind the patch. Answer registers 48 to 55 keep their released next
# state on D, and take the undefined-line count through their own scan mux, as ECO 1's count bits do:
# the patch drives their SI pins, which read the chain's links through it, and their SE pins move to
# ECO 1's count selects. ECO 1's AO22x1 that clears ID bit 32 takes the inverted scan enable on its B1
# pin in place of scan_en, so that the bit reads 1 (revision 3). These pin moves are wiring.
set moved_loads [dict create]
set patch_sinks [dict create]
proc patched_input {pin net_name} {
  set old [$pin getNet]
  if {[dict exists $::patch_sinks $net_name]} {
    set net [dict get $::patch_sinks $net_name]
  } else {
    set net [odb::dbNet_create $::block $net_name]
    dict set ::patch_sinks $net_name $net
  }
  dict set ::moved_loads [$old getName] $old
  $pin disconnect
  $pin connect $net
  return [list $old $net]
}

dict set boundary redo_term_patched_n [list sink [format %.1f [required_time $redo_pin]]]
dict set anchor_places redo_term_patched_n [centre $redo_gate]
lassign [patched_input $redo_pin eco2_redo_term_patched_n] old new
dict set anchors redo_term_patched_n $new

# The scan enable that the patch reads is that of answer register 48, after the base's own scan_en
# buffers; ECO 1 left bits 34 to 63 on them.
set answer_scan_en [[[register "u_config.cfg_drs_data\[48\]"] findITerm SE] getNet]
if {[string match eco1_* [$answer_scan_en getName]]} {
  error "eco2: answer register 48's SE is on ECO 1's net [$answer_scan_en getName]"
}
dict set anchors answer_scan_en $answer_scan_en
# scan_en is held at 0 in functional mode, so the model takes it as ready at the clock.
dict set boundary answer_scan_en [list source 0.0 [drive_factor BUFx2] none]
dict set anchor_places answer_scan_en [driver_place $answer_scan_en]
set count_selects {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set net [$block findNet "eco1_counts_se$quarter"]
  if {$net eq "NULL"} {
    error "eco2: ECO 1's count select eco1_counts_se$quarter is missing"
  }
  lappend count_selects $net
}
set select_moves {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [register "u_config.cfg_drs_data\[[expr {48 + $bit}]\]"]
  # The scan input must see its data by the time that the D pin must.
  set required [format %.1f [required_time [$flop findITerm D]]]
  set chain [[$flop findITerm SI] getNet]
  dict set boundary "cfg_drs_data_chain\[$bit\]" [list source {*}[source_timing $chain]]
  lassign [patched_input [$flop findITerm SI] "eco2_cfg_drs_data_si\[$bit\]"] old new
  dict set anchors "cfg_drs_data_chain\[$bit\]" $old
  dict set anchors "cfg_drs_data_si\[$bit\]" $new
  dict set boundary "cfg_drs_data_si\[$bit\]" [list sink $required]
  dict set anchor_places "cfg_drs_data_chain\[$bit\]" [driver_place $old]
  dict set anchor_places "cfg_drs_data_si\[$bit\]" [centre $flop]
  # The nearest of ECO 1's four count selects, by its driver
  set best ""
  foreach net $count_selects {
    set d [distance [centre $flop] [driver_place $net]]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  lappend select_moves [$flop findITerm SE] $best
}
set id_clear [[[[register "u_config.cfg_drs_data\[32\]"] findITerm SI] getNet] getFirstOutput]
if {$id_clear eq "NULL" || ![string match AO22* [[[$id_clear getInst] getMaster] getName]]} {
  error "eco2: ID bit 32's scan input is not driven by ECO 1's AO22x1"
}
set id_clear [$id_clear getInst]
set id_clear_pin [$id_clear findITerm B1]
dict set boundary answer_scan_en_n [list sink [format %.1f [required_time $id_clear_pin]]]
dict set anchor_places answer_scan_en_n [centre $id_clear]
lassign [patched_input $id_clear_pin eco2_answer_scan_en_n] old new
dict set anchors answer_scan_en_n $new
puts "eco2: ID bit 32's AO22x1 [$id_clear getName] reads the inverted scan enable on B1"

# The stage reads the SDC with the test pins free, so that hold repair sees the shift paths, and bounds
# scan_en by one period. Sign-off holds scan_en at 0 in functional mode and at 1 in shift mode, so its
# paths into the answer registers' scan muxes, ECO 1's and ECO 2's, are timed in neither: they get half
# a shift period here, as the reset pins do in shift mode.
set answer_scan_pins {}
foreach {first last register_base} {0 33 cfg_drs_data 48 55 cfg_drs_data 0 2 cfg_drs_opcode} {
  for {set bit $first} {$bit <= $last} {incr bit} {
    set flop_name [[register "u_config.$register_base\[$bit\]"] getName]
    lappend answer_scan_pins [get_pins -of_objects [get_cells $flop_name] -filter "lib_pin_name == SE"] \
      [get_pins -of_objects [get_cells $flop_name] -filter "lib_pin_name == SI"]
  }
}
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to $answer_scan_pins
# A scan_en buffer whose every load moved to the patch keeps its place and drives nothing.
dict for {name net} $moved_loads {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    puts "eco2: [$net getName] has no load left"
  }
}

# Patch cells and nets
# Clock pins are not wired by the patch: every spare flop keeps its group's gate and every spare gate
# its leaf, and scan_en reaches the gates already.
set cell_master [dict create]
set cell_pins [dict create]
set net_pins [dict create]
set gate_of_clock [dict create]
set flops_of_gate [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $master_name -> drive vt]} {
    set master_name SDFHx$drive$vt
  }
  dict set cell_master $name $master_name
  dict set cell_pins $name $pins
  foreach {pin net_name} $pins {
    dict lappend net_pins $net_name [list $name $pin]
  }
  if {[string match ICG* $master_name]} {
    dict set gate_of_clock [dict get $pins GCLK] $name
  }
}
foreach name [dict keys $cell_master] {
  if {[string match SDF* [dict get $cell_master $name]]} {
    set clock [dict get [dict get $cell_pins $name] CLK]
    if {![dict exists $gate_of_clock $clock]} {
      error "eco2: patch flop $name has no clock gate of its own"
    }
    dict lappend flops_of_gate [dict get $gate_of_clock $clock] $name
  }
}
set clock_nets [concat clk [dict keys $gate_of_clock] scan_en]

# Assignment
# eco/assign_spares.py gives each patch cell a free spare of its master, and each pair of flops of one
# patch gate a free register group, so that the wire of the patch's nets is least. The nets of the
# answer registers and of the gates' enables weigh more, since their paths are the tightest. The
# problem goes out with the places of the anchors and the free spares.
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set problem [open $report_dir/eco2_assign_in.txt w]
dict for {name pins} $cell_pins {
  set line "cell $name [dict get $cell_master $name]"
  foreach {pin net_name} $pins {
    append line " $pin=$net_name"
  }
  puts $problem $line
  if {[string match ICG* [dict get $cell_master $name]]} {
    puts $problem "weight [dict get $pins ENA] 4"
  }
}
dict for {gate flops} $flops_of_gate {
  set flops [lsort -dictionary $flops]
  if {[llength $flops] % 2} {
    error "eco2: patch gate $gate clocks [llength $flops] flops, and spares come in pairs"
  }
  foreach {first second} $flops {
    puts $problem "pair $gate $first $second"
  }
}
# Clock of the patch's registers and gates: the period, the SDC's setup uncertainty, and each free spare
# gate's clock arrival at SS
puts $problem "clock [format %.1f [get_property [get_clocks core_clk] period]] 28.0"
foreach group $free_groups {
  set spare_gate [lindex $group 0]
  set clock_pin [get_pins -of_objects [get_cells [$spare_gate getName]] -filter "lib_pin_name == CLK"]
  puts $problem "latency [$spare_gate getName] [format %.1f [get_property $clock_pin arrival_min]]"
}
puts $problem "portclock [format %.1f $port_clock_mean] [join $port_clock_window " "]"
foreach group $free_groups {
  lassign $group spare_gate first second
  puts $problem "flopclock [$spare_gate getName] [format %.1f [expr {max([dict get $spare_flop_clock [$first getName]], [dict get $spare_flop_clock [$second getName]])}]]"
}
dict for {net_name timing} $boundary {
  puts $problem "timing $net_name $timing"
}
dict for {net_name place} $anchor_places {
  lassign $place x y
  puts $problem "anchor $net_name [um $x] [um $y]"
  # The redo term's two nets weigh most: the patched term costs the redo gate's paths the patch's two
  # gates and their wire (trial rewrite-C: its NAND2 and inverter 17 um from the gate, +17 ps left).
  if {$net_name in {redo_term_n redo_term_patched_n}} {
    puts $problem "weight $net_name 16"
  } elseif {[string match *_patched* $net_name]} {
    puts $problem "weight $net_name 4"
  }
}
dict for {master_name insts} $free_gates {
  foreach inst $insts {
    lassign [centre $inst] x y
    puts $problem "spare [$inst getName] $master_name [um $x] [um $y]"
  }
}
foreach group $free_groups {
  lassign $group spare_gate first second
  lassign [centre $spare_gate] gx gy
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  puts $problem "group [$spare_gate getName] [um $gx] [um $gy] [$first getName] [um $x1] [um $y1] [$second getName] [um $x2] [um $y2]"
}
close $problem
# Each start of the assignment is wired in a session of its own (a probe, ECO_PROBE_ANSWER), up to the
# first timing on the placement estimate, and the start whose worst path, then total shortfall, is
# least there is the one wired here; the first start wins a tie. The model that ranks a start's places
# is coarse, and the timer's own estimate of the wired patch picks among them better.
if {[info exists ::env(ECO_PROBE_ANSWER)]} {
  file copy -force $::env(ECO_PROBE_ANSWER) $report_dir/eco2_assign_out.txt
} else {
  puts [exec python3 $::env(ECO_ASSIGN) $report_dir/eco2_assign_in.txt -o $report_dir/eco2_assign_out.txt \
    --keep-all $report_dir/starts]
  set probes [lsort -dictionary [glob $report_dir/starts/start*.txt]]
  set script {}
  foreach start $probes {
    set probe_dir [file rootname $start]
    file mkdir $probe_dir
    append script "ECO_PROBE_ANSWER=$start FLOW_DIR=$probe_dir $::env(ECO_PROBE_PNR) $::eco_script > $probe_dir/eco2.log 2>&1 &\n"
  }
  append script "wait\n"
  exec sh -c $script
  set best ""
  foreach start $probes {
    set probe_file [file rootname $start]/reports/probe.txt
    if {![file exists $probe_file]} {
      error "eco2: the probe of $start wrote no result (log [file rootname $start]/eco2.log)"
    }
    set handle [open $probe_file]
    lassign [read $handle] worst total
    close $handle
    puts "eco2: probe [file tail $start]: setup $worst ps, total shortfall $total ps"
    if {$best eq "" || $worst > [lindex $best 1] || ($worst == [lindex $best 1] && $total > [lindex $best 2])} {
      set best [list $start $worst $total]
    }
  }
  puts "eco2: [file tail [lindex $best 0]] wired"
  file copy -force [lindex $best 0] $report_dir/eco2_assign_out.txt
}

set assigned [dict create]
set assigned_gates [dict create]
set used_gates {}
set answer [open $report_dir/eco2_assign_out.txt]
foreach line [split [read $answer] "\n"] {
  # Names keep their escapes, so the lines are split on spaces, not read as lists.
  set line [split [string trim $line] " "]
  switch -- [lindex $line 0] {
    pair {
      lassign $line kind gate first second spare_gate spare_first spare_second
      dict set assigned $first [$block findInst $spare_first]
      dict set assigned $second [$block findInst $spare_second]
      dict lappend assigned_gates $gate [$block findInst $spare_gate]
      lappend used_gates [$block findInst $spare_gate]
    }
    cell {
      lassign $line kind name spare
      dict set assigned $name [$block findInst $spare]
      set master_name [dict get $cell_master $name]
      dict set free_gates $master_name [lsearch -all -inline -not -exact [dict get $free_gates $master_name] \
        [$block findInst $spare]]
    }
    removed {
      # An answer gate that the assignment built from two other spares
      set name [lindex $line 1]
      dict unset cell_master $name
      dict unset cell_pins $name
    }
    newcell {
      set name [lindex $line 1]
      set master_name [lindex $line 2]
      set spare [lindex $line 3]
      set pins {}
      foreach word [lrange $line 4 end] {
        set at [string first = $word]
        lappend pins [string range $word 0 [expr {$at - 1}]] [string range $word [expr {$at + 1}] end]
      }
      dict set cell_master $name $master_name
      dict set cell_pins $name $pins
      dict set assigned $name [$block findInst $spare]
      dict set free_gates $master_name [lsearch -all -inline -not -exact [dict get $free_gates $master_name] \
        [$block findInst $spare]]
    }
  }
}
close $answer
if {[dict size $assigned] + [dict size $flops_of_gate] != [dict size $cell_master]} {
  error "eco2: the assignment covers [dict size $assigned] of [dict size $cell_master] patch cells"
}

# Wiring
# Patch nets become new nets, except where a flop's output already drives its scan chain: that net
# takes the patch's loads.
set patch_nets [dict create]
proc patch_net {net_name} {
  if {[dict exists $::anchors $net_name]} {
    return [dict get $::anchors $net_name]
  }
  if {![dict exists $::patch_nets $net_name]} {
    dict set ::patch_nets $net_name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::patch_nets $net_name]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc rewire {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

dict for {name spare} $assigned {
  if {[string match SDF* [dict get $cell_master $name]]} {
    set chain_net [[$spare findITerm QN] getNet]
    if {$chain_net eq "NULL"} {
      error "eco2: spare flop [$spare getName] is not in a scan chain"
    }
    dict set patch_nets [dict get [dict get $cell_pins $name] QN] $chain_net
  }
}
set assignment_report [open $report_dir/eco2_spares.txt w]
dict for {name spare} $assigned {
  set master_name [dict get $cell_master $name]
  set pins [dict get $cell_pins $name]
  if {[string match SDF* $master_name]} {
    rewire [$spare findITerm D] [patch_net [dict get $pins D]]
  } else {
    foreach {pin net_name} $pins {
      rewire [$spare findITerm $pin] [patch_net $net_name]
    }
  }
  lassign [centre $spare] x y
  puts $assignment_report [format "%-40s %-22s %-18s %8.3f %8.3f" $name $master_name [$spare getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {gate spare_gates} $assigned_gates {
  set enable [patch_net [dict get [dict get $cell_pins $gate] ENA]]
  foreach spare_gate $spare_gates {
    rewire [$spare_gate findITerm ENA] $enable
    puts $assignment_report [format "%-40s %-22s %s" $gate ICGx1_ASAP7_75t_R [$spare_gate getName]]
  }
}
foreach {pin net} $select_moves {
  rewire $pin $net
  puts $assignment_report [format "%-40s %-22s %s" "[[$pin getInst] getName]/SE" select [$net getName]]
}
close $assignment_report
dict for {name net} $moved_loads {
  touch $net
}
foreach net_name [dict keys $anchors] {
  touch [dict get $anchors $net_name]
}
foreach tap $port_taps {
  lassign $tap port spare net out tie
  touch $net
  touch $out
  touch $tie
}
dict unset touched scan_en
dict unset touched [[dict get $anchors scan_en] getName]
puts "eco2: [dict size $assigned] patch cells on spares, [llength $used_gates] spare clock gates"

# Chain tails
# Spare flops end the core_clk chains. A spare flop that the patch took into use is a compared
# register, and equivalence leaves the next state of an unused spare flop undecided wherever its scan
# output reaches the scan input of a compared register. Each tail is therefore ordered again, the used
# spare flops first and the unused ones after them, by moving scan inputs and, where the last flop changes, the driver of the scan output's net.
# Each link keeps its buffers, so the chain's inversions and lengths stay as they were.
proc scan_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master_name]} {
        lappend found [list flop $inst $current]
      } elseif {($pin eq "A" && [regexp {^(BUF|HB|INV)} $master_name]) ||
                ($pin eq "A2" && [string match AO22* $master_name] && [string match spare_* [$inst getName]])} {
        # A spare AO22x1 that reads a chain's link on A2 is an answer register's scan mux.
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}
proc chain_of {scan_in} {
  set net [[$::block findBTerm $scan_in] getNet]
  set links {}
  for {set step 0} {$step < 4096} {incr step} {
    set found [scan_successor $net]
    if {[llength $found] != 1} {
      error "eco2: $scan_in has [llength $found] scan successors after [llength $links] flops"
    }
    lassign [lindex $found 0] kind target target_net
    lappend links [list $kind $target $target_net]
    if {$kind eq "port"} {
      return $links
    }
    set net [[$target findITerm QN] getNet]
  }
  error "eco2: $scan_in does not end within 4096 flops"
}
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  set index 0
  foreach item $items {
    foreach rest [permutations [lreplace $items $index $index]] {
      lappend result [concat [list $item] $rest]
    }
    incr index
  }
  return $result
}
proc order_chain_tail {scan_in} {
  set links [chain_of $scan_in]
  set tail {}
  set used {}
  set unused {}
  foreach link [lrange $links 0 end-1] {
    lassign $link kind flop net
    if {[string match spare_* [$flop getName]]} {
      lappend tail $flop
      dict set ::tail_input $flop $net
      if {[spare_is_free $flop]} {
        lappend unused $flop
      } else {
        lappend used $flop
      }
    } elseif {[llength $tail]} {
      error "eco2: $scan_in has a regular flop [$flop getName] after its spare flops"
    }
  }
  if {[concat $used $unused] eq $tail} {
    return 0
  }
  # The net that reaches the scan input after each flop: the next flop's input net, or the input of
  # the scan output's port buffer, which stays in front of the port
  set port_net [lindex [lindex $links end] 2]
  set port_buffer [[$port_net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    error "eco2: $scan_in: the scan output is driven by [$port_buffer getName], not by a buffer"
  }
  set port_net [[$port_buffer findITerm A] getNet]
  set outputs [dict create]
  set index 0
  foreach flop $tail {
    incr index
    dict set outputs $flop [expr {$index < [llength $tail] ? [dict get $::tail_input [lindex $tail $index]] : $port_net}]
  }
  # A link leaves from the driver of the net that it ends on (the flop, or the buffer that the base
  # put in that link). Of the orders with the used flops first, the one with the least wire from the
  # chain's last regular link, through the tail, to the scan output pin is taken.
  set link_from [dict create]
  foreach flop $tail {
    dict set link_from $flop [centre [[[dict get $outputs $flop] getFirstOutput] getInst]]
  }
  set first_from [centre [[[dict get $::tail_input [lindex $tail 0]] getFirstOutput] getInst]]
  set port_place [centre $port_buffer]
  set best_order {}
  set best_length -1
  foreach used_order [permutations $used] {
    foreach unused_order [permutations $unused] {
      set order [concat $used_order $unused_order]
      set from $first_from
      set length 0
      foreach flop $order {
        incr length [distance $from [centre $flop]]
        set from [dict get $link_from $flop]
      }
      incr length [distance $from $port_place]
      if {$best_length < 0 || $length < $best_length} {
        set best_length $length
        set best_order $order
      }
    }
  }
  set order $best_order
  rewire [[lindex $order 0] findITerm SI] [dict get $::tail_input [lindex $tail 0]]
  for {set index 1} {$index < [llength $order]} {incr index} {
    rewire [[lindex $order $index] findITerm SI] [dict get $outputs [lindex $order [expr {$index - 1}]]]
  }
  set last [lindex $order end]
  if {$last ne [lindex $tail end]} {
    # The port buffer moves to the net that the new last link ends on, which no scan input reads now.
    set end_net [dict get $outputs $last]
    foreach iterm [$end_net getITerms] {
      if {[$iterm isInputSignal]} {
        error "eco2: $scan_in: the net after [$last getName] still has the load [[$iterm getInst] getName]"
      }
    }
    rewire [$port_buffer findITerm A] $end_net
  }
  foreach flop $order {
    lappend ::tail_report "$scan_in [$flop getName] [expr {[spare_is_free $flop] ? "unused" : "used"}]"
  }
  return 1
}

# Hold repair with spares
# A register's data or scan input, or a gate's enable, on a changed net that is short of hold gets a free hold buffer, or else a free buffer, in series, the one nearest to it,
# until it meets the margin or four are in.
proc free_repeater {place {masters {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}}} {
  foreach master_name $masters {
    set candidates [expr {[dict exists $::free_gates $master_name] ? [dict get $::free_gates $master_name] : {}}]
    set best -1
    set best_distance 0
    set index 0
    foreach spare $candidates {
      set d [distance $place [centre $spare]]
      if {$best < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    if {$best >= 0} {
      set spare [lindex $candidates $best]
      dict set ::free_gates $master_name [lreplace $candidates $best $best]
      return $spare
    }
  }
  return ""
}
set repair_count 0
proc insert_repeater {iterm} {
  # A hold buffer costs some 80 ps at SS: a pin with less setup slack than that to spare takes a BUFx2.
  set masters {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  set pin [sta_pin $iterm]
  if {$pin ne "" && [get_property $pin slack_max] < 80.0 + $::env(ECO_SETUP_MARGIN)} {
    set masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
  }
  set spare [free_repeater [centre [$iterm getInst]] $masters]
  if {$spare eq ""} {
    return 0
  }
  set net [$iterm getNet]
  set new_net [odb::dbNet_create $::block "eco2_repair_net$::repair_count"]
  incr ::repair_count
  set tie [[$spare findITerm A] getNet]
  foreach input [$spare getITerms] {
    if {[$input isInputSignal]} {
      rewire $input $net
    }
  }
  [output_iterm $spare] connect $new_net
  rewire $iterm $new_net
  lappend ::repairs [list [$spare getName] [[$spare getMaster] getName] [$iterm getInst] [[$iterm getMTerm] getName]]
  set ::last_repeater [list $spare $iterm $net $new_net $tie]
  return 1
}
# Takes a repeater of insert_repeater back: the pin returns to its net and the spare to its tie net.
proc remove_repeater {entry} {
  lassign $entry spare iterm net new_net tie
  $iterm disconnect
  $iterm connect $net
  foreach input [$spare getITerms] {
    if {[$input isInputSignal]} {
      $input disconnect
      $input connect $tie
    }
  }
  [output_iterm $spare] disconnect
  dict unset ::touched [$new_net getName]
  odb::dbNet_destroy $new_net
  set master_name [[$spare getMaster] getName]
  dict lappend ::free_gates $master_name $spare
  set ::repairs [lrange $::repairs 0 end-1]
}
set repairs {}
# A hold buffer goes where it slows only the short paths: on the worst hold path into the pin, walking
# back from the pin, the first input of a patch gate whose own setup slack can take a hold buffer;
# failing that, the pin itself (trial after eco2-I: an error flag from -57 to -22 ps of setup).
proc hold_branch {iterm} {
  set pin [sta_pin $iterm]
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path eq ""} {
    return $iterm
  }
  foreach point [lreverse [lrange [get_property $path points] 0 end-1]] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "input"} {
      continue
    }
    if {[catch {set inst [$::block findInst [get_full_name [get_cells -of_objects $point_pin]]]}] || $inst eq "NULL"} {
      continue
    }
    if {![string match spare_* [$inst getName]] || [string match SDF* [[$inst getMaster] getName]] || \
        [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property $point_pin slack_max]
    if {$slack ne "INF" && $slack >= 80.0 + $::env(ECO_SETUP_MARGIN)} {
      return [$inst findITerm [get_property $point_pin lib_pin_name]]
    }
  }
  return $iterm
}
proc repair_hold_with_spares {margin} {
  set inserted 0
  for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach pin_name [lsort -unique [concat {*}[lmap {name net} $::touched {
      lmap iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin in {D SI} && [string match SDF* $master]) || ($pin eq "ENA" && [string match ICG* $master])} {
          string cat [[$iterm getInst] getName]/$pin
        } else {
          continue
        }
      }
    }]]] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin && $pin_name ni $::hold_kept_short} {
        lappend short $pin_name
      }
    }
    if {[llength $short] == 0} {
      break
    }
    set inserted_before $inserted
    # A hold buffer that takes the pin's setup slack below the setup margin goes back out, unless the
    # pin's hold slack was below 4 ps: sign-off's floor of 2.3 ps, and the 2 ps by which sign-off read
    # hold worse than this stage in trial eco2-H. One buffer goes in at a time for that test.
    foreach pin_name $short {
      lassign [split $pin_name /] inst_name pin
      set inst [$::block findInst $inst_name]
      set iterm [$inst findITerm $pin]
      set hold_before [get_property [get_pins $pin_name] slack_min]
      if {![insert_repeater [hold_branch $iterm]]} {
        continue
      }
      set entry $::last_repeater
      estimate_parasitics -placement
      set setup_after [get_property [get_pins $pin_name] slack_max]
      if {$hold_before >= 4.0 && $setup_after ne "INF" && $setup_after < $::env(ECO_SETUP_MARGIN)} {
        remove_repeater $entry
        estimate_parasitics -placement
        lappend ::hold_kept_short $pin_name
        puts "eco2: no hold buffer at $pin_name (hold [format %.1f $hold_before] ps; setup would be\
          [format %.1f $setup_after] ps)"
      } else {
        incr inserted
      }
    }
    if {$inserted == $inserted_before} {
      break
    }
  }
  return $inserted
}
set hold_kept_short {}

# Slew and load repair with spares
# A patch net whose loads see too slow a slew, or whose driver sees too much load, gets a free BUFx4,
# else a BUFx2, nearest to the mean of its loads, and the loads move behind it. Spares lie far apart,
# so a patch net is often long, and a single-strength spare cannot drive it. A net that such a buffer
# drives is not split again, so that no chain of buffers grows across the die.
proc violating_nets {{include_repairs 0}} {
  tee -file $::report_dir/eco2_electrical.txt -quiet {report_check_types -max_slew -max_capacitance -violators}
  set report_file [open $::report_dir/eco2_electrical.txt]
  set report [read $report_file]
  close $report_file
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set db_net [$::block findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [dict exists $::touched [$db_net getName]] && \
          ($include_repairs || ![string match eco2_repair_net* [$db_net getName]])} {
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  return [dict values $nets]
}
proc split_net {net} {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $loads] == 0} {
    return 0
  }
  set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set spare ""
  foreach master_name {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    if {[spare_budget $master_name] <= 0} {
      continue
    }
    set candidates [expr {[dict exists $::free_gates $master_name] ? [dict get $::free_gates $master_name] : {}}]
    if {[llength $candidates] > 0} {
      set nearest [lindex [lsort -command [list apply {{place a b} {
        expr {[distance $place [centre $a]] - [distance $place [centre $b]]}
      }} $place] $candidates] 0]
      if {[distance $place [centre $nearest]] <= $::repair_reach} {
        set spare $nearest
        dict set ::free_gates $master_name [lsearch -all -inline -not -exact $candidates $spare]
        break
      }
    }
  }
  if {$spare eq ""} {
    return 0
  }
  set new_net [odb::dbNet_create $::block "eco2_repair_net$::repair_count"]
  incr ::repair_count
  rewire [$spare findITerm A] $net
  [output_iterm $spare] connect $new_net
  touch $new_net
  foreach iterm $loads {
    rewire $iterm $new_net
  }
  lappend ::repairs [list [$spare getName] [[$spare getMaster] getName] [[lindex $loads 0] getInst] \
    "[[[lindex $loads 0] getMTerm] getName] and [expr {[llength $loads] - 1}] more"]
  return 1
}
# A buffer farther than this from the loads that it takes over would add more wire than it saves.
set repair_reach [expr {20 * $dbu}]
# A patch net with many loads, such as the answer gates' select, gets a tree instead: its loads fall into
# clusters of about six by their places, and each cluster moves behind a free BUFx4, else a BUFx2,
# else two INVx3 in series, nearest to the cluster's centre and within reach of it. A cluster with no
# such spare stays on the driver. Each master keeps a quarter of its spares free for the next ECO.
proc clusters_of {loads count} {
  set places [lmap iterm $loads {centre [$iterm getInst]}]
  # k-means from centres spread over the loads in their order along x
  set order [lsort -integer -indices [lmap place $places {lindex $place 0}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $places [lindex $order [expr {($k * [llength $order]) / $count}]]]
  }
  for {set iteration 0} {$iteration < 10} {incr iteration} {
    set members [lrepeat $count {}]
    set index 0
    foreach place $places {
      set best 0
      for {set k 1} {$k < $count} {incr k} {
        if {[distance $place [lindex $centres $k]] < [distance $place [lindex $centres $best]]} {
          set best $k
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group]} {
        set x [expr {round([::tcl::mathop::+ {*}[lmap i $group {lindex $places $i 0}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap i $group {lindex $places $i 1}]] / double([llength $group]))}]
        lset centres $k [list $x $y]
      }
    }
  }
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group]} {
      lappend result [list [lindex $centres $k] [lmap i $group {lindex $loads $i}]]
    }
  }
  return $result
}
proc buffer_tree {net {size 6}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inserted 0
  foreach cluster [clusters_of $loads [expr {([llength $loads] + $size - 1) / $size}]] {
    lassign $cluster place members
    set chain {}
    foreach master_name {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
      set spare [take_nearest $master_name $place $::repair_reach]
      if {$spare ne ""} {
        set chain [list $spare]
        break
      }
    }
    # With no buffer or INVx3 pair in reach, two INVx1 in series take the cluster: they are weak, but the
    # driver then sees only their wire (trial eco2-K: clusters left on x1 drivers 50 to 100 um away
    # made most of the slew misses on the extracted wires).
    foreach master_name {INVx3_ASAP7_75t_R INVx1_ASAP7_75t_R} {
      if {[llength $chain]} {
        break
      }
      set first [take_nearest $master_name $place $::repair_reach]
      if {$first ne ""} {
        set second [take_nearest $master_name [centre $first] [expr {10 * $::dbu}]]
        if {$second ne ""} {
          set chain [list $first $second]
        } else {
          dict lappend ::free_gates $master_name $first
        }
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    set in_net $net
    foreach spare $chain {
      rewire [$spare findITerm A] $in_net
      set out_net [odb::dbNet_create $::block "eco2_repair_net$::repair_count"]
      incr ::repair_count
      [output_iterm $spare] connect $out_net
      touch $out_net
      set in_net $out_net
    }
    foreach iterm $members {
      rewire $iterm $in_net
    }
    lappend ::repairs [list [join [lmap spare $chain {$spare getName}] +] \
      [join [lmap spare $chain {[$spare getMaster] getName}] +] [[lindex $members 0] getInst] \
      "[[[lindex $members 0] getMTerm] getName] and [expr {[llength $members] - 1}] more"]
    incr inserted [llength $chain]
  }
  return $inserted
}
proc repair_slew_with_spares {} {
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    set nets [violating_nets]
    if {[llength $nets] == 0} {
      break
    }
    foreach net $nets {
      set load_count [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
      if {$load_count > 4} {
        incr inserted [buffer_tree $net]
      } else {
        incr inserted [split_net $net]
      }
    }
    estimate_parasitics -placement
  }
  return $inserted
}

# Setup repair with spares
# A path short of the setup margin gets a repeater on its slowest changed net: a free BUFx4, else two
# free INVx3 in series, else a BUFx2, the one nearest to the net's driver, and the net's far loads move
# behind it. Spares lie far apart, so the patch's x1 gates drive long wires; a strong spare beside the
# driver drives that wire in their place. Each master keeps a quarter of its spares free for the next
# ECO, and no net is split twice.
set spare_total [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    dict incr spare_total [[$inst getMaster] getName]
  }
}
proc spare_budget {master_name} {
  set free [expr {[dict exists $::free_gates $master_name] ? [llength [dict get $::free_gates $master_name]] : 0}]
  return [expr {$free - int(ceil([dict get $::spare_total $master_name] / 4.0))}]
}
proc take_nearest {master_name place reach} {
  if {[spare_budget $master_name] <= 0} {
    return ""
  }
  set best ""
  set best_distance 0
  foreach spare [dict get $::free_gates $master_name] {
    set d [distance $place [centre $spare]]
    if {$d <= $reach && ($best eq "" || $d < $best_distance)} {
      set best $spare
      set best_distance $d
    }
  }
  if {$best ne ""} {
    dict set ::free_gates $master_name [lsearch -all -inline -not -exact [dict get $::free_gates $master_name] $best]
  }
  return $best
}
# Loads nearer than this to the driver stay on it.
set setup_near [expr {8 * $dbu}]
set setup_split [dict create]
proc split_for_setup {net {pair_reach 10}} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set origin [centre [$driver getInst]]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      if {[distance $origin [list $x $y]] > $::setup_near} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
  }
  if {[llength $far] == 0} {
    return 0
  }
  set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  # A repeater past half the way to the far loads would leave the driver most of the wire.
  set reach [expr {min($::repair_reach, [distance $origin $target] / 2)}]
  set chain {}
  set first [take_nearest BUFx4_ASAP7_75t_R $origin $reach]
  if {$first ne ""} {
    set chain [list $first]
  } else {
    set first [take_nearest INVx3_ASAP7_75t_R $origin $reach]
    if {$first ne ""} {
      set second [take_nearest INVx3_ASAP7_75t_R [centre $first] [expr {$pair_reach * $::dbu}]]
      if {$second ne ""} {
        set chain [list $first $second]
      } else {
        dict lappend ::free_gates INVx3_ASAP7_75t_R $first
      }
    }
  }
  if {[llength $chain] == 0} {
    set first [take_nearest BUFx2_ASAP7_75t_R $origin $reach]
    if {$first eq ""} {
      return 0
    }
    set chain [list $first]
  }
  set in_net $net
  set ::last_split [list $net $far {}]
  foreach spare $chain {
    lset ::last_split 2 end+1 [list $spare [[$spare findITerm A] getNet]]
    rewire [$spare findITerm A] $in_net
    set out_net [odb::dbNet_create $::block "eco2_setup_net$::repair_count"]
    incr ::repair_count
    [output_iterm $spare] connect $out_net
    touch $out_net
    dict set ::setup_split [$out_net getName] 1
    set in_net $out_net
  }
  foreach iterm $far {
    rewire $iterm $in_net
  }
  dict set ::setup_split [$net getName] 1
  lappend ::repairs [list [join [lmap spare $chain {$spare getName}] +] \
    [join [lmap spare $chain {[$spare getMaster] getName}] +] [[lindex $far 0] getInst] \
    "[[[lindex $far 0] getMTerm] getName] and [expr {[llength $far] - 1}] more"]
  return [llength $chain]
}
# The stage of a path that costs most, from its driver's input to its load's input, on a changed net
proc slowest_changed_net {path_end} {
  set points [get_property $path_end points]
  set best "NULL"
  set best_cost 0
  set previous ""
  for {set i 0} {$i + 1 < [llength $points]} {incr i} {
    set point [lindex $points $i]
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cost [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] - $previous}]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $cost > $best_cost} {
        set db_net [$::block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [dict exists $::touched [$db_net getName]] && ![$db_net isSpecial] && \
            ![dict exists $::setup_split [$db_net getName]]} {
          set best $db_net
          set best_cost $cost
        }
      }
    }
    set previous [get_property $point arrival]
  }
  return $best
}
# A split that does not make its path faster, or that makes the worst path slower, is taken back: its
# loads return to the net, and its spares to their tie nets and the free list.
proc undo_split {} {
  lassign $::last_split net far chain
  foreach iterm $far {
    rewire $iterm $net
  }
  foreach link [lreverse $chain] {
    lassign $link spare tie
    set out_net [output_net $spare]
    [output_iterm $spare] disconnect
    rewire [$spare findITerm A] $tie
    dict unset ::touched [$out_net getName]
    odb::dbNet_destroy $out_net
    dict lappend ::free_gates [[$spare getMaster] getName] $spare
  }
  lset ::repairs end {}
  set ::repairs [lrange $::repairs 0 end-1]
}
proc repair_setup_with_spares {margin} {
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    set split 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                        -slack_max $margin] {
      set net [slowest_changed_net $path_end]
      if {$net ne "NULL"} {
        set endpoint [get_property $path_end endpoint]
        set before [get_property $endpoint slack_max]
        set worst_before [sta::worst_slack_cmd max]
        set count [split_for_setup $net]
        if {$count > 0} {
          estimate_parasitics -placement
          if {[get_property $endpoint slack_max] <= $before + 1.0 || \
              [sta::worst_slack_cmd max] < $worst_before - 1e-12 * 0.5} {
            undo_split
            estimate_parasitics -placement
          } else {
            incr inserted $count
            incr split
          }
        } else {
          dict set ::setup_split [$net getName] 1
        }
      }
    }
    if {$split == 0} {
      break
    }
    estimate_parasitics -placement
    puts "eco2: setup round $round, $split nets split, [violations]"
  }
  return $inserted
}

# Setup repair by choosing other spares
# A gate of the patch on a path short of the setup margin tries the free spares of its master nearest to
# the centre of the pins that it connects to, within 25 um of it, on the timer's own estimate of the
# wires; it takes the one that makes the path fastest, if that is at least 1 ps faster and leaves the
# worst path no slower. Its pins move as they are, so repairs made on its nets stay. The spare that it
# leaves gets its inputs back on its point's tie net.
proc patch_spares {} {
  set result [dict create]
  dict for {name spare} $::assigned {
    if {![string match SDF* [[$spare getMaster] getName]]} {
      dict set result [$spare getName] $name
    }
  }
  return $result
}
proc move_spare {from to} {
  set region [lindex [split [$from getName] _] 1]
  set tie [$::block findNet "spare_${region}_tie_lo"]
  set target_region [lindex [split [$to getName] _] 1]
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set other [$to findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      rewire $iterm $tie
      rewire $other $net
    } else {
      touch $net
      $iterm disconnect
      $other connect $net
    }
  }
  set master_name [[$from getMaster] getName]
  dict set ::free_gates $master_name [concat [lsearch -all -inline -not -exact [dict get $::free_gates $master_name] $to] \
    [list $from]]
}
proc pin_centre {spare} {
  set xs {}
  set ys {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_*_tie_lo [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare} {
        lassign [centre [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return [centre $spare]
  }
  return [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set cell_moves {}
proc move_cells_for_setup {margin} {
  set moved 0
  set tried [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set spares [patch_spares]
    set improved 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 \
                        -slack_max $margin] {
      set endpoint [get_property $path_end endpoint]
      set cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]}]} {
          continue
        }
        if {$inst ne "NULL" && [dict exists $spares [$inst getName]] && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
      foreach spare $cells {
        if {[dict exists $tried [$spare getName]]} {
          continue
        }
        dict set tried [$spare getName] 1
        set master_name [[$spare getMaster] getName]
        set place [pin_centre $spare]
        set candidates {}
        foreach free [expr {[dict exists $::free_gates $master_name] ? [dict get $::free_gates $master_name] : {}}] {
          set d [distance $place [centre $free]]
          if {$d <= 25 * $::dbu && $d < [distance $place [centre $spare]]} {
            lappend candidates [list $d $free]
          }
        }
        set candidates [lrange [lsort -integer -index 0 $candidates] 0 5]
        if {[llength $candidates] == 0} {
          continue
        }
        set before [get_property $endpoint slack_max]
        set worst_before [sta::worst_slack_cmd max]
        set best ""
        set best_slack [expr {$before + 1.0}]
        set current $spare
        foreach candidate $candidates {
          set free [lindex $candidate 1]
          move_spare $current $free
          set current $free
          estimate_parasitics -placement
          set slack [get_property $endpoint slack_max]
          if {$slack > $best_slack && [sta::worst_slack_cmd max] >= $worst_before - 0.5e-12} {
            set best $free
            set best_slack $slack
          }
        }
        set target [expr {$best eq "" ? $spare : $best}]
        if {$current ne $target} {
          move_spare $current $target
        }
        estimate_parasitics -placement
        if {$best ne ""} {
          set name [dict get $spares [$spare getName]]
          dict set ::assigned $name $best
          dict unset spares [$spare getName]
          dict set spares [$best getName] $name
          dict set tried [$best getName] 1
          lappend ::cell_moves "$name [$spare getName] [$best getName]"
          incr moved
          incr improved
        }
      }
    }
    if {$improved == 0} {
      break
    }
    puts "eco2: move round $round, $improved patch cells moved, [violations]"
  }
  return $moved
}

set tail_input [dict create]
set tail_report {}
set reordered 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  incr reordered [order_chain_tail "scan_in\[$chain\]"]
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set links [chain_of "scan_in\[$chain\]"]
  set seen_unused 0
  foreach link [lrange $links 0 end-1] {
    set flop [lindex $link 1]
    if {![string match spare_* [$flop getName]]} {
      continue
    }
    if {[spare_is_free $flop]} {
      set seen_unused 1
    } elseif {$seen_unused} {
      error "eco2: scan_in\[$chain\]: used spare flop [$flop getName] follows an unused one"
    }
  }
  if {[lindex [lindex $links end] 1] ne [$block findBTerm "scan_out\[$chain\]"]} {
    error "eco2: scan_in\[$chain\] no longer ends at scan_out\[$chain\]"
  }
}
puts "eco2: $reordered chain tails ordered with their used spare flops first"
estimate_parasitics -placement
puts "eco2: wired, [violations]"
if {[info exists ::env(ECO_PROBE_ANSWER)]} {
  set handle [open $report_dir/probe.txt w]
  puts $handle "[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  close $handle
  exit
}
# Long scan links
# The chain tails' new links can run over most of the die's height from an x1 spare flop, and the
# placement estimate reads their slew below what the routed wire gives (two such links missed the slew
# limit at sign-off in trial eco2-H). A link longer than 100 um gets a repeater beside its driver, as
# setup repair takes one: a free BUFx4, else two INVx3, else a BUFx2, each master keeping a quarter free.
set link_repeaters 0
dict for {name net} $touched {
  if {[$net isSpecial]} {
    continue
  }
  set loads [lsearch -all -inline [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ?*]
  set driver [$net getFirstOutput]
  if {[llength $loads] != 1 || $driver eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    continue
  }
  if {[distance [centre [$driver getInst]] [centre [[lindex $loads 0] getInst]]] > 100 * $dbu} {
    incr link_repeaters [split_for_setup $net]
  }
}
estimate_parasitics -placement
puts "eco2: $link_repeaters spare repeaters on long scan links, [violations]"
set slew_inserted [repair_slew_with_spares]
puts "eco2: $slew_inserted spare buffers for slew and load, [violations]"
set setup_inserted [repair_setup_with_spares $::env(ECO_SETUP_MARGIN)]
puts "eco2: $setup_inserted spare repeaters for setup, [violations]"
set moved_cells [move_cells_for_setup $::env(ECO_SETUP_MARGIN)]
puts "eco2: $moved_cells patch cells moved to other spares for setup, [violations]"
set hold_inserted [repair_hold_with_spares $::env(ECO_HOLD_MARGIN)]
puts "eco2: $hold_inserted spare hold buffers in, [violations]"

# Routing
# Only nets whose pins changed lose their wires. Signals route on M2 to M6 as in the base, so M7 to
# M9 keep their shapes.
proc route_touched {stage} {
  dict for {name net} $::touched {
    if {[$net isSpecial]} {
      continue
    }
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
  return [dict size $::touched]
}
set rerouted [route_touched eco2_patch]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco2_patch.spef
read_spef $report_dir/eco2_patch.spef
set after_patch [violations]
puts "eco2: patch routed, $after_patch"

# On the extracted wires a slow net is most often one whose x1 driver sees the whole wire, the root
# of a buffer tree among them, so the repeater goes beside the driver, as setup repair puts one, and
# the net's far loads move behind it; a net with no such spare in reach gets a buffer at its loads.
# A slow net driven by a used INVx1 spare moves to a free INVx3 spare, the same function from a spare
# of another master, nearest to the middle of its input's driver and its loads.
proc upgrade_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "INVx1_ASAP7_75t_R"} {
    return 0
  }
  set in_net [[$inst findITerm A] getNet]
  set tie [$::block findNet "[regsub {_[0-9]+$} [$inst getName] {}]_tie_lo"]
  if {$tie eq "NULL" || $in_net eq "NULL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set load_place [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set source_place [driver_place $in_net]
  set place [list [expr {([lindex $load_place 0] + [lindex $source_place 0]) / 2}] \
    [expr {([lindex $load_place 1] + [lindex $source_place 1]) / 2}]]
  set strong [take_nearest INVx3_ASAP7_75t_R $place $::repair_reach]
  if {$strong eq ""} {
    return 0
  }
  rewire [$strong findITerm A] $in_net
  rewire [$inst findITerm A] $tie
  [output_iterm $inst] disconnect
  [output_iterm $strong] connect $net
  touch $net
  dict lappend ::free_gates INVx1_ASAP7_75t_R $inst
  lappend ::cell_moves [list [$net getName] [$inst getName] [$strong getName]]
  return 1
}
proc repair_slew_late {} {
  set inserted 0
  # A slow net left after the first round has its loads spread; a spare up to 35 um from their centre
  # serves (two such nets of six loads had none within 20 um in trial eco2-K).
  set ::repair_reach [expr {35 * $::dbu}]
  for {set round 0} {$round < 2} {incr round} {
    set count 0
    foreach net [violating_nets 1] {
      if {[dict exists $::setup_split [$net getName]]} {
        puts "eco2: slew on [$net getName], which setup repair split already"
        continue
      }
      set load_count [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
      set added [upgrade_driver $net]
      if {$added == 0} {
        set added [expr {$load_count > 4 ? [buffer_tree $net] : [split_for_setup $net]}]
      }
      if {$added == 0 && $load_count > 4} {
        set added [split_for_setup $net]
      }
      if {$added == 0} {
        set added [split_net $net]
      }
      puts "eco2: slew on [$net getName] ($load_count loads): $added spares (free beyond the quarter kept:\
        [join [lmap master_name {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx3_ASAP7_75t_R INVx1_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {
          string cat [lindex [split $master_name _] 0] " " [spare_budget $master_name]}] ", "])"
      incr count $added
    }
    if {$count == 0} {
      break
    }
    incr inserted $count
    estimate_parasitics -placement
  }
  set ::repair_reach [expr {20 * $::dbu}]
  return $inserted
}

# Second slew and hold round on the extracted wires
# The placement estimate reads some long patch nets faster than the extraction does (trial eco2-K: 1
# pin over the slew limit before routing, 4 after), so slew repair runs again on the extracted wires.
set late_hold 0
set late_slew 0
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN) || [sta::max_slew_violation_count] > 0} {
  global_route -start_incremental
  set late_slew [repair_slew_late]
  puts "eco2: $late_slew more spare buffers for slew and load, [violations]"
  set late_hold [repair_hold_with_spares $::env(ECO_HOLD_MARGIN)]
  set rerouted [route_touched eco2_repair]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $report_dir/eco2_final.spef
  read_spef $report_dir/eco2_final.spef
}
set after_repair [violations]
puts "eco2: $late_hold more spare hold buffers, $after_repair"
check_antennas -report_file $report_dir/eco2_antennas.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco2_electrical_final.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  -corner slow > $report_dir/eco2_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  -corner fast > $report_dir/eco2_hold_paths.txt

# Figures
# Every cell of the base must stand with its master and place.
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
set removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - $added)}]
if {$added || $changed || $removed} {
  error "eco2: $added cells added, $removed removed, $changed changed; a metal-only ECO changes none"
}
set report [open $report_dir/eco2.txt w]
puts $report "patch cells [llength $eco_cells], on spares [dict size $assigned], spare clock gates [llength $used_gates]"
puts $report "repeaters from spares on long scan links $link_repeaters, buffers from spares for slew and load $slew_inserted, repeaters from spares for setup $setup_inserted, buffers from spares for slew on the extracted wires $late_slew, hold buffers from spares [expr {$hold_inserted + $late_hold}]"
foreach entry $repairs {
  lassign $entry spare master inst pin
  puts $report "  $spare $master before [$inst getName]/$pin"
}
puts $report "patch cells moved to other spares for setup [llength $cell_moves]"
foreach entry $cell_moves {
  lassign $entry name from to
  puts $report "  $name from $from to $to"
}
puts $report "port buffers from spares [llength $port_taps]"
foreach tap $port_taps {
  lassign $tap port spare
  puts $report "  [$spare getName] [[$spare getMaster] getName] after $port"
}
puts $report "cells added $added, removed $removed, changed $changed"
puts $report "chain tails ordered again, used spare flops first: $reordered"
foreach line $tail_report {
  puts $report "  $line"
}
puts $report "nets rerouted in the last round $rerouted"
puts $report "after the patch $after_patch"
puts $report "after repair $after_repair"
close $report

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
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
file copy -force $::env(ECO_CHAINS_IN) $::env(FLOW_DIR)/scan_chains.txt
