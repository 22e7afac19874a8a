# Book slice layout settings from the clock tree to the GDS, by stage

# clock tree and repair
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 45
set macro_clock_pins {wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Hold is repaired with 14 ps to spare: the slice met hold by 5.1 ps alone at
# FF with 6 ps, and flat timing with the top's clock drivers reads hold
# inside a block a few picoseconds worse than the block alone. With the
# register files fed at the registers' median arrival, routing took 8 ps
# from a scan hop repaired to 10 ps at the tree step (sign-off then read
# +0.03 ps in the base and -0.14 ps in the ECO slice).
set hold_margin 14

# The shift mode gives the inputs no hold budget, against 30 ps in function,
# and the flops' D inputs keep their hold checks while they shift.
set shift_sdc_lines {{set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]}}

# routing
set route_thread_count 8
set route_top_layer M5
set route_time_limit 3600

# ECO
set eco_setup_margin 0
# Setup that the new logic leaves short is taken back by moving base cells
# on the short paths to SLVT, whose masters have the same outline and pins,
# so nothing moves and no wire changes. Before routing the wires are
# estimated, and routing then cost the ECO about 8 ps, so that round aims
# 15 ps above zero; the round on the routed, extracted wires aims 8 ps above,
# since the flow's extraction read the ECO's worst path 4.9 ps worse than
# sign-off did.
set eco_vt_margin_placed 15
set eco_vt_margin_routed 8

# finish
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
