# Options that the layout tool adds to OpenROAD's commands. The make include
# names a file that replaces these defaults.

set clock_tree_options {}
set route_options {}
set hold_repair_options {}

# Repairs keep to the limits that sign-off checks. A tool that also cures
# other hazards turns those cures off here.
proc repair_limits_only {} {}

# Plain OpenROAD times extracted wires only once they are read back.
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
