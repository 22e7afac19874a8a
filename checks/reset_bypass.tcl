# Paths out of the core reset synchronizer in the shift mode of the routed top

set corner $::env(CHECK_CORNER)
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# design, with the slices as their routed timing views
set slice_views $::env(CHECK_SLICE_VIEWS)
set macro_masters {fakeram7_2048x39 obe_slice}
set macro_views [dict create obe_slice [dict create lef $slice_views/obe_slice.lef \
  lib [dict create $corner $slice_views/obe_slice_$corner.lib]]]
source flow/common/platform.tcl
set_thread_count $thread_count
read_db $::env(CHECK_TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The shift SDC drops the removal check at these flops' clear pins, because
# the bypass leaves them unobserved. The only timed path out of them must be
# the one from the first stage into the second.
set flops {}
foreach cell [get_cells {u_core_reset.stage*}] {
  if {[string match DFF* [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
if {[llength $flops] != 2} {
  puts "FAIL reset bypass: [llength $flops] synchronizer flops, where 2 were expected"
  exit 1
}
set ends {}
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -from $flops -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
}
set ends [lsort -unique $ends]
set others [lsearch -all -inline -not -glob $ends {u_core_reset.stage2*/D}]
if {[llength $ends] == 0} {
  puts "FAIL reset bypass: no path at all from the synchronizer, not even into its second stage"
  exit 1
}
if {[llength $others] > 0} {
  puts "FAIL reset bypass: the synchronizer reaches [llength $others] other endpoints, such as [lindex $others 0]"
  exit 1
}
puts "reset bypass at $corner: the synchronizer reaches only [join $ends {, }]"
