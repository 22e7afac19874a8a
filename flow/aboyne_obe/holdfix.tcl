# Top hold repair on the routed, extracted wires, with the new buffers'
# nets routed again

source flow/aboyne_obe/settings.tcl
source flow/aboyne_obe/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/report.tcl
source flow/common/hooks.tcl
set_thread_count $route_thread_count

read_db $build_dir/route/aboyne_obe.odb
file mkdir $build_dir/holdfix
set ::clock_tree_built 1
read_sdc [sdc_copy $sdc $build_dir/holdfix/flow.sdc $layout_sdc_drop $layout_sdc_lines]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_for_timing $platform_dir/rcx_patterns.rules $build_dir/holdfix/before.spef

set block [ord::get_db_block]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "routed: setup $setup_before ps, hold $hold_before ps"
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/holdfix/hold_before.rpt

# Every cell that stands now keeps its place, so only the new buffers are
# legalized, and only their nets are routed again.
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $routed_hold_margin -skip_cell_moves -skip_placing_again {*}$hold_repair_options
set_dont_use $hold_delay_cells

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM" && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
puts "hold repair on routed wires: [llength $added] buffers"
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} {
    $inst setPlacementStatus [dict get $standing $name]
  }
}
check_placement

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/holdfix/congestion.rpt
detailed_route -output_drc $build_dir/holdfix/drc.rpt -top_routing_layer $route_top_layer -verbose 1 {*}$route_options

set report [open $build_dir/holdfix/drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "violation type*"]]
close $report

extract_for_timing $platform_dir/rcx_patterns.rules $build_dir/holdfix/after.spef
placed_timing_report $build_dir/holdfix
set summary [open $build_dir/holdfix/summary.txt a]
puts $summary "hold_buffers_added [llength $added]"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "router_violations $markers"
puts $summary [format "hold_before_ps %.1f" $hold_before]
close $summary
puts "hold repair on routed wires: [llength $added] buffers, [dict size $touched] nets routed again, $markers violations"

write_db $build_dir/holdfix/aboyne_obe.odb
