# Stitch the scan flops into chains by location
# Sourced by global_place.tcl after the first placement. Each core_clk chain takes one vertical strip
# of the core, up its west half and down its east half, so that it starts and ends on the south edge.

set block [ord::get_db_block]

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop or port behind a data pin, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Flops by clock, and the first stages of synchronizers
# A first stage samples an asynchronous input or a flop of the other clock. It may sit inside a chain,
# never at its end.
set flops(core_clk) {}
set flops(ref_clk) {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk ref_clk}} {
    lappend unclocked [$inst getName]
    continue
  }
  set domain($inst) $root
  lappend flops($root) $inst
}
if {[llength $unclocked] > 0} {
  error "scan: [llength $unclocked] flops on no known clock, such as [lrange $unclocked 0 4]"
}
set first_stages {}
foreach root {core_clk ref_clk} {
  foreach inst $flops($root) {
    set source [data_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $::env(ASYNC_INPUTS)} {
      lappend first_stages $inst
    } elseif {[lindex $source 0] eq "flop" && $domain([lindex $source 1]) ne $root} {
      lappend first_stages $inst
    }
  }
}
puts "scan: [llength $flops(core_clk)] core_clk and [llength $flops(ref_clk)] ref_clk flops,\
  [llength $first_stages] synchronizer first stages"

# Order one chain so that a first stage never ends it
proc finish_chain {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $::first_stages} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keeper [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keeper
  }
  return $chain
}

# Serpentine order: up the west half of a strip, down the east half
proc strip_order {insts} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
    [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} \
    [lrange $by_x $half end]]
  return [concat $west $east]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Wire a chain from its input port through the flops to its output port
proc stitch {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [port_net $scan_in]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties the scan outputs low until stitching, so the tie cell is dropped here.
  set bterm [$block findBTerm $scan_out]
  set old_net [$bterm getNet]
  $bterm connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# core_clk chains
# Spare flops end the chains, a few to each, so that in functional mode their outputs reach only the
# scan outputs. Equivalence leaves the next state of a spare flop undecided, since no register of the
# RTL matches it, wherever its output reaches the scan input of a compared register.
proc by_x {insts} {
  return [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
}
set regular {}
set spare_flops {}
foreach inst $flops(core_clk) {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend regular $inst
  }
}
set chains $::env(SCAN_CHAINS)
set regular [by_x $regular]
set spare_flops [by_x $spare_flops]
set count [llength $regular]
set spare_count [llength $spare_flops]
set lengths {}

# Each chain's spare slice fills it up to its share of all core_clk flops, so that the chains differ
# by one flop at most. Sliced on their own, the regular and the spare flops can both leave the same
# chains one short (902 and 904 flops with 14,348 and 108).
set total [expr {$count + $spare_count}]
set spare_first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set ordered [finish_chain [strip_order [lrange $regular $first $last]]]
  set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  set spare_last [expr {$spare_first + $length - [llength $ordered] - 1}]
  set ordered [concat $ordered [strip_order [lrange $spare_flops $spare_first $spare_last]]]
  set spare_first [expr {$spare_last + 1}]
  stitch $ordered "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend lengths [llength $ordered]
}

# ref_clk chain
set ordered [finish_chain [strip_order $flops(ref_clk)]]
stitch $ordered scan_ref_in scan_ref_out
lappend lengths [llength $ordered]
puts "scan: chain lengths $lengths"

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $chain_file "core_clk $chains [lrange $lengths 0 end-1]"
puts $chain_file "ref_clk 1 [lindex $lengths end]"
close $chain_file
