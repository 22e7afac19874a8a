# Book slice scan flop swap

source flow/obe_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count $thread_count

read_db $build_dir/pdn/obe_slice.odb

scan_swap $scan_enable $scan_skip
global_connect

file mkdir $build_dir/scan_swap
write_db $build_dir/scan_swap/obe_slice.odb
