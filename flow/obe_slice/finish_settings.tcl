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
# Hold is repaired with 6 ps to spare. Sign-off at FF read the worst hold
# 1.4 ps below the global route step in release 1.0.1 (14.0 to 12.6 ps) and
# 3.4 ps below it on the first layout with RVT (5.4 to 2.0 ps), so 6 ps
# covers the larger difference with 2.6 ps to spare.
set hold_margin 6

# The RVT delay cells pad a short path with one cell where BUFx2 takes two or
# three. The platform's don't-use patterns bar them (*xp*) from every other repair.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Leakage takes the setup slack beyond these margins, on placed wires after
# the tree and on global routes. Sign-off read setup 11.9 ps better than the
# global route step, and flat timing read the slice's paths 13.4 ps worse
# than the slice alone, so 10 ps at global route leaves flat timing about
# 8 ps. The tree step keeps 30 ps for what global routing costs.
set recover_margin_placed 30
set recover_margin_routed 10

# Once routed and extracted, SLVT cells whose paths keep 25 ps of setup
# slack go to LVT. Both ECO revisions are built on this layout with its
# cells' thresholds held, and each cost up to 18 ps on base paths that this
# recovery had left at 15 ps (a slew buffer on the trigger FIFO's reserve
# count into head_class went from 109 to 125 ps beside the second ECO's new
# wires), so 25 ps leaves them room.
set recover_margin_extracted 25
set recover_skip {clkbuf* clkinv* clkload* spare_* ICG*}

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
# estimated, and routing cost the ECO 8 ps in release 1.1 and 13 ps on the
# release 1.2.1 base, where a macro read path into acc_result[0] then kept
# 3.1 ps in flat timing and the second ECO took 5.6 ps more. So that round
# aims 25 ps above zero; the round on the routed, extracted wires aims 8 ps
# above, since the flow's extraction read the ECO's worst path 4.9 ps worse
# than sign-off did.
set eco_vt_margin_placed 25
set eco_vt_margin_routed 8
# The changed nets are routed beside the held wires of all others on the
# layers of the base route.
set held_route_layers $signal_layers
set held_clock_layers $clock_layers
# Where held wires shut in a pin, the nearest held net on the lower layers
# is released and routed whole. So is a held net that a violation left by
# the route names, or else the one nearest to it within the margin (um),
# for a few rounds and up to the limit in nets.
set release_layers {M1 M2 M3}
set release_bin 1.0
set release_margin 0.5
set release_rounds 8
set release_limit 120

# finish
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# A speed grade's own settings follow the base's. SLICE_GRADE names the grade, and
# without it every stage keeps the base's layout.
if {[info exists ::env(SLICE_GRADE)]} {
  source flow/obe_slice/$::env(SLICE_GRADE)_finish_settings.tcl
}
