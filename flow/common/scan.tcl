# Scan flop swap and stitching, shared by both levels

# Scan twin of a plain flop master, or "" for a cell that has none
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QN?x(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every plain flop by its scan twin, with SE on the scan enable port.
# The twins have only QN, which carries the same value as the QN of the flops
# that they replace. A flop with Q gets an inverter at D to keep its output.
proc scan_swap {enable_port skip_patterns} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq "" || [matches_any [$inst getName] $skip_patterns]} {
      continue
    }
    set name [$inst getName]
    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_pin [expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
    set output_net [[$inst findITerm $output_pin] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    if {$output_pin eq "Q"} {
      set suffix [lindex [split [$twin getName] _] end]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] ${name}_scan_inv]
      set inverted_net [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect $data_net
      [$inverter findITerm Y] connect $inverted_net
      set data_net $inverted_net
      incr inverted
    }
    [$flop findITerm D] connect $data_net
    [$flop findITerm CLK] connect $clock_net
    if {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted behind an inverter"
  return $swapped
}

# Remove a cell whose outputs drive nothing, and then the cells that drove only it.
# The constant drivers of the scan outputs in the netlist go this way.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
      remove_unloaded $driver
    }
  }
}

# Order of a chain by location: north along the west half of its stripe and
# back south along the east half, so that both ends lie near the south ports.
proc scan_order {flops strip_height} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
    set strips [dict create]
    foreach item $part {
      dict lappend strips [expr {[lindex $item 2] / $strip_height}] $item
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set strip [lsort -integer -index 1 [dict get $strips $key]]
      if {!$east} {
        set strip [lreverse $strip]
      }
      set east [expr {!$east}]
      foreach item $strip {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# Stitch the chains of one clock. Chains are balanced, and each takes a
# stripe of the core from west to east. No chain ends on a flop that matches
# last_avoid, which are the first stages of synchronizers.
proc scan_stitch {clock chains in_port out_port last_avoid buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  set chain_count [llength $chains]
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {[$box xMin] + [$box xMax]}]]
  }
  set flops [lmap item [lsort -integer -index 1 $placed] {lindex $item 0}]

  set start 0
  foreach chain $chains position [lsearch -all $chains *] {
    set end [expr {($position + 1) * $count / $chain_count}]
    set order [scan_order [lrange $flops $start [expr {$end - 1}]] [expr {round(5.4 * $dbu)}]]
    set start $end
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [matches_any [[lindex $order $last] getName] $last_avoid]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set in_term [$block findBTerm ${in_port}\[$chain\]]
    set previous_net [$in_term getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block ${in_port}_$chain]
      $in_term connect $previous_net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$inst getName]_scan_q]
        $output connect $previous_net
      }
    }

    # The port keeps its own net, behind a buffer at the last flop.
    set port_net [[$block findBTerm ${out_port}\[$chain\]] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        remove_unloaded [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex $order end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock, [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  }
  return $count
}

# Scan flops of one clock, in the order of all_registers
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc single_input_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A chain as it stands, traced back from its output buffer: the flops from
# first to last, the net at the first SI, and the buffers that repair put
# between the flops.
proc scan_chain_trace {chain flop_set} {
  set block [ord::get_db_block]
  set tail [$block findInst scan_out_buffer_$chain]
  set net [[$tail findITerm A] getNet]
  set flops {}
  set buffers {}
  set head $net
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $flop_set [$inst getName]]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
      set head $net
    } elseif {[single_input_cell $inst]} {
      lappend buffers $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  return [list $flops $head $buffers]
}

# Hops of the chains of one clock that cross from one clock leaf net to
# another, and the SI pins whose hold slack lies under the margin, each
# counted for hops within a leaf and across leaves.
proc scan_hop_report {clock chains margin} {
  set flop_set [dict create]
  foreach inst [scan_flops $clock] {
    dict set flop_set [$inst getName] 1
  }
  set counts [dict create same 0 cross 0 same_short 0 cross_short 0]
  set worst [dict create same inf cross inf]
  foreach chain $chains {
    lassign [scan_chain_trace $chain $flop_set] flops
    set previous ""
    foreach inst $flops {
      if {$previous ne ""} {
        set kind [expr {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet] ? "same" : "cross"}]
        dict incr counts $kind
        set slack [get_property [get_pins [$inst getName]/SI] slack_min]
        if {$slack < [dict get $worst $kind]} {
          dict set worst $kind $slack
        }
        if {$slack < $margin} {
          dict incr counts ${kind}_short
        }
      }
      set previous $inst
    }
  }
  puts [format "scan hops on %s: %d within a leaf (%d under %g ps hold slack, worst %s), %d across leaves (%d under, worst %s)" \
    $clock [dict get $counts same] [dict get $counts same_short] $margin [dict get $worst same] \
    [dict get $counts cross] [dict get $counts cross_short] [dict get $worst cross]]
  return $counts
}

