# Book slice, second ECO: latest arrival on every net of the routed first ECO, at SS

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/hooks.tcl
set_thread_count $thread_count

read_db $::env(ECO2_BASE_DB)
set out_file $::env(ECO2_ARRIVALS)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules [file rootname $out_file].spef

# Each net's driver gives its latest arrival. A register's D pin gives its
# required time too, so the patch knows the room left at each end.
set stream [open $out_file w]
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set arrival [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
  if {$arrival > -1e9 && $arrival < 1e9} {
    puts $stream "net [get_full_name $net] [format %.1f $arrival]"
  }
}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set slack [get_property $pin slack_max]
  if {$arrival > -1e9 && $arrival < 1e9 && $slack < 1e9} {
    puts $stream "required [get_full_name [get_cells -of_objects $pin]] [format %.1f [expr {$arrival + $slack}]]"
  }
}
close $stream
