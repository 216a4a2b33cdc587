# Scan chains in clock order
# Sourced by cts.tcl once the tree stands. The chains were stitched by location before there was a
# tree, so neighbours on a chain often hang on different leaf nets or gated subtrees, and each such hop
# needs hold buffers. Each chain is reordered so that flops on one leaf clock net follow each other,
# and the groups join in falling order of clock arrival among near neighbours. The spare flops that
# end a chain stay at its end, and a chain without them keeps its last flop, because stitching chose
# it so that no chain ends on a synchronizer's first stage.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] || [is_inverter $inst]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flop that feeds a flop's SI pin through repeaters, or "" at the chain's input port. Repair leaves
# inverters only in pairs on these paths, so an odd count means the chain is not what stitching made.
proc scan_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[is_scan_flop $source] && [[$driver getMTerm] getName] eq "QN"} {
      if {$inverted} {
        error "scan: [$inst getName]/SI takes an inverted QN of [$source getName]"
      }
      return $source
    }
    if {![is_repeater $source]} {
      error "scan: [$inst getName]/SI is driven through [[$source getMaster] getName]"
    }
    set inverted [expr {$inverted ^ [is_inverter $source]}]
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Leaf groups in falling clock order
# From the group that the chain reaches first, each step goes to one of the eight nearest groups not
# yet taken within 20 um: the latest one that is clocked no later than the present group, or, if there
# is none, the latest of them. Where none lies within 20 um the nearest is taken. A seam then mostly
# goes from a later clock to an earlier one and gains hold, while the chain stays within its own area.
# A full sort by arrival made scan wires long enough to need about 700 slew buffers, and the eight
# nearest without a bound still 43.
proc seam_order {groups} {
  set nearest 8
  set reach [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set info [dict create]
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    set arrival [get_property [sta::db_to_sta_pin [[lindex $members 0] findITerm CLK]] arrival_max]
    dict set info $net [list [expr {$x / $count}] [expr {$y / $count}] $arrival]
  }
  set left [dict keys $groups]
  set present [lindex $left 0]
  set left [lrange $left 1 end]
  set ordered [list [dict get $groups $present]]
  while {[llength $left]} {
    lassign [dict get $info $present] x y arrival
    set ranked {}
    foreach net $left {
      lassign [dict get $info $net] other_x other_y
      lappend ranked [list [expr {hypot($other_x - $x, $other_y - $y)}] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    set candidates [lmap entry [lrange $ranked 0 [expr {$nearest - 1}]] {
      expr {[lindex $entry 0] <= $reach ? [lindex $entry 1] : [continue]}
    }]
    if {![llength $candidates]} {
      set candidates [list [lindex $ranked 0 1]]
    }
    set best ""
    set fallback ""
    foreach net $candidates {
      set other [lindex [dict get $info $net] 2]
      if {$other <= $arrival && ($best eq "" || $other > [lindex [dict get $info $best] 2])} {
        set best $net
      }
      if {$fallback eq "" || $other > [lindex [dict get $info $fallback] 2]} {
        set fallback $net
      }
    }
    set present [expr {$best ne "" ? $best : $fallback}]
    lappend ordered [dict get $groups $present]
    set left [lsearch -all -inline -not -exact $left $present]
  }
  return $ordered
}

# Chains as found
set flops {}
set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lappend flops $inst
  set previous [scan_predecessor $inst]
  if {$previous eq ""} {
    lappend heads $inst
  } else {
    dict set successor $previous $inst
  }
}
set chains {}
foreach head $heads {
  set chain [list $head]
  while {[dict exists $successor [lindex $chain end]]} {
    lappend chain [dict get $successor [lindex $chain end]]
  }
  lappend chains $chain
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$chained != [llength $flops]} {
  error "scan: $chained of [llength $flops] scan flops lie on chains from an input port"
}

# Hops between leaf clock nets
proc leaf_hops {chains} {
  set hops 0
  foreach chain $chains {
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
      if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
        incr hops
      }
    }
  }
  return $hops
}
set hops_before [leaf_hops $chains]

# Leaf arrivals on the placement estimate
estimate_parasitics -placement

# New order and wiring
# The head keeps the net that fed the chain's first SI pin. Repeaters left without loads on the old
# scan paths are removed.
set old_nets [dict create]
set reordered {}
foreach chain $chains {
  # The spare flops at the end stay there, as stitching put them.
  set tail {}
  while {[llength $chain] > 1 && [string match spare_* [[lindex $chain end] getName]]} {
    set tail [linsert $tail 0 [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
  }
  if {[llength $tail] == 0} {
    set tail [list [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
  }
  set groups [dict create]
  foreach inst $chain {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set order [concat {*}[seam_order $groups] $tail]
  set chain [concat $chain $tail]

  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    dict set old_nets [$si getNet] 1
    $si disconnect
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lappend reordered $order
}

set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set repeater [$driver getInst]
  set input_net [[$repeater findITerm A] getNet]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend pending $input_net
  }
}
puts "scan: [llength $chains] chains reordered by leaf clock net, hops between leaf nets\
  $hops_before -> [leaf_hops $reordered], $removed scan repeaters removed"
