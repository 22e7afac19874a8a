# Book slice, 1.15 GHz grade, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 869 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The ladder macros have a typical view only, so they take 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# boundary budgets
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 30 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The chain ends leave through the top's ports, whose budget of 470 ps comes
# after the top's wire and buffers (52 ps on the release 1.2.1 top) and counts
# from the mean arrival over every register, about 28 ps before the slice's own.
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
