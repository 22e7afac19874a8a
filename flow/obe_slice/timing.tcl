# Book slice placed timing at the slow corner, ideal clocks

source flow/obe_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/report.tcl
set_thread_count $thread_count

read_db $build_dir/stitch/obe_slice.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $build_dir/timing
placed_timing_report $build_dir/timing
congestion_report $build_dir/timing $signal_layers $route_adjustment

source flow/common/gate.tcl
if {[layout_gate $build_dir/timing $sdc {VDD VSS}] > 0} {
  exit 1
}
