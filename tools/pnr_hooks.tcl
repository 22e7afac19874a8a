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
