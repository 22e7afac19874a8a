# Book slice clock tree, then setup and hold repair at the slow and fast corners

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/clock.tcl
source flow/common/macro_clock.tcl
source flow/common/report.tcl
source flow/common/hooks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
set_thread_count $thread_count

read_db $build_dir/stitch/obe_slice.odb
file mkdir $build_dir/cts
set flow_sdc [layout_sdc $sdc $build_dir/cts/flow.sdc $scan_enable $shift_sdc_lines]
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate is far above M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer

# Every port that switches gets a buffer of its own.
buffer_ports -inputs -outputs

# tree
# The tree builder would give the register files a tree of their own, which
# arrives well before the flops, so they join the register tree afterwards.
# The trunks get no wider rule because repair after the tree can stop on it.
set macro_clocks [detach_macro_clocks $macro_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}$clock_tree_options
attach_macro_clocks_timed $macro_clocks $macro_clock_buffer clk

# Port budgets follow the tree's mean arrival once it stands.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -format end > $build_dir/cts/tree_only.rpt
puts "tree only: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# Chains were stitched by location before the tree stood. Hops across clock
# leaves miss hold at FF, so each leaf's flops now follow each other.
foreach {clock chains} $scan_chain_clocks {
  scan_hop_report $clock $chains $hold_margin
  scan_restitch_by_leaf $clock $chains $scan_port_in $scan_port_out $scan_last_avoid
}
estimate_parasitics -placement
foreach {clock chains} $scan_chain_clocks {
  scan_hop_report $clock $chains $hold_margin
}

# Spare flops are held once the tree and the chains stand.
spares_hold 1

# repair
# Setup repair aims at the recovery margin. From below that margin the
# recovery is taken back whole (release 1.2: 25.0 ps against 30 ps), and the
# global route step then moved 2,447 cells to another threshold.
repair_design
repair_timing -setup -setup_margin $recover_margin_placed

# Slack beyond the recovery margin goes to leakage before hold is repaired,
# so that short paths are first padded by slower RVT cells, not by buffers.
repair_timing -recover_power 100 -setup_margin $recover_margin_placed
# Hold repair may take the delay cells, which the other repairs keep off.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

placed_timing_report $build_dir/cts
clock_summary $build_dir/cts clk

write_db $build_dir/cts/obe_slice.odb
