# Book slice views for the top: abstract LEF and one corner's timing model

source flow/obe_slice/settings.tcl
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set corner $::env(ABSTRACT_CORNER)
}
source flow/common/platform.tcl
set_thread_count $thread_count

read_db $build_dir/stitch/obe_slice.odb
file mkdir $build_dir/abstract

# The views come from the constraints without set_driving_cell, because the
# top gives its own drivers, and a driver on the clock port would enter every arc.
set source [open $sdc]
set views_sdc [open $build_dir/abstract/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $views_sdc $line
  }
}
close $source
close $views_sdc
read_sdc $build_dir/abstract/views.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name obe_slice_$corner $build_dir/abstract/obe_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/obe_slice.lef
}
