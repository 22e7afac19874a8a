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
# The slices' registers arrive about 30 ps before the top's own. With the
# merge's eight-entry buffers the top's deepest gated branches reach 567 ps at
# SS, 101.8 ps after the slices' earliest register, over the block's limit
# of 100 ps. A buffer at each slice's clock pin takes the slices that much
# later.
set slice_clock_delay_cell BUFx4_ASAP7_75t_L
# Hold is repaired with 5 ps to spare up to global routing. Sign-off at FF
# read the worst hold 1.1 ps below the global route step in release 1.0.1
# (16.0 to 14.9 ps) and 4.3 ps below it on a layout with RVT (5.3 to 1.0 ps).
# Ports where flat timing reads hold worse than the top alone get that
# difference below.
set hold_margin 5

# The detailed router can still lengthen a short path: in release 1.2 it took
# a register-port scan hop from 5.1 ps at global route to -5.7 ps at sign-off.
# So hold is repaired once more on the routed, extracted wires. On the
# release 1.2 top this stage read the worst hold at 10.9 ps where sign-off
# read 9.1 ps, so 4 ps here leaves sign-off about 2 ps.
set routed_hold_margin 4

# The RVT delay cells pad a short path with one cell where BUFx2 takes two or
# three. The platform's don't-use patterns bar them (*xp*) from every other repair.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Leakage takes the setup slack beyond these margins, on placed wires after
# the tree and on global routes. In release 1.0.1 sign-off read setup
# 10.3 ps better than the global route step, and flat timing read the worst
# path from a slice into the top at 22.1 ps, 18.3 ps under the top's own
# 40.4 ps. So 15 ps at global route leaves flat timing about 7 ps. The tree
# step keeps 30 ps for what global routing costs.
set recover_margin_placed 30
set recover_margin_routed 15

# The layout steps also time what the shift mode holds tighter. There the
# resets are plain inputs with no hold budget, and their removal is checked
# but at the core reset synchronizer, which the bypass leaves unobserved.
# Hold delay in front of its clear pins would sit on the bound from rst_n to
# feed_tready and trig_valid.
set layout_sdc_drop [list "*set_case_analysis*$scan_enable*" "*set_false_path -hold -from*rst_n*"]
# The inputs on the core clock take 19 ps more hold in the layout steps.
# Flat timing counts their budgets from the mean arrival over the slices'
# registers too, and on the first layout with RVT it read hold from every one
# of them 16.7 to 16.9 ps worse than the top alone (feed_tvalid -2.5 ps flat),
# and 2.1 ps allow for the next layout. The register port's inputs read the
# same in both (make check-port-hold).
# The scan outputs 0 to 15 pass each slice's chain end straight to a top
# port, and take 70 ps more setup in the layout steps. Flat timing takes
# their budget from a register nearest the mean over the slices' registers
# too, and in release 1.2 it read them up to 19.6 ps worse than the top alone
# (make check-port-setup); the ECO revisions lost 18.8 and 21.8 ps more on
# scan_out[10] where that register sat in another slice and shared less of
# the tree. The top alone then left a 114 um wire on scan_out[10] unbuffered,
# 213 ps from the slice's pin to the port. The rest allows for the next layout.
set layout_sdc_lines [list "set_false_path -from \[get_ports $scan_enable\]" \
  {set_input_delay {*}$core -min 0 [get_ports rst_n]} \
  {set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.stage*/RESETN}]} \
  {set_input_delay {*}$port -min 0 [get_ports reg_rst_n]} \
  {set_input_delay {*}$core -min -19 [get_ports {feed_tvalid feed_tdata[*] trig_ready}]} \
  {for {set chain 0} {$chain < 23} {incr chain} {set_input_delay {*}$core -min -19 [get_ports [format {scan_in[%d]} $chain]]}} \
  {for {set chain 0} {$chain < 16} {incr chain} {set_output_delay {*}$core -max 540 [get_ports [format {scan_out[%d]} $chain]]}}]

# routing
set slice_cover_layer M6
set route_thread_count 8
set route_top_layer M7
set route_time_limit 3600

# finish
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# A speed grade's own settings follow the base's. TOP_GRADE names the grade, and
# without it every stage keeps the base's layout.
if {[info exists ::env(TOP_GRADE)]} {
  source flow/aboyne_obe/$::env(TOP_GRADE)_finish_settings.tcl
}
