# Book slice pin sides, placed again once the cells stand

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_core [$pin_block getCoreArea]
set pin_die [$pin_block getDieArea]
set ladder_height [expr {double([[[ord::get_db] findMaster $ladder_master] getHeight]) / $pin_dbu}]
set band_low [expr {double([$pin_core yMin]) / $pin_dbu + $ladder_height}]
set band_high [expr {double([$pin_core yMax]) / $pin_dbu - $ladder_height}]
set die_middle [expr {double([$pin_die xMin] + [$pin_die xMax]) / 2 / $pin_dbu}]
set south_low [expr {$die_middle - $south_pin_span / 2}]
set south_high [expr {$die_middle + $south_pin_span / 2}]

set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides west]] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides east]] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides south]] -region bottom:$south_low-$south_high
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks
