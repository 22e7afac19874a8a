# Order book engine top level, 1.15 GHz grade, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 869 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The order-table macros have a typical view only, so they take 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# feed, triggers and test ports on the core clock
set core [at_mean_arrival clk]
set core_inputs [get_ports {feed_tvalid feed_tdata[*] trig_ready scan_en test_mode}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs [get_ports [format {scan_in[%d]} $chain]]
}
set_input_delay {*}$core -max 425 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {feed_tready trig_valid trig_data[*]}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_output_delay {*}$core -max 470 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port, 40% of reg_clk, and the register port's scan chain
set port [at_mean_arrival reg_clk]
set_input_delay {*}$port -max 1600 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max 425 [get_ports {scan_in[23]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$port -max 470 [get_ports {scan_out[23]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[23]}]

# Both resets are asserted at any time and reach only the asynchronous pins of
# synchronizers, so their assertion is bounded to one period of their clock and
# has no removal check. Release is timed after the synchronizer. The timer
# traces a clear pin on to the flop's output only when told to, and the bound
# must also hold through the synchronized reset into feed_tready, trig_valid
# and reg_ack, which fall with it, less their output delay.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 869 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The register port crosses between clk and reg_clk through two-flop
# synchronizers on its handshake and held words that they qualify. Every path
# between the clocks is bounded to one core period and has no hold check.
set_max_delay 869 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 869 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
