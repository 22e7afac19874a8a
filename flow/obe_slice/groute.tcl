# Book slice global route, then repair on the routed wires at both corners

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/clock.tcl
source flow/common/report.tcl
source flow/common/hooks.tcl
set_thread_count $thread_count

read_db $build_dir/cts/obe_slice.odb
file mkdir $build_dir/groute
set ::clock_tree_built 1
read_sdc [layout_sdc $sdc $build_dir/groute/flow.sdc $scan_enable $shift_sdc_lines]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# macro pin edges
# The register file pins stand 48 nm apart on M4 along the west edge. Vias
# dropped onto them from M5 break the cut spacing, so M5 is kept off a strip
# over each pin edge and the pins are reached along M4.
set block [ord::get_db_block]
set keepout [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
set top_layer [[[ord::get_db] getTech] findLayer $route_top_layer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_layer [expr {[$box xMin] - $keepout}] [$box yMin] \
      [expr {[$box xMin] + 2 * $keepout}] [$box yMax]
  }
}

# route
global_route -congestion_report_file $build_dir/groute/congestion.rpt
estimate_parasitics -global_routing
puts "global route: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin_routed
# Hold repair may take the delay cells, which the other repairs keep off.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
global_connect
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion.rpt
estimate_parasitics -global_routing

# The new routes can move a clock leaf or a short path by some picoseconds,
# so the ends that now miss the hold margin are repaired once more.
puts "rerouted: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion.rpt
estimate_parasitics -global_routing

placed_timing_report $build_dir/groute
clock_summary $build_dir/groute clk
set report [open $build_dir/groute/congestion.rpt]
set edges [llength [lsearch -all [split [read $report] \n] "violation type*"]]
close $report
set summary [open $build_dir/groute/summary.txt a]
puts $summary "overflow_edges $edges"
close $summary
puts "global route: $edges gcell edges over capacity"

write_db $build_dir/groute/obe_slice.odb
