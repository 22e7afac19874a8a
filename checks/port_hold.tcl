# Worst hold or setup by port and slice pin on one side: the top alone, flat or the slice alone

set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set reading_file $::env(CHECK_READING)
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set delay [expr {[info exists ::env(CHECK_DELAY)] ? $::env(CHECK_DELAY) : "min"}]
if {$delay ni {min max}} {
  puts "port check: no path delay $delay, only min or max"
  exit 1
}
set check [dict get {min hold max setup} $delay]

# parasitics of a level alone
# The top and the slice alone read sign-off's own extraction of the level
# where there is one, so that they read what sign-off's runs read. On release
# 1.2's top the project's extraction read scan_out[10] 9.6 ps better.
proc alone_spef {level} {
  set name CHECK_[string toupper $level]_SIGNOFF_SPEF
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $::env(CHECK_[string toupper $level]_SPEF)
}

# design of the side
# The top alone sees each slice through its routed timing view, so the slice
# is a macro there and its copies are instances of one Liberty cell.
set slices {}
switch -- $side {
  top {
    set slice_views $::env(CHECK_SLICE_VIEWS)
    set macro_masters {fakeram7_2048x39 obe_slice}
    set macro_views [dict create obe_slice [dict create lef $slice_views/obe_slice.lef \
      lib [dict create $corner $slice_views/obe_slice_$corner.lib]]]
    set register_macros {fakeram7_2048x39}
    source flow/common/platform.tcl
    set_thread_count $thread_count
    read_db $::env(CHECK_TOP_DB)
    set sdc constraints/aboyne_obe_$mode.sdc
    if {$mode eq "func" && [info exists ::env(CHECK_TOP_FUNC_SDC)]} {
      set sdc $::env(CHECK_TOP_FUNC_SDC)
    }
    set spefs [list {} [alone_spef top]]
    foreach cell [get_cells -filter "ref_name == obe_slice" *] {
      lappend slices [get_full_name $cell]
    }
  }
  flat {
    set macro_masters {fakeram7_2048x39 fakeregfile_128x64}
    set macro_views {}
    set register_macros $macro_masters
    source flow/common/platform.tcl
    set_thread_count $thread_count
    read_verilog $::env(CHECK_SLICE_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design -hier aboyne_obe
    set sdc constraints/aboyne_obe_$mode.sdc
    if {$mode eq "func" && [info exists ::env(CHECK_TOP_FUNC_SDC)]} {
      set sdc $::env(CHECK_TOP_FUNC_SDC)
    }
    set spefs [list {} $::env(CHECK_TOP_SPEF)]
    foreach child [[[ord::get_db_block] getTopModule] getChildren] {
      if {[regexp {^obe_slice(_.*)?$} [[$child getMaster] getName]]} {
        lappend slices [$child getName]
        lappend spefs [$child getName] $::env(CHECK_SLICE_SPEF)
      }
    }
  }
  slice {
    set macro_masters {fakeregfile_128x64}
    set macro_views {}
    set register_macros $macro_masters
    source flow/common/platform.tcl
    set_thread_count $thread_count
    read_db $::env(CHECK_SLICE_DB)
    set sdc constraints/obe_slice_$mode.sdc
    if {$mode eq "func" && [info exists ::env(CHECK_SLICE_FUNC_SDC)]} {
      set sdc $::env(CHECK_SLICE_FUNC_SDC)
    }
    set spefs [list {} [alone_spef slice]]
  }
  default {
    puts "port $check: no side $side, only top, flat or slice"
    exit 1
  }
}
set slices [lsort -dictionary $slices]
if {$side ne "slice" && [llength $slices] == 0} {
  puts "port $check: no obe_slice instance on the $side side"
  exit 1
}

# parasitics and constraints
# The SDC's port budgets count from the mean clock arrival, so parasitics go
# in before it, and again after it for the loads that it sets.
proc read_parasitics {spefs} {
  foreach {path spef} $spefs {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
read_parasitics $spefs
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $spefs

set reading [open $reading_file w]
# A hold reading keeps its header without the check, as the older ones have it.
set header "reading $side $mode $corner"
if {$check eq "setup"} {
  append header " setup"
}
puts $reading $header

# annotation
# Only a driver whose net has a load counts, a port as well. The routed
# netlists keep some unused adder outputs on nets of their own, and sign-off's
# extraction leaves out the nets of unused input ports.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "port $check: no annotation count in: $annotation"
  exit 1
}
set loaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set loads [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
  } elseif {[llength $port] == 1} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
  } else {
    set loads 1
  }
  if {$loads > 0} {
    incr loaded
  }
}
puts $reading "unannotated $loaded"

