# Macro clock pins off the tree builder and back onto the register tree

# Returns {iterm net} pairs of the disconnected pins.
proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# Nets of the tree below a root net through buffers alone, so never behind a
# clock gate, as {net driver_x driver_y drives_registers}.
proc buffered_clock_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set driver_x 0
    set driver_y 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [$inst getLocation] driver_x driver_y
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set registers 1
      }
    }
    lappend found [list $net $driver_x $driver_y $registers]
  }
  return $found
}

# Each macro gets a buffer of its own at its clock pins, fed from the net one
# level above the leaf whose driver stands nearest. The pins load about 25 fF
# each, so on a leaf net they would arrive some 100 ps after its registers.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set macros [dict create]
  foreach pair $detached {
    lassign $pair iterm root
    dict lappend macros [[$iterm getInst] getName] $pair
  }
  set index 0
  dict for {name pairs} $macros {
    lassign [lindex $pairs 0] first root
    lassign [$first getAvgXY] ok x y
    set best ""
    set best_distance inf
    foreach leaf [lsearch -all -inline -index 3 [buffered_clock_nets $root] 1] {
      lassign $leaf net driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set parent $root
    if {$best ne ""} {
      foreach iterm [$best getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set input [[$iterm getInst] findITerm A]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
          }
        }
      }
    }

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x - [$master getWidth] - 500}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pair $pairs {
      [lindex $pair 0] connect $net
    }
    puts "clock: $name on clkbuf_macro_$index, fed from [$parent getName]"
    incr index
  }
}

# Insertion delay of the registers at each loaded corner
proc clock_summary {folder clock} {
  report_clock_skew > $folder/clock_skew.rpt
  set summary [open $folder/summary.txt a]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {[catch {mean_clock_arrival $clock $scene} latency]} {
      set latency [mean_clock_arrival $clock]
    }
    puts $summary [format "insertion_%s_ps %.1f" $scene $latency]
    puts [format "clock: mean insertion delay at %s %.1f ps" $scene $latency]
  }
  close $summary
}
