# Deliberately bad constraints for the landing gate: the outputs have no
# delay, so they are unconstrained, and one exception names no port.
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 400 -clock clk [all_inputs -no_clocks]
set_false_path -from [get_ports no_such_port]
