# Book slice ECO: the spliced layout in a fresh database, checked, timed and saved

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/scan.tcl
source flow/common/hooks.tcl
source flow/obe_slice/eco_swap.tcl
set_thread_count $thread_count

set eco_dir $::env(ECO_DIR)
read_def $eco_dir/route/spliced.def

# A DEF carries no global connection rules, and the final step's filler
# needs them to reach the supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source $eco_dir/route/eco_state.tcl
set block [ord::get_db_block]

# A DEF carries no dont_touch, so the spares are held again.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set ::clock_tree_built 1
read_sdc [layout_sdc $sdc $eco_dir/route/flow.sdc $scan_enable $shift_sdc_lines]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# the whole layout against the routing rules
drt::check_drc -output_file $eco_dir/route/drc.rpt
set report [open $eco_dir/route/drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "violation type*"]]
close $report

# On the routed and extracted wires, base cells of paths still under the
# margin take their SLVT twins too. Outline and pins stay, so no wire changes.
extract_for_timing $platform_dir/rcx_patterns.rules $eco_dir/route/obe_slice.spef
set vt_swapped [dict merge $eco_vt_swapped [vt_swap_paths $eco_vt_margin_routed $eco_added 1]]
set vt_report [open $eco_dir/route/slvt_twins.txt w]
dict for {name master} $vt_swapped {
  puts $vt_report "$name $master"
}
close $vt_report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: [dict size $vt_swapped] base cells took their SLVT twins, setup $setup ps, hold $hold ps"

set routed [dict create]
set stream [open $eco_dir/route/held/nets.txt]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    dict incr routed [lindex $line 1]
  }
}
close $stream
set rerouted [tcl::mathop::+ {*}[dict values $routed]]
set summary [open $eco_dir/route/summary.txt w]
puts $summary "cells_added [llength $eco_added]"
puts $summary "cells_removed $eco_removed"
puts $summary "fill_removed $eco_fill_removed"
puts $summary "nets_rerouted $rerouted"
foreach kind {new lost gained released} {
  puts $summary "nets_$kind [expr {[dict exists $routed $kind] ? [dict get $routed $kind] : 0}]"
}
puts $summary "router_violations $markers"
puts $summary "cells_slvt_twins [dict size $vt_swapped]"
puts $summary "setup_ps $setup"
puts $summary "hold_ps $hold"
close $summary
puts "eco: [llength $eco_added] cells added, $eco_removed removed, $eco_fill_removed fill cells taken out, $rerouted nets routed again ($routed), $markers router violations"

# the chains as they now stand, for the scan shift check
foreach {clock chains} $scan_chain_clocks {
  set flop_set [dict create]
  foreach inst [scan_flops $clock] {
    dict set flop_set [$inst getName] 1
  }
  foreach chain $chains {
    set flops [lindex [scan_chain_trace $chain $flop_set] 0]
    puts "scan: chain $chain on $clock, [llength $flops] flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
  }
}

write_db $eco_dir/route/obe_slice.odb
