# Top-level spare cells, after global placement

source flow/aboyne_obe/settings.tcl
source flow/common/platform.tcl
source flow/common/spares.tcl
set_thread_count $thread_count

read_db $build_dir/place/aboyne_obe.odb
file mkdir $build_dir/spares

set spares [spare_plan $spare_grid $spare_near $spare_spacing $spare_halo $spare_keep_out $spare_kinds \
  $spare_clock $scan_enable $build_dir/spares/clusters.txt]

global_connect
detailed_placement
spares_hold 0
check_placement

set summary [open $build_dir/spares/summary.txt w]
puts $summary "spare_cells [llength $spares]"
puts $summary "spare_clusters [llength [lsearch -all [lmap inst $spares {$inst getName}] *_tie]]"
close $summary
write_db $build_dir/spares/aboyne_obe.odb
