# Book slice, second ECO: the spliced layout in a fresh database, checked, timed and saved

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/clock.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/common/hooks.tcl
set_thread_count $thread_count

set eco_dir $::env(ECO2_DIR)
set build_dir $eco_dir
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $eco_dir/metal/spliced.def

# A DEF carries no global connection rules, and the final step's filler
# needs them to reach the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source $::env(ECO2_PATCH_TCL)
set block [ord::get_db_block]

# A DEF carries no dont_touch, so the spares are held again.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
file mkdir $eco_dir/final
write_db $eco_dir/final/obe_slice.odb
write_def $eco_dir/final/obe_slice.def
write_verilog $eco_dir/final/obe_slice.v

# the whole layout against the routing rules
set_routing_layers -signal $signal_layers -clock $clock_layers
drt::check_drc -output_file $eco_dir/metal/drc.rpt
set report [open $eco_dir/metal/drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "violation type*"]]
close $report

# extracted timing of the committed constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules $eco_dir/final/obe_slice.spef
placed_timing_report $eco_dir/final
clock_summary $eco_dir/final clk
report_checks -path_delay max -to [get_pins -of_objects [get_cells {u_cfg.clamped*}] -filter "direction == input"] \
  -format full_clock_expanded > $eco_dir/metal/clamped_setup.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells {u_cfg.clamped*}] -filter "direction == input"] \
  -format full_clock_expanded > $eco_dir/metal/clamped_hold.rpt

set routed [dict create]
set stream [open $eco_dir/metal/held/nets.txt]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    dict incr routed [lindex $line 1]
  }
}
close $stream
set summary [open $eco_dir/metal/summary.txt w]
puts $summary "spares_used [llength $spare_cells]"
puts $summary "nets_rerouted [tcl::mathop::+ {*}[dict values $routed]]"
foreach kind {new lost gained released} {
  puts $summary "nets_$kind [expr {[dict exists $routed $kind] ? [dict get $routed $kind] : 0}]"
}
puts $summary "router_violations $markers"
puts $summary "setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
close $summary
