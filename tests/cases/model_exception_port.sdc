# Bad case of check-model-exceptions, appended to the top's functional
# constraints: an exception with -to whose path ends at an output port, so
# the timing model, which leaves such exceptions out, would time that arc
# without it.
set_false_path -setup -to [get_ports trig_valid]
