# Spare cells on a regular grid
# Sourced by global_place.tcl after the first placement, ahead of scan stitching, so that the spare
# flops join the chains. Each grid point holds one group of gates around one tie cell. Points in the
# denser half of the register map also get spare registers and a second group of gates.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set vt $::env(SPARE_VT)

proc spare_master {name} {
  set master [$::db findMaster ${name}_ASAP7_75t_$::vt]
  if {$master eq "NULL"} {
    error "spares: no cell ${name}_ASAP7_75t_$::vt"
  }
  return $master
}

# Macro keep-outs
set keepouts {}
set halo [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc clear_of_macros {x1 y1 x2 y2} {
  foreach box $::keepouts {
    lassign $box a b c d
    if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
      return 0
    }
  }
  return 1
}

# Grid
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]

# Register map
# Flops of the first placement per grid tile. Points at or above the median of the placed points get
# registers.
set flop_counts [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch_x))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $pitch_y))}]
  dict incr flop_counts "$column $row"
}

# Group contents
set group_logic $::env(SPARE_GROUP_LOGIC)
set group_drive $::env(SPARE_GROUP_DRIVE)
set group_register $::env(SPARE_GROUP_REGISTER)

set scan_enable [$block findNet scan_en]
set clock_net [[$block findBTerm core_clk] getNet]
set tie_master [spare_master TIELOx1]
set group_width [expr {round($::env(SPARE_GROUP_WIDTH) * $dbu)}]

# Cells of a point go in rows from its lower left corner, one site apart, and wrap at the group width.
proc lay_out {masters x0 y0} {
  set x $x0
  set y $y0
  set places {}
  foreach master $masters {
    set width [expr {[$master getWidth] + $::site_width}]
    if {$x > $x0 && $x + $width - $x0 > $::group_width} {
      set x $x0
      incr y $::row_height
    }
    lappend places [list $master $x $y]
    incr x $width
  }
  return $places
}

# Group places
# Each point's corner sits on the site grid near the point. Where the macros are in the way it moves by
# rows, then by group widths sideways, until the group is clear of them.
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x_start [expr {[$core xMin] + round(($column + 0.5) * $pitch_x - $group_width / 2)}]
    set x_start [expr {[$core xMin] + (($x_start - [$core xMin]) / $site_width) * $site_width}]
    set y_start [expr {[$core yMin] + (round(($row + 0.5) * $pitch_y) / $row_height) * $row_height}]
    set step_x [expr {$group_width + 2 * $site_width * 10}]
    set found ""
    foreach shift {0 -1 1 -2 2} {
      foreach step {0 -4 4 -8 8 -12 12 -16 16 -20 20} {
        set x0 [expr {$x_start + $shift * $step_x}]
        set y0 [expr {$y_start + $step * $row_height}]
        set top [expr {$y0 + 4 * $row_height}]
        if {$x0 >= [$core xMin] && $x0 + $group_width <= [$core xMax] && $y0 >= [$core yMin] && \
            $top <= [$core yMax] && [clear_of_macros $x0 $y0 [expr {$x0 + $group_width}] $top]} {
          set found [list $x0 $y0]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      puts "spares: no room at point c${column}r${row}"
      continue
    }
    set count [expr {[dict exists $flop_counts "$column $row"] ? [dict get $flop_counts "$column $row"] : 0}]
    lappend points [list $column $row {*}$found $count]
  }
}
set median [lindex [lsort -integer [lmap point $points {lindex $point 4}]] [expr {[llength $points] / 2}]]

set manifest [open $::env(FLOW_DIR)/spares.txt w]
puts $manifest "# name master region x_um y_um"
set total 0
set dense 0
foreach point $points {
  lassign $point column row x0 y0 count
  set region "c${column}r${row}"
  set is_dense [expr {$count >= $median}]
  incr dense $is_dense

  # Gates at every point, the drive group on alternate points, registers on dense points
  set names $group_logic
  if {($column + $row) % 2 == 0} {
    set names [concat $names $group_drive]
  }
  if {$is_dense} {
    set names [concat $names $group_logic $group_register $group_register]
  }
  set masters [list $tie_master]
  foreach name $names {
    lappend masters [spare_master $name]
  }
  set placed [lay_out $masters $x0 $y0]
  if {[lindex $placed end 2] + $row_height > $y0 + 4 * $row_height} {
    error "spares: the groups at $region take more than four rows"
  }

    # Tie cell, then the spares with every input on it
  lassign [lindex $placed 0] master x y
  set tie [odb::dbInst_create $block $master spare_${region}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus LOCKED
  set tie_net [odb::dbNet_create $block spare_${region}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set gate_clock ""
  set index 0
  foreach place [lrange $placed 1 end] {
    lassign $place master x y
    set name [format "spare_%s_%02d" $region $index]
    incr index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
      # A spare gate is clocked from core_clk and passes the clock in shift only. Its enable sits on
      # scan_en too, not on the tie cell: with a constant enable, timing would see no clock through the
      # gate even in shift, and the spare flops' scan paths would go untimed.
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm ENA] connect $scan_enable
      [$inst findITerm SE] connect $scan_enable
      set gate_clock [odb::dbNet_create $block ${name}_gclk]
      [$inst findITerm GCLK] connect $gate_clock
    } elseif {[string match SDF* $master_name]} {
      # A spare flop is clocked by the gate just before it in its group.
      [$inst findITerm CLK] connect $gate_clock
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    puts $manifest [format "%s %s %s %.3f %.3f" $name $master_name $region \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr total
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
}
close $manifest
puts "spares: $total spare cells at [llength $points] points, $dense of them dense (median $median flops a tile)"
