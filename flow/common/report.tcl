# Placed timing reports and the figures of the run table

proc placed_timing_report {folder} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $folder/setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $folder/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $folder/check_setup.rpt
  report_design_area > $folder/area.rpt
  report_cell_usage > $folder/cells.rpt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set cells 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
      }
    }
  }

  set summary [open $folder/summary.txt w]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $summary [format "wns_ps %.1f" [expr {min(0.0, $setup)}]]
  puts $summary [format "worst_slack_ps %.1f" $setup]
  puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "hold_slack_ps %.1f" $hold]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "utilization_pct %.1f" [expr {100 * $used / $core_area}]]
  puts $summary "cells $cells"
  foreach flavour {R L SL} {
    puts $summary [format "vt_%s_pct %.1f" $flavour [expr {100.0 * [dict get $flavours $flavour] / max(1, $cells)}]]
  }
  close $summary
  set summary [open $folder/summary.txt]
  puts [read $summary]
  close $summary
}

# Congestion of a trial global route, added to the figures
proc congestion_report {folder layers adjustment} {
  set_global_routing_layer_adjustment $layers $adjustment
  global_route -allow_congestion -congestion_report_file $folder/congestion.rpt
  set report [open $folder/congestion.rpt]
  set edges [llength [lsearch -all [split [read $report] \n] "violation type*"]]
  close $report
  set summary [open $folder/summary.txt a]
  puts $summary "overflow_edges $edges"
  close $summary
  puts "congestion: $edges gcell edges over capacity"
}
