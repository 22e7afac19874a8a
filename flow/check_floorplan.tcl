# Floorplan and scan targets of a placed level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
source flow/$level/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl

if {[string match *.def $database]} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# utilization, counting macros and taps
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set percent [expr {100.0 * $used / $core_area}]
if {[info exists utilization]} {
  result utilization [expr {abs($percent - 100 * $utilization) <= $utilization_tolerance}] \
    [format "%.1f%% against %.0f%% +- %.0f" $percent [expr {100 * $utilization}] $utilization_tolerance]
} else {
  puts [format "NOTE utilization: %.1f%%, no target at this level" $percent]
}

# every macro placed, inside the core, in its designed orientation
set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set allowed [dict get $macro_orients [[$inst getMaster] getName]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside || [lsearch -exact $allowed $orient] < 0} {
    lappend misplaced "[$inst getName] $orient [$inst getPlacementStatus]"
  }
}
result macros [expr {[llength $macros] == $macro_count && [llength $misplaced] == 0}] \
  "[llength $macros] of $macro_count, misplaced: [join $misplaced {, }]"

# halos free of standard cells
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set xmin [expr {[$box xMin] - $halo}]
  set xmax [expr {[$box xMax] + $halo}]
  set ymin [expr {[$box yMin] - $halo}]
  set ymax [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $xmin && [$other xMin] < $xmax && [$other yMax] > $ymin && [$other yMin] < $ymax} {
      incr intruders
    }
  }
}
result halos [expr {$intruders == 0}] "$intruders cells within [format %.1f $macro_halo] um of a macro"

