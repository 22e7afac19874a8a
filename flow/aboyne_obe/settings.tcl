# Top level layout settings, by stage

set design aboyne_obe
set netlist build/aboyne_obe/synth/aboyne_obe.v
set sdc constraints/aboyne_obe_func.sdc
set build_dir build/aboyne_obe
set slice_dir build/obe_slice/abstract
set thread_count 4

# overrides for a trial run
foreach name {netlist sdc build_dir slice_dir} {
  if {[info exists ::env(TOP_[string toupper $name])]} {
    set $name $::env(TOP_[string toupper $name])
  }
}

set macro_masters {fakeram7_2048x39 obe_slice}
set macro_views [dict create obe_slice [dict create lef $slice_dir/obe_slice.lef \
  lib [dict create SS $slice_dir/obe_slice_SS.lib TT $slice_dir/obe_slice_TT.lib FF $slice_dir/obe_slice_FF.lib]]]

# floorplan
set site_name asap7sc7p5t
set core_margin 1.08
set south_strip 15.0
set parser_width 20.0
set bank_channel 14.0
set bank_gap 4.0
set dispatch_width 20.0
set slice_channel 10.0
set merge_width 15.0
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set table_master fakeram7_2048x39
set slice_master obe_slice
set table_orients {MY R0 MY R0}
set south_slice_orient MX
set north_slice_orient R0
set pin_layer_hor M4
set pin_layer_ver M5
set pin_sides {west {feed_*} east {trig_*} south {clk rst_n reg_* scan_en test_mode scan_in* scan_out*}}
set clock_port clk
set clock_pin_span 6.0
set handshake_pins {feed_tvalid feed_tready}
set handshake_pin_span 6.0
set trigger_pin_span 40.0
set channel_min 12.0
set shared_channel_min 14.0
set pin_edge_masters {fakeram7_2048x39}
set array_master obe_slice
set array_channel_max 10.0
set macro_count 8
set macro_orients {fakeram7_2048x39 {R0 MY} obe_slice {R0 MX}}

# power grid
set rail_width 0.018
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5
set mesh_width 2.0
# rows of cuts in an M5 to M8 stack: 8 rows at 78 nm give 578 nm, under
# the 640 nm that M6 and M7 landings may be tall
set stack_rows 8
set landing_pitch_max 6.4
set column_pair_pitch 10.0
set column_pair_distance 3.0
set bump_pitch 20.0
set bump_first 10.0

# scan
set scan_chain_clocks {clk {16 17 18 19 20 21 22} reg_clk {23}}
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
set scan_skip {}
set scan_last_avoid {*stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_L

# spare cells
# The top's logic lies in strips between the macros, so grid points move to
# the nearest strip, and a point within 30 um of another cluster is dropped.
# Six more stand beside the parser, the dispatcher and the register port,
# whose flops take reg_clk. Clusters of 16 as in the slice: 14 clusters,
# 224 cells or 1.8% of the placed top.
set spare_kinds {inv 2 buf 1 nand2 2 nor2 2 aoi21 1 oai21 1 aoi22 1 ao22 1 xor2 1 xnor2 1 delay 1 flop 1}
set spare_grid {4 2}
set spare_spacing 30.0
set spare_halo 3.0
set spare_keep_out {}
set spare_clock clk
set spare_near {u_parser.* 2 clk u_dispatch.* 2 clk u_regif.* 2 reg_clk}

# placement
set signal_layers M2-M7
set top_signal_layer M7
set clock_layers M4-M7
set setup_margin 0
set route_adjustment 0.25
set place_density 0.5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# A speed grade's own settings follow the base's. TOP_GRADE names the grade, and
# without it every stage keeps the base's layout.
if {[info exists ::env(TOP_GRADE)]} {
  source flow/aboyne_obe/$::env(TOP_GRADE)_settings.tcl
}
