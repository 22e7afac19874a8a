# Macro clock pins back onto the register tree, at the registers' arrival

# Each macro gets a buffer of its own at its clock pins, fed from the net of
# the register tree that brings its pins nearest the registers' median
# arrival. The candidates are the twelve tree nets whose drivers stand
# nearest, the nearest leaf and the four nets above it; each is tried on the
# placed wires and the macro's pin arrival measured. Where none comes within
# 15 ps, a second buffer ahead of the first is tried too. Fed one level above
# the nearest leaf whatever its depth (attach_macro_clocks), the macros' pins
# spread from 171 to 310 ps at SS, and the flat skew with them was 139 ps.
proc attach_macro_clocks_timed {detached buffer_master clock_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set macros [dict create]
  foreach pair $detached {
    lassign $pair iterm root
    dict lappend macros [[$iterm getInst] getName] $pair
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_clock] && [string match *CLK [get_full_name $pin]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  if {[llength $arrivals] == 0} {
    error "clock: no register arrival on $clock_name"
  }
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "clock: registers from %.1f to %.1f ps, median %.1f ps, the macros' target" \
    [lindex $arrivals 0] [lindex $arrivals end] $target]

  set index 0
  dict for {name pairs} $macros {
    lassign [lindex $pairs 0] first root
    lassign [$first getAvgXY] ok x y
    set nets [buffered_clock_nets $root]
    # nearest leaf nets first, then the nets above the nearest one
    set leaves {}
    set near {}
    foreach entry $nets {
      lassign $entry net driver_x driver_y registers
      if {[string match clknet_macro_* [$net getName]]} {
        continue
      }
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$registers} {
        lappend leaves [list $net $distance]
      }
      lappend near [list $net $distance]
    }
    set leaves [lsort -real -index 1 $leaves]
    set near [lsort -real -index 1 $near]
    set candidates [lmap leaf [lrange $near 0 11] {lindex $leaf 0}]
    lappend candidates [lindex $leaves 0 0]
    set net [lindex $leaves 0 0]
    for {set level 0} {$level < 4 && $net ne ""} {incr level} {
      set above ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set input [[$iterm getInst] findITerm A]
          if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            set above [$input getNet]
          }
        }
      }
      if {$above ne ""} {
        lappend candidates $above
      }
      set net $above
    }
    if {[llength $candidates] == 0} {
      lappend candidates $root
    }

    # a buffer of its own at the pins, and where every net is early, a
    # second one ahead of it
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x - [$master getWidth] - 500}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach pair $pairs {
      [lindex $pair 0] connect $net
    }
    set probe [lindex [lindex $pairs 0] 0]
    set probe_name "[[$probe getInst] getName]/[[$probe getMTerm] getName]"
    set best ""
    set best_stages 1
    set best_error inf
    set candidates [lsort -unique [lsearch -all -inline -not -glob $candidates clknet_macro_*]]
    set candidates [lmap net $candidates {expr {[string match clknet_macro_* [$net getName]] ? [continue] : $net}}]
    set pre ""
    foreach stages {1 2} {
      if {$stages == 2} {
        set pre [odb::dbInst_create $block $master clkbuf_macro_${index}_pre]
        set pre_net [odb::dbNet_create $block clknet_macro_${index}_pre]
        $pre_net setSigType CLOCK
        $pre setLocation [expr {$x - 2 * [$master getWidth] - 1000}] $y
        $pre setPlacementStatus PLACED
        [$pre findITerm Y] connect $pre_net
        [$buffer findITerm A] connect $pre_net
      }
      foreach candidate $candidates {
        set input [expr {$stages == 1 ? [$buffer findITerm A] : [$pre findITerm A]}]
        $input connect $candidate
        estimate_parasitics -placement
        set arrival [get_property [get_pins $probe_name] arrival_max_rise]
        set error [expr {abs($arrival - $target)}]
        puts [format "clock: %s from %s through %d buffers, %.1f ps" $name [$candidate getName] $stages $arrival]
        if {$error < $best_error} {
          set best $candidate
          set best_stages $stages
          set best_error $error
        }
        $input disconnect
      }
      # a second buffer only where the first alone stays off by over 15 ps
      if {$best_error <= 15} {
        break
      }
    }
    if {$pre ne ""} {
      if {$best_stages == 1} {
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $pre
        odb::dbNet_destroy $pre_net
      } else {
        [$pre findITerm A] connect $best
      }
    }
    if {$best_stages == 1} {
      [$buffer findITerm A] connect $best
    }
    puts [format "clock: %s on clkbuf_macro_%d through %d buffers, fed from %s, %.1f ps off the median" \
      $name $index $best_stages [$best getName] $best_error]
    incr index
  }
  estimate_parasitics -placement
}
