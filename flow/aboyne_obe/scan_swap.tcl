# Top scan flop swap

source flow/aboyne_obe/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count $thread_count

read_db $build_dir/pdn/aboyne_obe.odb

scan_swap $scan_enable $scan_skip
global_connect

file mkdir $build_dir/scan_swap
write_db $build_dir/scan_swap/aboyne_obe.odb