# Order of flops by location, each next one the nearest to the one before
proc nearest_order {flops x y} {
  set left {}
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    lappend left [list $inst $fx $fy]
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    foreach item $left index [lsearch -all $left *] {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# the flop nearest a point
proc nearest_flop {flops x y} {
  set best ""
  set best_distance inf
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Restitch the chains of one clock once the tree stands, so that the flops of
# each clock leaf follow each other. A hop within a leaf meets hold with the
# flop's own clock to output, while a hop across leaves sees the skew and the
# derates of both branches. Leaves are taken in stripes from west to east,
# each chain's stripe north on its west half and back south on its east half,
# as when the chains were stitched by location.
proc scan_restitch_by_leaf {clock chains in_port out_port last_avoid} {
  set block [ord::get_db_block]
  set flops [scan_flops $clock]
  set flop_set [dict create]
  foreach inst $flops {
    dict set flop_set [$inst getName] 1
  }

  # the chains as they stand
  set heads {}
  set old_buffers {}
  set traced 0
  foreach chain $chains {
    lassign [scan_chain_trace $chain $flop_set] chain_flops head buffers
    lappend heads $head
    set old_buffers [concat $old_buffers $buffers]
    incr traced [llength $chain_flops]
  }
  if {$traced != [llength $flops]} {
    error "scan: traced $traced flops on $clock's chains, but the clock has [llength $flops]"
  }

  # leaves and their centres
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {name members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] [llength $members]]
  }

  # Stripes of leaves from west to east, one for each chain, by flop count.
  # A chain is its stripe, so each chain begins and ends near the south edge.
  set centres [lsort -integer -index 1 $centres]
  set count [llength $flops]
  set chain_count [llength $chains]
  set stripes {}
  set stripe {}
  set taken 0
  set position 1
  foreach centre $centres {
    lappend stripe $centre
    incr taken [lindex $centre 3]
    if {$taken >= $position * $count / $chain_count && $position < $chain_count} {
      lappend stripes $stripe
      set stripe {}
      incr position
    }
  }
  lappend stripes $stripe

  # Leaves run up the west half of the stripe and down the east half, each
  # taken from the flop nearest the one before, the first from the scan input.
  set orders {}
  foreach stripe $stripes chain $chains {
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set pin [[lindex [[[ord::get_db_block] findBTerm ${in_port}\[$chain\]] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set order {}
    foreach centre [concat $west $east] {
      set members [nearest_order [dict get $leaves [lindex $centre 0]] $x $y]
      set order [concat $order $members]
      lassign [[lindex $members end] getLocation] x y
    }

    lappend orders $order
  }

  # Each chain ends on the flop nearest its scan output, whichever chain
  # held it, so that the port path starts beside the port. A flop taken from
  # another chain is replaced there by this chain's flop nearest to it, which
  # keeps the lengths.
  set tails {}
  foreach chain $chains {
    set pin [[lindex [[[ord::get_db_block] findBTerm ${out_port}\[$chain\]] getBPins] 0] getBBox]
    set out_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set out_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set free [lmap inst $flops {expr {$inst in $tails || [matches_any [$inst getName] $last_avoid] ? [continue] : $inst}}]
    set tail [nearest_flop $free $out_x $out_y]
    set here [lsearch $chains $chain]
    set order [lindex $orders $here]
    if {$tail ni $order} {
      foreach other $chains index [lsearch -all $chains *] {
        set position [lsearch -exact [lindex $orders $index] $tail]
        if {$position >= 0} {
          break
        }
      }
      lassign [$tail getLocation] x y
      set own [lmap inst $order {expr {$inst in $tails ? [continue] : $inst}}]
      set swap [nearest_flop $own $x $y]
      lset orders $index [lreplace [lindex $orders $index] $position $position $swap]
      set order [lsearch -all -inline -not -exact $order $swap]
    } else {
      set order [lsearch -all -inline -not -exact $order $tail]
    }
    lset orders $here [concat $order [list $tail]]
    lappend tails $tail
  }

  # Every SI comes off its net.
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  foreach chain $chains {
    [[$block findInst scan_out_buffer_$chain] findITerm A] disconnect
  }
  # new chains
  foreach chain $chains head $heads order $orders {
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [matches_any [[lindex $order $last] getName] $last_avoid]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous_net $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$inst getName]_scan_q]
        $output connect $previous_net
      }
    }
    set buffer [$block findInst scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock, [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  }

  # Buffers of the old chains that now drive nothing go.
  set names [lmap inst $old_buffers {$inst getName}]
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      remove_unloaded $inst
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      }
    }
  }
  puts "scan: [dict size $leaves] clock leaves on $clock, $removed of [llength $names] buffers of the old chains removed"
}
