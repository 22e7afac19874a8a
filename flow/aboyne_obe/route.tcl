# Top detailed route, M1 to M7

source flow/aboyne_obe/settings.tcl
source flow/aboyne_obe/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/hooks.tcl
set_thread_count $route_thread_count

read_db $build_dir/groute/aboyne_obe.odb
file mkdir $build_dir/route
set ::clock_tree_built 1
read_sdc [sdc_copy $sdc $build_dir/route/flow.sdc $layout_sdc_drop $layout_sdc_lines]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/route/drc.rpt -top_routing_layer $route_top_layer \
  -verbose 1 {*}$route_options

set report [open $build_dir/route/drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "violation type*"]]
close $report
set summary [open $build_dir/route/summary.txt w]
puts $summary "router_violations $markers"
close $summary
puts "detailed route: $markers violations"

write_db $build_dir/route/aboyne_obe.odb
