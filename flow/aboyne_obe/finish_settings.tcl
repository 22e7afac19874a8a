# Top layout settings from the clock tree to the GDS, by stage

# The routed slice's views replace those written at its placement. The ECO
# revision's top names its slice's views in the environment.
set slice_dir build/obe_slice/views
if {[info exists ::env(TOP_SLICE_DIR)]} {
  set slice_dir $::env(TOP_SLICE_DIR)
}
set macro_views [dict create obe_slice [dict create lef $slice_dir/obe_slice.lef \
  lib [dict create SS $slice_dir/obe_slice_SS.lib TT $slice_dir/obe_slice_TT.lib FF $slice_dir/obe_slice_FF.lib]]]

# clock tree and repair
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 45
set macro_clock_pins {clk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Hold is repaired with 16 ps to spare: flat timing with
# the slices' own trees read hold at the top's scan inputs up to 13 ps worse
# than the top alone, since the ports count from another mean arrival.
set hold_margin 16

# The layout steps also time what the shift mode holds tighter. There the
# resets are plain inputs with no hold budget, and their removal is checked.
set layout_sdc_drop [list "*set_case_analysis*$scan_enable*" "*set_false_path -hold -from*rst_n*"]
# The scan inputs take 8 ps more hold in the layout steps alone: with the
# slices' register files clocked at the registers' median, flat timing read
# hold from scan_in[21] 15 ps worse than the top alone, 1.2 ps short.
set layout_sdc_lines [list "set_false_path -from \[get_ports $scan_enable\]" \
  {set_input_delay {*}$core -min 0 [get_ports rst_n]} \
  {set_input_delay {*}$port -min 0 [get_ports reg_rst_n]} \
  {for {set chain 0} {$chain < 23} {incr chain} {set_input_delay {*}$core -min -8 [get_ports [format {scan_in[%d]} $chain]]}} \
  {set_input_delay {*}$port -min -8 [get_ports {scan_in[23]}]}]

# routing
set slice_cover_layer M6
set route_thread_count 8
set route_top_layer M7
set route_time_limit 3600

# finish
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
