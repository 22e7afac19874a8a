# Book slice leakage recovery on the routed, extracted wires

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/report.tcl
source flow/common/hooks.tcl
source flow/common/vt_recover.tcl
set_thread_count $thread_count

read_db $build_dir/route/obe_slice.odb
file mkdir $build_dir/recover
set ::clock_tree_built 1
read_sdc [layout_sdc $sdc $build_dir/recover/flow.sdc $scan_enable $shift_sdc_lines]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules $build_dir/recover/obe_slice.spef

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "routed: setup $setup_before ps, hold $hold_before ps"
report_power -corner SS > $build_dir/recover/power_before.rpt

# Hold may not fall below where routing left it, less a rounding step.
set swapped [vt_recover SL L $recover_margin_extracted [expr {min($hold_before, $hold_margin) - 0.5}] $recover_skip]
report_power -corner SS > $build_dir/recover/power_after.rpt

placed_timing_report $build_dir/recover
set summary [open $build_dir/recover/summary.txt a]
puts $summary "vt_swapped $swapped"
puts $summary [format "setup_before_ps %.1f" $setup_before]
close $summary

write_db $build_dir/recover/obe_slice.odb
