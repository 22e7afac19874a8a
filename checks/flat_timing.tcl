# Flat timing of the routed top with every slice copy, one corner and one mode

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set top_netlist $::env(CHECK_TOP_NETLIST)
set slice_netlist $::env(CHECK_SLICE_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set slice_spef $::env(CHECK_SLICE_SPEF)
set out_dir $::env(CHECK_OUT)
source $::env(CHECK_LIMITS_TCL)

set macro_masters {fakeram7_2048x39 fakeregfile_128x64}
set macro_views {}
source flow/common/platform.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# Both netlists are linked with their hierarchy kept, so that each slice
# copy takes its own parasitics under its instance name.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier aboyne_obe

# The linker gives each copy a module of its own (obe_slice_u_slice1 and so on).
set slices {}
foreach child [[[ord::get_db_block] getTopModule] getChildren] {
  if {[regexp {^obe_slice(_.*)?$} [[$child getMaster] getName]]} {
    lappend slices [$child getName]
  }
}
set slices [lsort $slices]
if {[llength $slices] == 0} {
  puts "flat timing: no obe_slice instance in $top_netlist"
  exit 1
}

# Parasitics go in before the SDC, whose port budgets count from the mean
# clock arrival, and again after it, because its loads are timed right only
# with parasitics read after them.
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
read_parasitics
set ::clock_tree_built 1
set sdc constraints/aboyne_obe_$mode.sdc
if {$mode eq "func" && [info exists ::env(CHECK_TOP_FUNC_SDC)]} {
  set sdc $::env(CHECK_TOP_FUNC_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# limits of the specification
# The uncertainty and the derate replace the SDC's own. A clock keeps the
# SDC's period where that is the shorter one.
set ps [sta::time_sta_ui 1e-12]
set outfile [open $out_dir/${mode}_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set entry {}
  foreach candidate $clock_limits {
    foreach pattern [lindex $candidate 0] {
      if {[string match $pattern $name] && $entry eq ""} {
        set entry $candidate
      }
    }
  }
  if {$entry eq ""} {
    puts "flat timing: clock $name has no entry in the limits"
    exit 1
  }
  lassign $entry patterns period_ns setup_ns hold_ns
  set period [sta::time_sta_ui [expr {$period_ns * 1e-9}]]
  set sdc_period [sta::time_sta_ui [$clock period]]
  if {$period < $sdc_period - 1e-6 * $period} {
    create_clock -name $name -period $period [get_ports $name]
    set_propagated_clock [get_clocks $name]
  }
  set_clock_uncertainty -setup [sta::time_sta_ui [expr {$setup_ns * 1e-9}]] [get_clocks $name]
  set_clock_uncertainty -hold [sta::time_sta_ui [expr {$hold_ns * 1e-9}]] [get_clocks $name]
  puts $outfile [format "clock %s %.1f %.1f %.1f" $name [expr {min($period, $sdc_period) / $ps}] \
    [expr {$setup_ns * 1000}] [expr {$hold_ns * 1000}]]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they take 10% either way at every
# corner, as each level's own constraints give it. The top's SDC names only
# the order-table macros.
foreach master $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# annotation
# A driver without parasitics counts only where its net has a load. The
# routed netlists keep some unused adder outputs on nets of their own.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat timing: no annotation count in: $annotation"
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
puts $outfile "unannotated_drivers $unannotated $loaded"

# path ends by level
set top_cells {}
set slice_cells [dict create]
foreach cell [all_registers -cells] {
  if {[lsearch -exact $macro_masters [get_property $cell ref_name]] >= 0} {
    continue
  }
  set name [get_full_name $cell]
  set level [lindex [split $name /] 0]
  if {[lsearch -exact $slices $level] >= 0} {
    dict lappend slice_cells $level $cell
  } else {
    lappend top_cells $cell
  }
}
set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
foreach cell $macros {
  set level [lindex [split [get_full_name $cell] /] 0]
  if {[lsearch -exact $slices $level] >= 0} {
    dict lappend slice_cells $level $cell
  } else {
    lappend top_cells $cell
  }
}
set all_slice_cells [concat {*}[dict values $slice_cells]]
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]

set groups [list inside_top $top_from $top_to slice_to_top $all_slice_cells $top_to top_to_slice $top_from $all_slice_cells]
foreach slice $slices {
  set own [dict get $slice_cells $slice]
  set others [concat {*}[lmap other $slices {expr {$other eq $slice ? [continue] : [dict get $slice_cells $other]}}]]
  lappend groups inside_slice $own $own
  if {[llength $others] > 0} {
    lappend groups between_slices $own $others
  }
}

set report [open $out_dir/${mode}_${corner}_paths.rpt w]
foreach {side check} {max setup min hold} {
  set worst [dict create]
  set where [dict create]
  foreach {group from to} $groups {
    set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
      dict set where $group "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    }
    puts $report "$check, $group, $mode, $corner"
    with_output_to_variable text {report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 1}
    puts $report $text
  }
  set overall [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]] / $ps}]
  puts $outfile [format "%s all %.1f" $check $overall]
  foreach group {inside_slice slice_to_top top_to_slice inside_top between_slices} {
    if {[dict exists $worst $group]} {
      puts $outfile [format "%s %s %.1f %s" $check $group [dict get $worst $group] [dict get $where $group]]
    } else {
      puts $outfile "$check $group none"
    }
  }
}
close $report

# Clock arrival at each sink of the core clock, midway between early and late,
# as the sign-off takes the tree's latency. Clock gates are no sinks.
proc arrival {pin} {
  global ps
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "flat timing: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return [format %.1f [expr {($early + $late) / 2 / $ps}]]
}

if {$mode eq "func"} {
  set arrivals [open $out_dir/clock_$corner.txt w]
  set registers 0
  set macro_pins 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[lsearch -exact $macro_masters [get_property $cell ref_name]] >= 0} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    puts $arrivals "register [get_full_name $pin] [arrival $pin]"
    incr registers
  }
  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        puts $arrivals "macro [get_full_name $pin] [arrival $pin]"
        incr macro_pins
      }
    }
  }
  close $arrivals
  puts "flat timing: $registers register and $macro_pins macro clock pins at $corner"
}

close $outfile
puts "flat timing: $mode at $corner written to $out_dir"
