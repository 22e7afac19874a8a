# Top scan stitching by location, then legal placement

source flow/aboyne_obe/settings.tcl
source flow/common/platform.tcl
source flow/common/hooks.tcl
source flow/common/scan.tcl
set_thread_count $thread_count

read_db $build_dir/spares/aboyne_obe.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers

set buffer [[ord::get_db] findMaster $scan_out_buffer]
foreach {clock chains} $scan_chain_clocks {
  scan_stitch $clock $chains $scan_port_in $scan_port_out $scan_last_avoid $buffer
}
global_connect

# Pins move to their cells and chain ends, and the cells follow.
source flow/aboyne_obe/pins.tcl
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1

# scan enable tree, slews, loads and setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement
check_placement

file mkdir $build_dir/stitch
write_db $build_dir/stitch/aboyne_obe.odb
write_def $build_dir/stitch/aboyne_obe.def
write_verilog $build_dir/stitch/aboyne_obe.v
