# Book slice power grid: M1 and M2 rails, M5 straps over rows and macros

source flow/obe_slice/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan/obe_slice.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps are the slice's supply pins. The top lands on them from M8.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ladder macros, M4 supply bars under the straps
define_pdn_grid -name ladders -macro -cells $ladder_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ladders -layers [list M4 $strap_layer]

pdngen

file mkdir $build_dir/pdn
write_db $build_dir/pdn/obe_slice.odb
write_def $build_dir/pdn/obe_slice.def