# reference pins of the port budgets
# Each side picks the register nearest its own mean arrival, and every port
# budget of that clock moves with it.
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  if {[lsearch -exact $words -reference_pin] < 0 || $pin eq ""} {
    puts $reading "reference [get_name $clock] none"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "port $check: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  puts $reading [format "reference %s %s %.1f" [get_name $clock] [get_full_name $pin] \
    [expr {($early + $late) / 2 / [sta::time_sta_ui 1e-12]}]]
}

proc worst_path {args} {
  set ends [find_timing_paths -path_delay $::delay {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  set end [lindex $ends 0]
  format "%.1f %s %s" [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# port budgets of the applied constraints
# The SDC sets them against a reference pin that the session picks, so they
# are read back from the constraints as written rather than from the file.
set budgets [dict create]
set applied [file rootname $reading_file].sdc
write_sdc $applied
set handle [open $applied]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{([^{}\s]+)\}\]$} $line -> direction value port] ||
      ![string is double -strict $value]} {
    puts "port $check: unread delay in $applied: $line"
    exit 1
  }
  set value [format %.1f [expr {$value / [sta::time_sta_ui 1e-12]}]]
  foreach side_of_check {min max} {
    if {[regexp -- "-$side_of_check\\M" $line] || ![regexp -- {-(min|max)\M} $line]} {
      dict lappend budgets [list $port $direction $side_of_check] $value
    }
  }
}
close $handle

# budgets against their reference register, as sign-off times them
# Sign-off's timer takes a budget's reference register at the check's own
# side, late for setup and early for hold, and credits no clock path that the
# register shares with the path. The layout steps and flat timing take it at
# the other side and credit the shared path, which read release 1.2's
# scan_out[10] 44 ps worse in the top alone. So on the top and slice sides
# each such budget is set again against its clock alone, moved by the
# register's own arrival, and flat keeps the layout steps' reading.
if {$side ne "flat"} {
  set handle [open $applied]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^{}\s]+)\}\] \[get_ports \{([^{}\s]+)\}\]$} \
        $line -> direction value options reference port]} {
      continue
    }
    if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
      puts "port $check: no clock in the delay of $port in $applied: $line"
      exit 1
    }
    set edge [expr {[regexp -- {-clock_fall\M} $options] ? "-clock_fall" : ""}]
    foreach side_of_check {min max} {
      if {[regexp -- "-$side_of_check\\M" $options] || ![regexp -- {-(min|max)\M} $options]} {
        set arrival [get_property [get_pins $reference] arrival_${side_of_check}_rise]
        if {![string is double -strict $arrival]} {
          puts "port $check: no clock arrival at the reference $reference of $port"
          exit 1
        }
        set moved [expr {$direction eq "output" ? $value - $arrival : $value + $arrival}]
        set_${direction}_delay -clock $clock {*}$edge -$side_of_check $moved [get_ports $port]
      }
    }
  }
}

proc budget {port direction} {
  set key [list $port $direction $::delay]
  if {![dict exists $::budgets $key]} {
    return none
  }
  set values [lsort -unique [dict get $::budgets $key]]
  if {[llength $values] != 1} {
    puts "port $::check: $port has the $direction delays $values, so its budget is not one number"
    exit 1
  }
  return $values
}

# pass-through ports
# A port is traced through the top's buffers and inverters, net by net, to
# the slice pins on those nets. A hierarchical pin lies on no net's pin list,
# so each slice pin is found from its outer net.
proc buffer_like {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "obe_slice"} {
    return 0
  }
  set master [get_lib_cells -quiet -of_objects $cell]
  expr {[llength $master] == 1 && ([get_property $master is_buffer] || [get_property $master is_inverter])}
}

proc traced_nets {net direction} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[lsearch -exact $found $name] >= 0} {
      continue
    }
    lappend found $name
    set toward [expr {$direction eq "input" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
      if {![buffer_like $pin]} {
        continue
      }
      set away [expr {$direction eq "input" ? "output" : "input"}]
      foreach next [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == $away"] {
        lappend pending {*}[get_nets -quiet -of_objects $next]
      }
    }
  }
  return $found
}

proc first_point {points slice direction} {
  if {$direction eq "output"} {
    set points [lreverse $points]
  }
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    if {[string first $slice/ $name] == 0} {
      return [get_property $point arrival]
    }
  }
  return ""
}

