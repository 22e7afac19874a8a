# Book slice ECO: the clamp revision's cells placed into the routed base, out as a DEF

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source flow/common/hooks.tcl
source flow/obe_slice/eco_swap.tcl
set_thread_count $thread_count

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_BASE_DB)
source $::env(ECO_PATCH_TCL)
file mkdir $eco_dir/route
set ::clock_tree_built 1
read_sdc [layout_sdc $sdc $eco_dir/route/flow.sdc $scan_enable $shift_sdc_lines]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# every net's pins in the base, to find the changed nets at the end
set base_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_pins [$net getName] [net_pins $net]
  }
}
# Cells that the base holds, such as spares, are held again after each
# repair below, which frees every cell when it ends.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
  }
}
proc hold_again {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::touched $name 1
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base database"
  }
  return $inst
}

# Fill goes first, so that repair and legalization see the free sites, and
# the final stage fills again.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[matches_any [[$inst getMaster] getName] {FILLER* DECAP*}]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

# new cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend added $inst
}

# pins that move to the new logic
foreach rewire $eco_rewires {
  lassign $rewire name pin net_name
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

# New registers take the scan twin and the clock leaf of their nearest
# peer, and join its chain just ahead of it, so the hop into the peer stays
# within one leaf.
proc nearest_peer {x y peers} {
  set best ""
  set best_distance inf
  foreach name $peers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Each net pulls once, from the middle of its other pins: counted pin by
# pin, a sign net with ten loads drew the gates on a critical data path
# 2 to 3 um off it.
proc connected_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set net_x 0
    set net_y 0
    set count 0
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} {
        continue
      }
      lassign [$peer getLocation] x y
      incr net_x $x
      incr net_y $y
      incr count
    }
    if {$count > 0} {
      set sum_x [expr {$sum_x + double($net_x) / $count}]
      set sum_y [expr {$sum_y + double($net_y) / $count}]
      incr nets
    }
  }
  if {$nets == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
}

set all_flops {}
set free_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend all_flops [$inst getName]
    if {[string match clknet_leaf_*_[lindex $scan_chain_clocks 0] [[[$inst findITerm CLK] getNet] getName]]} {
      lappend free_flops [$inst getName]
    }
  }
}
set registers {}
foreach register $eco_registers {
  lassign $register name master_name d_net qn_net peers
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  [$inst findITerm D] connect [eco_net $d_net]
  [$inst findITerm QN] connect [eco_net $qn_net]
  lappend registers [list $inst $peers]
  lappend added $inst
}
# base cells that now drive nothing
set before [llength [$block getInsts]]
foreach name $eco_unloaded {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  remove_unloaded $inst
}
set removed [expr {$before - [llength [$block getInsts]]}]

