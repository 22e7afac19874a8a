# Book slice filler, final database, DEF and netlist, then extracted timing

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/report.tcl
source flow/common/hooks.tcl
set_thread_count $thread_count

# The base takes the routed slice after leakage recovery, an ECO its own
# routed database.
set final_from recover
if {[info exists ::env(SLICE_FINAL_FROM)]} {
  set final_from $::env(SLICE_FINAL_FROM)
}
read_db $build_dir/$final_from/obe_slice.odb
file mkdir $build_dir/final

# A gap takes a filler of its neighbours' implant, and the taps are RVT, so
# each filler comes in every flavour.
set fillers {}
foreach cell $fill_cells {
  lappend fillers $cell [regsub {_L$} $cell _R] [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build_dir/final/obe_slice.odb
write_def $build_dir/final/obe_slice.def
write_verilog $build_dir/final/obe_slice.v

# extracted timing of the committed constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# Extraction refuses a layout with shorts. The files above stand all the
# same, and the report then says that it has no timing.
if {[catch {extract_for_timing $platform_dir/rcx_patterns.rules $build_dir/final/obe_slice.spef} message]} {
  set summary [open $build_dir/final/summary.txt w]
  puts $summary "extraction failed: $message"
  close $summary
  puts "final: no extracted timing, $message"
} else {
  placed_timing_report $build_dir/final
  clock_summary $build_dir/final clk
}
