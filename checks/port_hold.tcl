# Worst hold by port and slice pin on one side: the top alone, flat or the slice alone

set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set reading_file $::env(CHECK_READING)
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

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
    set spefs [list {} $::env(CHECK_TOP_SPEF)]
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
    set spefs [list {} $::env(CHECK_SLICE_SPEF)]
  }
  default {
    puts "port hold: no side $side, only top, flat or slice"
    exit 1
  }
}
set slices [lsort -dictionary $slices]
if {$side ne "slice" && [llength $slices] == 0} {
  puts "port hold: no obe_slice instance on the $side side"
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
puts $reading "reading $side $mode $corner"

# annotation
# Only a driver whose net has a load counts. The routed netlists keep some
# unused adder outputs on nets of their own.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "port hold: no annotation count in: $annotation"
  exit 1
}
set loaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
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
    puts "port hold: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  puts $reading [format "reference %s %s %.1f" [get_name $clock] [get_full_name $pin] \
    [expr {($early + $late) / 2 / [sta::time_sta_ui 1e-12]}]]
}

proc worst_hold {args} {
  set ends [find_timing_paths -path_delay min {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  set end [lindex $ends 0]
  format "%.1f %s %s" [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# input ports
# A clock port starts no data path, so it is listed without a query.
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  if {[lsearch -exact $data_inputs $port] < 0} {
    puts $reading "port $port clock"
  } else {
    puts $reading "port $port [worst_hold -from [get_ports $port]]"
  }
}

# slice pins
# In the top alone an input pin ends at the view's own check. In the flat
# hierarchy the pin is a module port, which paths only pass through.
foreach slice $slices {
  foreach pin [lsort -dictionary [lmap pin [get_pins $slice/*] {get_full_name $pin}]] {
    set direction [get_property [get_pins $pin] direction]
    if {$side eq "top" && $direction eq "input"} {
      puts $reading "pin $pin $direction [worst_hold -to [get_pins $pin]]"
    } else {
      puts $reading "pin $pin $direction [worst_hold -through [get_pins $pin]]"
    }
  }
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
  puts $reading "registers $level [worst_hold -from $own -to $own]"
}

puts $reading end
close $reading
puts "port hold: $side side of $mode at $corner written to $reading_file"
