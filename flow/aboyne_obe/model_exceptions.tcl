# Which ports the top's timing model gets wrong: write_timing_model leaves
# out path exceptions with -through or -to, and a model holds only arcs that
# begin or end at a port. Each such exception of the constraints is read
# back here, from a copy that lacks them all (a false path would otherwise
# hide the very paths it covers), as a query for the paths it names. A path
# that starts or ends at a port is one whose arc in the model lacks the
# exception. Writes one line a exception and ends with an error when a port
# path is covered or the search can't be complete.

source flow/aboyne_obe/settings.tcl
source flow/aboyne_obe/finish_settings.tcl
set corner SS
if {[info exists ::env(MODEL_SLICE_DIR)]} {
  set slice_dir $::env(MODEL_SLICE_DIR)
  set macro_views [dict create obe_slice [dict create lef $slice_dir/obe_slice.lef \
    lib [dict create SS $slice_dir/obe_slice_SS.lib TT $slice_dir/obe_slice_TT.lib FF $slice_dir/obe_slice_FF.lib]]]
}
source flow/common/platform.tcl
set_thread_count $thread_count

set sdc_file $::env(MODEL_SDC)
set out_dir $::env(MODEL_OUT)
file mkdir $out_dir
read_db $::env(MODEL_DB)

# the exceptions that the model leaves out, one a line in the constraints
set dropped {}
set input [open $sdc_file]
set without [open $out_dir/without.sdc w]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line]
      && [regexp {\s-(to|through|rise_to|fall_to|rise_through|fall_through)\s} $line]} {
    lappend dropped [string trim $line]
  } else {
    puts $without $line
  }
}
close $input
close $without
set ::clock_tree_built 1
read_sdc $out_dir/without.sdc
set_propagated_clock [all_clocks]

# the path query of one exception: its -from, -through and -to, and the
# path delay that it touches
proc exception_query {line} {
  set words [lrange [regsub -all {\s+} $line " "] 1 end]
  # brackets are evaluated as the constraints would be
  set args {}
  set setup 1
  set hold 1
  set index 0
  set parts [regexp -all -inline {\-\w+|\[[^\]]*\]|\{[^\}]*\}|[^\s]+} [join $words " "]]
  for {set index 0} {$index < [llength $parts]} {incr index} {
    set part [lindex $parts $index]
    switch -- $part {
      -setup { set hold 0 }
      -hold { set setup 0 }
      -from - -to - -through - -rise_from - -rise_to - -fall_from - -fall_to - -rise_through - -fall_through {
        incr index
        lappend args $part [uplevel #0 [list subst [lindex $parts $index]]]
      }
      default {}
    }
  }
  return [list $args $setup $hold]
}

set cap 200
set covered 0
set undecided 0
set report [open $out_dir/model_exceptions.txt w]
foreach line $dropped {
  lassign [exception_query $line] query setup hold
  set delays {}
  if {$setup} { lappend delays max }
  if {$hold} { lappend delays min }
  set ports {}
  set count 0
  set full 0
  foreach delay $delays {
    set paths [find_timing_paths -path_delay $delay {*}$query -group_path_count 1000000 \
      -endpoint_path_count $cap -unique_paths_to_endpoint]
    set per_end [dict create]
    foreach path_end $paths {
      incr count
      set end [lindex [[$path_end path] pins] 0]
      set start [$path_end startpoint]
      dict incr per_end [get_full_name $end]
      foreach pin [list $start $end] {
        if {[$pin is_top_level_port]} {
          dict set ports [get_full_name $pin] 1
        }
      }
    }
    dict for {end paths_to_end} $per_end {
      if {$paths_to_end >= $cap} {
        incr full
      }
    }
  }
  puts $report "exception: $line"
  if {$count == 0} {
    puts $report "  no timed path: the analysis has no [join [lmap delay $delays {expr {$delay eq "max" ? "setup" : "hold"}}] " or "] check on the paths it names, with or without it"
  } else {
    puts $report "  paths $count, port paths [dict size $ports], endpoints at the search's cap of $cap paths $full"
  }
  foreach port [lsort [dict keys $ports]] {
    puts $report "  port $port"
  }
  incr covered [dict size $ports]
  incr undecided $full
}
puts $report "exceptions left out of the model [llength $dropped], ports on their paths $covered, endpoints not searched in full $undecided"
close $report
puts [exec cat $out_dir/model_exceptions.txt]
if {$undecided > 0} {
  error "model exceptions: $undecided endpoints reach the search's cap, so the search is not complete"
}
if {$covered > 0} {
  puts "model exceptions: FAIL, $covered ports lie on paths of exceptions that the timing model leaves out"
  exit 1
}
puts "model exceptions: PASS, no path of the [llength $dropped] exceptions that the timing model leaves out starts or ends at a port"
