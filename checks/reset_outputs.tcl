# Reset to handshake output bounds of the routed top at one corner

set corner $::env(CHECK_CORNER)
set reading_file $::env(CHECK_READING)
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# bounds as from:to:ps, one period less the output delay
set bounds {}
foreach word $::env(CHECK_RESET_BOUNDS) {
  if {![regexp {^(\w+):(\w+):(\d+(?:\.\d+)?)$} $word -> from to bound]} {
    puts "FAIL reset outputs: unread bound '$word'"
    exit 1
  }
  lappend bounds [list $from $to $bound]
}
if {[llength $bounds] == 0} {
  puts "FAIL reset outputs: no bound given"
  exit 1
}

# design, with the slices as their routed timing views
set slice_views $::env(CHECK_SLICE_VIEWS)
set macro_masters {fakeram7_2048x39 obe_slice}
set macro_views [dict create obe_slice [dict create lef $slice_views/obe_slice.lef \
  lib [dict create $corner $slice_views/obe_slice_$corner.lib]]]
source flow/common/platform.tcl
set_thread_count $thread_count
read_db $::env(CHECK_TOP_DB)

# parasitics and constraints
# The port budgets count from the mean clock arrival, so parasitics go in
# before the SDC and again after it for the loads that it sets.
read_spef $::env(CHECK_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_TOP_SPEF)

# one path for each bound
set reading [open $reading_file w]
puts $reading "reading reset outputs $corner"
set failed 0
foreach entry $bounds {
  lassign $entry from to bound
  set ends [find_timing_paths -path_delay max -from [get_ports $from] -to [get_ports $to] -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "FAIL reset outputs: no path from $from to $to at $corner"
    puts $reading "$from $to none"
    incr failed
    continue
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  puts $reading [format "%s %s %s slack %.1f arrival %.1f required %.1f bound %s" $from $to $corner $slack \
    $arrival $required $bound]
  if {abs($required - $bound) > 0.05} {
    puts [format "FAIL reset outputs: %s to %s is timed against %.1f ps, where the bound is %s ps" $from $to $required $bound]
    incr failed
  } elseif {$slack < 0} {
    puts [format "FAIL reset outputs: %s to %s misses its bound by %.1f ps at %s" $from $to [expr {-$slack}] $corner]
    incr failed
  }
}
close $reading
if {$failed} {
  exit 1
}
puts "reset outputs at $corner: [llength $bounds] bounds met"
