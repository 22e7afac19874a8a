# Spare cells for later metal-only changes

set spare_masters {
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  delay HB1xp67_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Middle of the placed cells whose names match a pattern
proc logic_centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no placed cell matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A point is free when no macro with its halo and no keep-out box holds it.
proc spare_point_free {x y halo keep_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  set margin [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  foreach box $keep_out {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The free point nearest to a wanted one, searched outward on a 1 um grid
proc spare_nearest_free {x y halo keep_out} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set radius 0} {$radius <= 60} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set px [expr {$x + $dx * $dbu}]
        set py [expr {$y + $dy * $dbu}]
        if {[spare_point_free $px $py $halo $keep_out]} {
          return [list $px $py]
        }
      }
    }
  }
  error "spares: no free point within 60 um of [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# One cluster at a point: a tie cell whose low output holds every spare
# input, the gates with open outputs, and the flop on its clock with its
# scan enable. Scan stitching later puts the flop into a chain.
proc spare_cluster {index x y kinds clock_net enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_%02d $index]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set cells [list $tie]
  foreach {kind count} $kinds {
    set master [$db findMaster [dict get $::spare_masters $kind]]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $enable_net}
          SI {}
          default {$iterm connect $low}
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $cells
}

# Spares keep their place and master through every later repair. Flops stay
# free for the tree builder, which stops on a dont_touch sink, and are held
# once the tree is built.
proc spares_hold {with_flops} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set flop [[$inst getMaster] isSequential]
    $inst setPlacementStatus FIRM
    if {!$flop || $with_flops} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# The plan: clusters on a grid over the core, each moved to the nearest
# point clear of macros and keep-out boxes and dropped where another cluster
# already stands within the spacing, then clusters around the middle of
# named logic. Writes the clusters and returns the spare cells.
proc spare_plan {grid near spacing halo keep_out kinds default_clock enable_port report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $grid columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
      lassign [spare_nearest_free $x $y $halo $keep_out] x y
      set crowded 0
      foreach point $points {
        lassign $point px py
        if {hypot($px - $x, $py - $y) < $spacing * $dbu} {
          set crowded 1
        }
      }
      if {!$crowded} {
        lappend points [list $x $y $default_clock grid]
      }
    }
  }

  # Extra clusters stand on a ring of 8 um around the logic's middle.
  foreach {pattern count clock} $near {
    lassign [logic_centre $pattern] cx cy
    for {set number 0} {$number < $count} {incr number} {
      set angle [expr {2 * acos(-1) * $number / $count}]
      set x [expr {round($cx + 8 * $dbu * cos($angle))}]
      set y [expr {round($cy + 8 * $dbu * sin($angle))}]
      lassign [spare_nearest_free $x $y $halo $keep_out] x y
      lappend points [list $x $y $clock $pattern]
    }
  }

  set enable_net [[$block findBTerm $enable_port] getNet]
  set cells {}
  set stream [open $report w]
  puts $stream "cluster x_um y_um clock placed_by"
  foreach point $points index [lsearch -all $points *] {
    lassign $point x y clock reason
    set clock_net [[$block findBTerm $clock] getNet]
    lappend cells {*}[spare_cluster $index $x $y $kinds $clock_net $enable_net]
    puts $stream [format "%02d %.2f %.2f %s %s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $reason]
  }
  close $stream
  return $cells
}
