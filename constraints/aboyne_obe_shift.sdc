# Order book engine top level, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# The tester holds scan shift and the reset bypass on for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The order-table macros have a typical view only, so they take 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# tester drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# tester budgets on the core clock, 40% of the shift period
# With the synchronizers bypassed, rst_n is a plain input of the core clock.
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n feed_tvalid feed_tdata[*] trig_ready scan_en test_mode}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs [get_ports [format {scan_in[%d]} $chain]]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {feed_tready trig_valid trig_data[*]}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# The bypass passes rst_n while test_mode is 1, so the core reset
# synchronizer's flops reach nothing but each other in this mode, and their
# removal from rst_n has no hold check. make check-reset-bypass shows that the
# timer finds no other path out of them here.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.stage*/RESETN}]

# tester budgets on the register port clock
set port [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[23]}]
set_input_delay {*}$port -max 4000 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[23]}]
set_output_delay {*}$port -max 4000 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

# Every chain stays inside one clock, so paths between the two shift clocks
# are functional crossings only. They are bounded to one shift period and
# have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
