# Register files' read side and write side: worst slack of each at one corner

set corner $::env(SIDES_CORNER)
set out_file $::env(SIDES_OUT)
set macro_masters {fakeregfile_128x64}
set macro_views {}
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(SIDES_DB)
set ::clock_tree_built 1
read_sdc $::env(SIDES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SIDES_SPEF)

set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[llength $macros] == 0} {
  puts "macro sides: FAIL, no register file in $::env(SIDES_DB)"
  exit 1
}
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]

# read side starts at the macros, write side (address, data, enables) ends there
set output [open $out_file w]
foreach {side options} [list read [list -from $macros] write [list -to $inputs]] {
  foreach delay {max min} {
    set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "macro sides: FAIL, no $delay path on the $side side at $corner"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $output [format "%s %s %s %.1f %s %s" $corner $side [dict get {max setup min hold} $delay] $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $output