# Their paths are read ahead of all others, because the timer stops giving
# path points after about a thousand path queries in one session.
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set passing {}
if {$side eq "slice"} {
  foreach port [lsort -dictionary $data_inputs] {
    lappend passing "boundary $port input [budget $port input] [lindex [worst_path -from [get_ports $port]] 0]"
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    lappend passing "boundary $port output [budget $port output] [lindex [worst_path -to [get_ports $port]] 0]"
  }
} else {
  set nets_of_slices [dict create]
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      foreach net [get_nets -quiet -of_objects $pin] {
        dict lappend nets_of_slices [get_full_name $net] [get_full_name $pin]
      }
    }
  }
  set throughs {}
  foreach port $data_inputs {
    foreach net [traced_nets [get_nets -of_objects [get_ports $port]] input] {
      foreach pin [expr {[dict exists $nets_of_slices $net] ? [dict get $nets_of_slices $net] : {}}] {
        if {[get_property [get_pins $pin] direction] eq "input"} {
          lappend throughs [list $port $pin input]
        }
      }
    }
  }
  foreach port [lmap port [all_outputs] {get_full_name $port}] {
    foreach net [traced_nets [get_nets -of_objects [get_ports $port]] output] {
      foreach pin [expr {[dict exists $nets_of_slices $net] ? [dict get $nets_of_slices $net] : {}}] {
        if {[get_property [get_pins $pin] direction] eq "output"} {
          lappend throughs [list $port $pin output]
        }
      }
    }
  }
  if {[llength $throughs] == 0} {
    puts "port $check: no top port reaches a slice pin through buffers alone on the $side side"
    exit 1
  }

  # In the top alone an input pin ends at the view's own check. In flat the
  # slice pin has no arrival of its own, so its side is read at the slice's
  # nearest cell pin on the path, and the boundary net counts as top wire.
  foreach through [lsort -dictionary -index 0 [lsort -dictionary -index 1 $throughs]] {
    lassign $through port pin direction
    set slice [lindex [split $pin /] 0]
    if {$direction eq "input"} {
      set query [list -from [get_ports $port] [expr {$side eq "top" ? "-to" : "-through"}] [get_pins $pin]]
    } else {
      set query [list -through [get_pins $pin] -to [get_ports $port]]
    }
    set line "through $port $pin $direction [budget $port $direction]"
    set ends [find_timing_paths -path_delay $delay {*}$query -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend passing "$line none"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set port_point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
    if {[get_full_name [get_property $port_point pin]] ne $port} {
      puts "port $check: the path of $port and $pin does not start or end at $port"
      exit 1
    }
    set port_arrival [get_property $port_point arrival]
    set pin_arrival [first_point $points $slice $direction]
    if {![string is double -strict $port_arrival] || ![string is double -strict $pin_arrival]} {
      puts "port $check: no arrival at $port or inside $slice on the path of $pin"
      exit 1
    }
    set unit [sta::time_sta_ui 1e-12]
    lappend passing [format "%s %.1f %.1f %.1f" $line [expr {[$end slack] * 1e12}] \
      [expr {$port_arrival / $unit}] [expr {$pin_arrival / $unit}]]
  }
}

# ports
# A clock port starts no data path, so it is listed without a query. Hold is
# read at the inputs only, setup at the outputs too.
set ports [lmap port [all_inputs] {get_full_name $port}]
if {$check eq "setup"} {
  lappend ports {*}[lmap port [all_outputs] {get_full_name $port}]
}
foreach port [lsort -dictionary -unique $ports] {
  if {[lsearch -exact $data_inputs $port] >= 0} {
    puts $reading "port $port [worst_path -from [get_ports $port]]"
  } elseif {[get_property [get_ports $port] direction] eq "output"} {
    puts $reading "port $port [worst_path -to [get_ports $port]]"
  } else {
    puts $reading "port $port clock"
  }
}

# slice pins
# In the top alone an input pin ends at the view's own check. In the flat
# hierarchy the pin is a module port, which paths only pass through.
foreach slice $slices {
  foreach pin [lsort -dictionary [lmap pin [get_pins $slice/*] {get_full_name $pin}]] {
    set direction [get_property [get_pins $pin] direction]
    if {$side eq "top" && $direction eq "input"} {
      puts $reading "pin $pin $direction [worst_path -to [get_pins $pin]]"
    } else {
      puts $reading "pin $pin $direction [worst_path -through [get_pins $pin]]"
    }
  }
}

foreach line $passing {
  puts $reading $line
}

# register to register, by level
set levels [dict create]
set cells [all_registers -cells]
foreach master $register_macros {
  lappend cells {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
foreach cell $cells {
  if {[get_property $cell ref_name] eq "obe_slice"} {
    continue
  }
  set name [get_full_name $cell]
  set level [lindex [split $name /] 0]
  if {$side eq "slice"} {
    set level slice
  } elseif {[lsearch -exact $slices $level] < 0} {
    set level top
  }
  dict set levels $level $name $cell
}
foreach level [lsort -dictionary [dict keys $levels]] {
  set own [dict values [dict get $levels $level]]
  puts $reading "registers $level [worst_path -from $own -to $own]"
}

puts $reading end
close $reading
puts "port $check: $side side of $mode at $corner written to $reading_file"
