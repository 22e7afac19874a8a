# Top clock trees, then setup and hold repair at the slow and fast corners

source flow/aboyne_obe/settings.tcl
source flow/aboyne_obe/finish_settings.tcl
source flow/common/corners.tcl
source flow/common/sdc_copy.tcl
source flow/common/clock.tcl
source flow/common/report.tcl
source flow/common/hooks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
set_thread_count $thread_count

read_db $build_dir/stitch/aboyne_obe.odb
file mkdir $build_dir/cts
set flow_sdc [sdc_copy $sdc $build_dir/cts/flow.sdc $layout_sdc_drop $layout_sdc_lines]
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
repair_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate is far above M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer

# Every port that switches gets a buffer of its own.
buffer_ports -inputs -outputs

# trees
# The order table's macros join the register tree afterwards, as in the
# slice. The slices stay on the tree, which balances them by the insertion
# delay of their timing views.
set table_clocks {}
foreach pair [detach_macro_clocks $macro_clock_pins] {
  lassign $pair iterm net
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    $iterm connect $net
  } else {
    lappend table_clocks $pair
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}$clock_tree_options
attach_macro_clocks $table_clocks $macro_clock_buffer

# The slices' registers arrive earlier than the top's own, so one buffer at
# each slice's clock pin moves them toward the top's and narrows the skew
# over the block.
if {$slice_clock_delay_cell ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      insert_buffer -buffer_cell $slice_clock_delay_cell -load_pins [get_pins [$inst getName]/clk] \
        -buffer_name clkbuf_[$inst getName] -net_name clknet_[$inst getName]
    }
  }
}

# Port budgets follow the trees' mean arrival once they stand.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "trees only: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# Chains were stitched by location before the trees stood. Hops across clock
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
repair_design
repair_timing -setup -setup_margin $setup_margin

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

write_db $build_dir/cts/aboyne_obe.odb
