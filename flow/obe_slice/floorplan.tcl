# Book slice floorplan: outline, ladder macros, taps and pins

source flow/obe_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count $thread_count

read_verilog $netlist
link_design $design
read_sdc $sdc

# outline from the netlist's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

set ladder [[ord::get_db] findMaster $ladder_master]
set macro_width [expr {double([$ladder getWidth]) / $dbu}]
set macro_height [expr {double([$ladder getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The macro rows and the band set the height, and the width follows the area.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil((2 * $macro_height + $band_height) / $row_height) * $row_height}]
if {$core_width eq ""} {
  set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ladder macros
# Instruments 0 to 3 form the south row and 4 to 7 the north row, west to east.
# Every pin edge faces west into a channel of its own. The south row is
# mirrored so that the read data pins of both rows face the middle band.
# Each macro is shifted onto the strap lattice so that two strap pairs cross
# it clear of its edges, and the column pitch is a whole number of strap pitches.
set macros [lsort -dictionary [lmap inst $macros {$inst getName}]]
set columns [expr {[llength $macros] / 2}]
set row_span [expr {$columns * $column_pitch}]
set west_width [expr {($core_width - $row_span) * $west_share}]
set south_y $core_margin
set north_y [expr {$core_margin + $core_height - $macro_height}]
set strap_origin [expr {$core_margin + $strap_offset}]
set pair_span [expr {2 * $strap_width + $strap_spacing}]
set strap_inset [expr {($macro_width - $strap_pitch - $pair_span) / 2 + $strap_width / 2}]
foreach name $macros index [lsearch -all $macros *] {
  set column [expr {$index % $columns}]
  set x [expr {$core_margin + $west_width + $column * $column_pitch + ($column_pitch - $macro_width)}]
  set x [expr {$strap_origin + round(($x + $strap_inset - $strap_origin) / $strap_pitch) * $strap_pitch - $strap_inset}]
  set x [expr {round($x * $dbu) / double($dbu)}]
  if {$index < $columns} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation $south_row_orient -exact
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation $north_row_orient -exact
  }
}

# The router reaches macro pins only on the tracks of their layer. At the
# fixed core height the north row's pins fall 6 nm off the M4 tracks, so a
# macro whose pins are off moves onto the nearest track that keeps it inside.
set pin_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer_hor]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step
set core_box [$block getCoreArea]
foreach name $macros {
  set inst [$block findInst $name]
  set pin [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}}] 0]
  set box [$pin getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
  if {$offset == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set shift [expr {[[$inst getBBox] yMin] - $offset >= [$core_box yMin] ? -$offset : $track_step - $offset}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
  puts "floorplan: $name moved [expr {double($shift) / $dbu}] um onto the $pin_layer_hor tracks"
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source flow/obe_slice/pins.tcl

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/obe_slice.odb
write_def $build_dir/floorplan/obe_slice.def