# Channels in front of pin edges. A pin edge faces west in R0 and MX, east
# in MY and R180. The gap before it runs to the next macro or the core edge.
set narrow {}
set edge_macros {}
foreach inst $macros {
  if {[lsearch -exact $pin_edge_masters [[$inst getMaster] getName]] >= 0} {
    lappend edge_macros $inst
  }
}
foreach inst $edge_macros {
  set box [$inst getBBox]
  set west_facing [expr {[lsearch -exact {R0 MX} [$inst getOrient]] >= 0}]
  set gap [expr {$west_facing ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set shared 0
  foreach other $edge_macros {
    set facing [$other getBBox]
    if {$other eq $inst || [$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$west_facing ? [$box xMin] - [$facing xMax] : [$facing xMin] - [$box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set shared [expr {[lsearch -exact {R0 MX} [$other getOrient]] >= 0 ? !$west_facing : $west_facing}]
    }
  }
  set needed [expr {$shared ? $shared_channel_min : $channel_min}]
  if {$gap < round($needed * $dbu)} {
    lappend narrow "[$inst getName] [microns $gap] um"
  }
}
result channels [expr {[llength $narrow] == 0}] "pin channels at least $channel_min um, $shared_channel_min um where shared, narrow: [join $narrow {, }]"

# plain channels of the slice array
if {[info exists array_master]} {
  set wide {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $array_master} {
      continue
    }
    set box [$inst getBBox]
    set nearest {}
    foreach other $macros {
      set second [$other getBBox]
      if {$other eq $inst || [[$other getMaster] getName] ne $array_master} {
        continue
      }
      if {[$second yMax] > [$box yMin] && [$second yMin] < [$box yMax] && [$second xMin] >= [$box xMax]} {
        lappend nearest [expr {[$second xMin] - [$box xMax]}]
      }
      if {[$second xMax] > [$box xMin] && [$second xMin] < [$box xMax] && [$second yMin] >= [$box yMax]} {
        lappend nearest [expr {[$second yMin] - [$box yMax]}]
      }
    }
    foreach gap $nearest {
      if {$gap > round($array_channel_max * $dbu)} {
        lappend wide "[$inst getName] [microns $gap] um"
      }
    }
  }
  result array [expr {[llength $wide] == 0}] "channels between slices at most $array_channel_max um, wider: [join $wide {, }]"
}

# room for the ECO beside the accumulate loop
if {[info exists eco_anchor]} {
  set xs {}
  set ys {}
  foreach inst $cells {
    if {[matches_any [$inst getName] $eco_anchor]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set free 0.0
  if {[llength $xs] > 0} {
    set half [expr {round($eco_box * $dbu / 2)}]
    set left [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $half}]
    set bottom [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $half}]
    set right [expr {$left + 2 * $half}]
    set top [expr {$bottom + 2 * $half}]
    set free [expr {4.0 * $half * $half}]
    foreach inst [concat $cells $macros] {
      set box [$inst getBBox]
      set width [expr {max(0, min([$box xMax], $right) - max([$box xMin], $left))}]
      set height [expr {max(0, min([$box yMax], $top) - max([$box yMin], $bottom))}]
      set free [expr {$free - double($width) * $height}]
    }
    set free [expr {$free / $dbu / $dbu}]
  }
  result eco [expr {$free >= $eco_room}] \
    [format "%.0f um2 free within %.0f um around %d accumulate registers, at least %.0f" $free $eco_box [llength $xs] $eco_room]
}

# pin sides
set die [$block getDieArea]
set wrong {}
set checked 0
foreach {side patterns} $pin_sides {
  foreach term [$block getBTerms] {
    if {![matches_any [$term getName] $patterns]} {
      continue
    }
    incr checked
    set box [$term getBBox]
    switch $side {
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      east {set ok [expr {[$box xMax] == [$die xMax]}]}
      south {set ok [expr {[$box yMin] == [$die yMin]}]}
      north {set ok [expr {[$box yMax] == [$die yMax]}]}
    }
    if {[$term getFirstPinPlacementStatus] eq "NONE" || !$ok} {
      lappend wrong [$term getName]
    }
  }
}
result pins [expr {$checked > 0 && [llength $wrong] == 0}] "$checked pins checked, on the wrong side: [join [lrange $wrong 0 9] {, }]"

# routing layers, as the database keeps them and as the settings give them
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low_layer high_layer
set lowest [[$tech findLayer $low_layer] getRoutingLevel]
set highest [[$tech findLayer $high_layer] getRoutingLevel]
set top_allowed [[$tech findLayer $top_signal_layer] getRoutingLevel]
set kept_high [$block getMaxRoutingLayer]
set kept_low [$block getMinRoutingLayer]
if {$kept_high == 0} {
  set kept_low $lowest
  set kept_high $highest
}
result layers [expr {$lowest >= 1 && $highest <= $top_allowed && $kept_low >= 1 && $kept_high <= $top_allowed}] \
  "settings $signal_layers, database M$kept_low-M$kept_high, at most $top_signal_layer"

# scan chains, traced from each scan input through buffers and inverters,
# clock inverters too, which repair takes for a strong inverter
read_sdc $sdc
set clock_of [dict create]
foreach {clock chains} $scan_chain_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set scan_flops [dict create]
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[scan_twin [$inst getMaster]] ne "" && ![matches_any [$inst getName] $scan_skip]} {
    lappend plain_flops [$inst getName]
  }
}
result swap [expr {[llength $plain_flops] == 0}] "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops left"

proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set lengths {}
foreach {clock chains} $scan_chain_clocks {
  foreach chain $chains {
    set term [$block findBTerm ${scan_port_in}\[$chain\]]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL"} {
      set next [next_in_chain $net]
      set flops [lsearch -all -inline -index 0 $next flop]
      set ports [lsearch -all -inline -index 0 $next port]
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        if {[dict get $scan_flops [$inst getName]]} {
          lappend chain_faults "chain $chain loops at [$inst getName]"
          break
        }
        dict set scan_flops [$inst getName] 1
        lappend clocks [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : "none"}]
        set last [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
      } else {
        set end [lindex $ports 0 1]
        if {[llength $flops] > 1} {
          lappend chain_faults "chain $chain forks after $last"
        }
        break
      }
    }
    if {$end ne "${scan_port_out}\[$chain\]"} {
      lappend chain_faults "chain $chain ends at '$end' after $length flops"
    }
    if {[llength [lsort -unique $clocks]] != 1 || [lindex $clocks 0] ne $clock} {
      lappend chain_faults "chain $chain clocks [lsort -unique $clocks]"
    }
    if {$last ne "" && [matches_any $last $scan_last_avoid]} {
      lappend chain_faults "chain $chain ends on synchronizer stage $last"
    }
    dict lappend lengths $clock $length
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops on no chain"
}
foreach {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    lappend chain_faults "chains on $clock unbalanced: $counts"
  }
}
result chains [expr {[llength $chain_faults] == 0 && [dict size $scan_flops] > 0}] \
  "lengths $lengths; [join $chain_faults {; }]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