# New cells start at the middle of what they connect to, twice over so that
# cells between new cells follow.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set centre [connected_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
# New registers join the leaf and chain of their nearest peer and start
# beside it, then the cells that hang on them follow.
foreach pair $registers {
  lassign $pair inst peers
  set centre [connected_centre $inst]
  if {$centre eq {}} {
    set first [nearest_peer 0 0 $peers]
    if {$first eq ""} {
      error "eco: register [$inst getName] has no placed neighbour or peer"
    }
    set centre [$first getLocation]
  }
  # A pin register stays at its pin, on the nearest leaf of the free clock:
  # the top's driver of a pin that the base slice left unread sees only the
  # short wire to it. Placed at the middle of its loads instead, it hung
  # 22 fF on the pin, whose slew then broke the limit at the top.
  set pin_register [expr {[llength [[[$inst findITerm D] getNet] getBTerms]] > 0}]
  if {$pin_register} {
    set peers $free_flops
    set pin_box [[lindex [[[$inst findITerm D] getNet] getBTerms] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    set centre [list $x $y]
  }
  set peer [nearest_peer {*}$centre $peers]
  if {$peer eq ""} {
    set peer [nearest_peer {*}$centre $all_flops]
  }
  set clock_net [[$peer findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  set chain_net [[$peer findITerm SI] getNet]
  [$peer findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$peer findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched [$chain_net getName] 1
  if {$pin_register} {
    $inst setLocation {*}$centre
  } else {
    # Beside the peer, not on it: the legalizer moved a locked peer that a
    # new flop covered.
    lassign [$peer getLocation] x y
    $inst setLocation [expr {$x + [[$peer getMaster] getWidth]}] $y
  }
  $inst setPlacementStatus PLACED
  puts "eco: [$inst getName] on leaf [$clock_net getName], in the chain ahead of [$peer getName]"
}

foreach inst $added {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    set centre [connected_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Repair sizes and buffers the new logic alone: synthesis sized it for its
# own netlist, and the base cells around it stay as they are and where they
# are (repair would otherwise move some off sagging rails).
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
# Nets of base cells alone take no buffers either. Their wires are estimated
# here, not routed, and hold repair read some under its margin and put
# buffers on them, one of which cost a routed macro address path 56 ps.
set base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend base_nets $net
  }
}
# base cells that repair shifted, back where they stood
proc put_back {places_before added_names} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [lsearch -exact $added_names $name] >= 0} {
      continue
    }
    lassign [dict get $places_before $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      puts "eco: base cell $name put back from [list {*}[$inst getLocation] [$inst getOrient]] to [list $x $y $orient]"
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  return $restored
}

set added_names [lmap inst $added {$inst getName}]
set names_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
estimate_parasitics -placement
puts "eco before repair: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
puts "eco, new cells repaired: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"

repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
puts "eco after repair: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
set resized 0
foreach net $base_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {![dict exists $names_before $name]} {
    lappend added_names $name
  } elseif {[lsearch -exact $added_names $name] < 0 && [dict get $names_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
hold_again $held_cells
# Repair may shift a base cell by a site to make room, and each goes back.
set restored [put_back $places_before $added_names]
puts "eco: $resized base cells took another master in repair, $restored were put back where they stood"
if {$resized > 0} {
  error "eco: repair changed $resized base cells, which must stay as they are"
}

# What repair of the new cells left short is taken back on the base side by
# SLVT twins of the logic cells in place, and the new cells are sized again
# beside them for setup, with the base cells untouched. Hold isn't repaired
# again: a second hold round put new buffers on base nets beside the
# swapped cells, and cost a macro address path 56 ps.
set vt_swapped [vt_swap_paths $eco_vt_margin_placed $added_names 0]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_names [$inst getName]] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net $base_nets {
  $net setDoNotTouch 1
}
repair_timing -setup -setup_margin $eco_vt_margin_placed -skip_cell_moves -skip_buffering
foreach net $base_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {![dict exists $names_before $name] && [lsearch -exact $added_names $name] < 0} {
    lappend added_names $name
  }
}
hold_again $held_cells
set restored [put_back $places_before $added_names]
puts "eco: $restored base cells put back after the SLVT round"
puts "eco after SLVT twins: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
set added {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added $inst
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}

# Every other cell is locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places_before $name]} {
    error "eco: base cell $name moved in legalization, from [dict get $places_before $name] to [list {*}[$inst getLocation] [$inst getOrient]]"
  }
}

# Nets whose pins differ from the base's. A net that only gained pins keeps
# its wires and takes a new branch, and a net that lost a pin, like a new
# net, is routed whole.
set listed [dict create]
set net_list [open $eco_dir/route/eco_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $base_pins $name]} {
    set kind new
  } elseif {$pins eq [dict get $base_pins $name]} {
    continue
  } else {
    set kind gained
    set now [dict create]
    foreach pin $pins {
      dict set now $pin 1
    }
    foreach pin [dict get $base_pins $name] {
      if {![dict exists $now $pin]} {
        set kind lost
        break
      }
    }
  }
  if {$kind ne "gained" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$kind eq "gained" && [$net getWire] eq "NULL"} {
    puts "eco: $name gained pins but has no wires, so it is routed whole"
  }
  puts $net_list "$name $kind"
  dict incr listed $kind
}
close $net_list
puts "eco: [tcl::mathop::+ {*}[dict values $listed]] nets to route, by kind: $listed"

write_def $eco_dir/route/patched.def
set state [open $eco_dir/route/eco_state.tcl w]
puts $state [list set eco_added [lmap inst $added {$inst getName}]]
puts $state [list set eco_removed $removed]
puts $state [list set eco_fill_removed $fill_removed]
puts $state [list set eco_vt_swapped $vt_swapped]
close $state
puts "eco: [llength $added] cells added, $removed removed, $fill_removed fill cells taken out, [dict size $vt_swapped] base cells on SLVT twins"
