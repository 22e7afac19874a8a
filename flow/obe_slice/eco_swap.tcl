# SLVT twins on short paths, for both ECO database steps

# Base cells on paths under the margin take the SLVT twin of their master:
# the logic between the launching register or macro and the endpoint, and
# with registers set, the endpoint register itself, whose setup time falls. Clock tree cells,
# macros and new cells are left alone. Returns the cells swapped, by name,
# with their old masters.
proc vt_swap_paths {margin_ps keep registers} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    set count 0
    foreach path $paths {
      set pins [[$path path] pins]
      set index 0
      foreach pin $pins {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} {
          break
        }
        set master [$inst getMaster]
        set name [$master getName]
        set register [string match SDF* $name]
        # the path's cells end at its launching register or macro
        if {[$master getType] ne "CORE" || ($index > 0 && ($register || [string match ICG* $name]))} {
          break
        }
        incr index
        if {$register && !$registers} {
          continue
        }
        if {[lsearch -exact $keep [$inst getName]] >= 0 || [dict exists $swapped [$inst getName]]} {
          continue
        }
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base_name]} {
          continue
        }
        set twin [$db findMaster ${base_name}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        dict set swapped [$inst getName] $name
        incr count
      }
    }
    puts "eco: SLVT round $round, [llength $paths] endpoints under $margin_ps ps, $count cells swapped, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
    if {$count == 0} {
      break
    }
  }
  return $swapped
}
