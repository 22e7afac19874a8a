# laypnr's own options for the layout stages in flow/

# The tree builder spends skew on timing unless a bound is given.
if {[info exists clock_max_skew]} {
  set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
}

# Detailed routing stops with violations left after this many seconds.
if {[info exists route_time_limit]} {
  set route_options [list -droute_time_limit $route_time_limit]
}

proc extract_for_timing {rules spef} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# The repairs also cure nets that switching neighbours could throw, which no
# sign-off check asks for. At the top they buffered the 2,732 nets that run
# into or over the slices (RSZ-9972), with 3,524 buffers at global route.
proc repair_limits_only {} {
  set_signoff_parts -noise_cures 0
}

# Hold repair pads by default also the ends that meet the margin narrowly:
# with one end under the margin, 1,208 buffers went into the top's global
# route step. Only the ends that miss the margin are repaired.
set hold_repair_options {-hold_missed_only}
