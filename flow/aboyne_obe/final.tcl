# Top filler, final database, DEF and netlist, then extracted timing

source flow/aboyne_obe/settings.tcl
source flow/aboyne_obe/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/report.tcl
source flow/common/hooks.tcl
set_thread_count $thread_count

read_db $build_dir/holdfix/aboyne_obe.odb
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
write_db $build_dir/final/aboyne_obe.odb
write_def $build_dir/final/aboyne_obe.def
write_verilog $build_dir/final/aboyne_obe.v

# extracted timing of the committed constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Extraction refuses a layout with shorts. The files above stand all the
# same, and the report then says that it has no timing.
if {[catch {extract_for_timing $platform_dir/rcx_patterns.rules $build_dir/final/aboyne_obe.spef} message]} {
  set summary [open $build_dir/final/summary.txt w]
  puts $summary "extraction failed: $message"
  close $summary
  puts "final: no extracted timing, $message"
} else {
  placed_timing_report $build_dir/final
  clock_summary $build_dir/final clk
}
