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
