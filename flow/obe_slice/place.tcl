# Book slice global placement

source flow/obe_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/hooks.tcl
set_thread_count $thread_count

read_db $build_dir/scan_swap/obe_slice.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1

file mkdir $build_dir/place
write_db $build_dir/place/obe_slice.odb
