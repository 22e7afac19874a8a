# Top pin sides, placed again once the cells stand: the clock at the
# southwest corner, the triggers between the east slices' trigger pins,
# the feed along the west edge and the rest along the south edge.

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_core [$pin_block getCoreArea]
set slice_boxes {}
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set east_column [lsort -integer -index 1 [lsearch -all -inline -index 2 $slice_boxes [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 2}]]]]
set trigger_middle [expr {double([lindex $east_column 0 3] + [lindex $east_column 1 1]) / 2 / $pin_dbu}]
set trigger_low [expr {$trigger_middle - $trigger_pin_span / 2}]
set trigger_high [expr {$trigger_middle + $trigger_pin_span / 2}]
set clock_low [expr {double([$pin_core xMin]) / $pin_dbu}]
set clock_high [expr {$clock_low + $clock_pin_span}]
set south_high [expr {double([lindex $east_column 0 2]) / $pin_dbu}]
set south_others [lsearch -all -inline -not -exact [dict get $pin_sides south] $clock_port]
set west_low [expr {double([$pin_core yMin]) / $pin_dbu}]
set west_high [expr {$west_low + $handshake_pin_span}]
set west_top [expr {double([[$pin_block getDieArea] yMax]) / $pin_dbu}]
set feed_others [lmap port [get_ports [dict get $pin_sides west]] {
  expr {[lsearch -exact $handshake_pins [get_full_name $port]] < 0 ? [get_full_name $port] : [continue]}
}]

set_io_pin_constraint -pin_names [get_ports $clock_port] -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names [get_ports $south_others] -region bottom:$clock_high-$south_high
# The feed handshake is forced low by the core reset, which enters on the
# south edge, so it takes the south end of the west edge.
set_io_pin_constraint -pin_names [get_ports $handshake_pins] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [get_ports $feed_others] -region left:$west_high-$west_top
set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides east]] -region right:$trigger_low-$trigger_high
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks
