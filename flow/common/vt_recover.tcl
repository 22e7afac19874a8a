# Leakage recovery on routed wires: SLVT cells go to their LVT twins, and
# LVT cells to RVT, where the setup slack through them allows it. A twin has
# the same outline and pins, so no cell moves and no wire changes.

proc vt_twin {master_name from to} {
  set suffix [dict get {R _ASAP7_75t_R L _ASAP7_75t_L SL _ASAP7_75t_SL} $from]
  set target [dict get {R _ASAP7_75t_R L _ASAP7_75t_L SL _ASAP7_75t_SL} $to]
  if {![string match *$suffix $master_name]} {
    return ""
  }
  set name [string range $master_name 0 end-[string length $suffix]]$target
  set twin [[ord::get_db] findMaster $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $name
}

# worst setup slack over an instance's signal pins, in ps
proc vt_pin_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the cells of one threshold to the next slower one, most slack first.
# A swap stays only where every pin of the cell keeps the setup margin and
# the worst hold slack keeps its floor. Clock tree cells, clock gates, spares
# and cells under dont_touch stay as they are.
proc vt_recover {from to setup_margin hold_floor skip_patterns} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set skipped 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name] || [string match $pattern [[$inst getMaster] getName]]} {
        set skipped 1
        break
      }
    }
    if {$skipped} {
      continue
    }
    set twin [vt_twin [[$inst getMaster] getName] $from $to]
    if {$twin eq ""} {
      continue
    }
    set slack [vt_pin_slack $inst]
    if {$slack == 1e30 || $slack < $setup_margin} {
      continue
    }
    lappend candidates [list $name $slack $twin]
  }

  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slack twin
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    replace_cell $name $twin
    if {[vt_pin_slack $inst] < $setup_margin || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
      replace_cell $name $original
      incr kept
    } else {
      incr swapped
    }
  }
  puts "leakage recovery: [llength $candidates] $from cells with setup slack, $swapped to $to, $kept kept"
  return $swapped
}
