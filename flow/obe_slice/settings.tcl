# Book slice layout settings, by stage

set design obe_slice
set netlist build/obe_slice/synth/obe_slice.v
set sdc constraints/obe_slice_func.sdc
set build_dir build/obe_slice
set macro_masters {fakeregfile_128x64}
set macro_views {}
set thread_count 4

# The outline is frozen with the RTL: the core is 138.56 um wide (die
# 140.72 x 97.47 um), the width that 54% utilization gave the frozen netlist,
# counting macros. A later netlist change moves the utilization, not the
# outline. An empty core width derives it from the cell area again. The
# environment can override these for a trial run.
set core_width 138.56
foreach name {netlist sdc build_dir core_width} {
  if {[info exists ::env(SLICE_[string toupper $name])]} {
    set $name $::env(SLICE_[string toupper $name])
  }
}

# floorplan
set site_name asap7sc7p5t
set utilization 0.54
set core_margin 1.08
set band_height 28.0
set column_pitch 21.6
set west_share 0.5
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set ladder_master fakeregfile_128x64
set south_row_orient MX
set north_row_orient R0
set pin_layer_hor M4
set pin_layer_ver M5
set pin_sides {west {op_* cfg_*} east {trig_*} south {clk rst_n scan_en test_mode scan_in* scan_out*}}
set south_pin_span 12.0
set channel_min 12.0
set shared_channel_min 24.0
set pin_edge_masters {fakeregfile_128x64}
set macro_count 8
set macro_orients {fakeregfile_128x64 {R0 MX}}
set utilization_tolerance 3.0
set eco_anchor {u_level_pipe.acc_result*}
set eco_box 20.0
set eco_room 60.0

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# scan
set scan_chain_clocks {clk {0 1 2 3}}
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
set scan_skip {}
set scan_last_avoid {}
set scan_out_buffer BUFx2_ASAP7_75t_L

# spare cells
# A cluster of 16 (tie cell included) on a 5 x 3 grid and seven more beside
# the accumulate loop, the register block and trigger evaluation: 22
# clusters, 352 cells or 1.3% of the placed slice. Points keep 4 um off the
# macros, whose west edges carry every pin, and out of the band in front of
# macro columns 0 and 1, where global route overflows (die frame, um).
set spare_kinds {inv 2 buf 1 nand2 2 nor2 2 aoi21 1 oai21 1 aoi22 1 ao22 1 xor2 1 xnor2 1 delay 1 flop 1}
set spare_grid {5 3}
set spare_spacing 12.0
set spare_halo 4.0
set spare_keep_out {{34.77 33.63 49.02 63.84} {58.71 33.63 72.96 63.27}}
set spare_clock clk
set spare_near {u_level_pipe.acc_* 3 clk u_cfg.* 2 clk u_trigger_eval.* 2 clk}

# placement
set signal_layers M2-M5
set top_signal_layer M5
set clock_layers M4-M5
set setup_margin 0
set route_adjustment 0.25
# layer by layer after the common value, none in the base
set route_layer_adjustments {}
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# A speed grade's own settings follow the base's. SLICE_GRADE names the grade, and
# without it every stage keeps the base's layout.
if {[info exists ::env(SLICE_GRADE)]} {
  source flow/obe_slice/$::env(SLICE_GRADE)_settings.tcl
}
