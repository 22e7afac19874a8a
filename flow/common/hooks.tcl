# Options that the layout tool adds to OpenROAD's commands. The make include
# names a file that replaces these defaults.

set clock_tree_options {}
set route_options {}

# Plain OpenROAD times extracted wires only once they are read back.
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
