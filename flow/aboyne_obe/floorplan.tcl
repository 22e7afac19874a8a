# Top floorplan: outline, order table macros, slice array, taps and pins

source flow/aboyne_obe/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_verilog $netlist
link_design $design
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [[ord::get_db] findMaster $table_master]
set slice [[ord::get_db] findMaster $slice_master]
set ram_width [expr {double([$table getWidth]) / $dbu}]
set ram_height [expr {double([$table getHeight]) / $dbu}]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Columns from west to east: parser, two mirrored pairs of table banks with
# their bank logic in the channel of each pair, dispatcher, the two columns of
# the slice array, and the trigger merge on the east edge.
set pair_width [expr {2 * $ram_width + $bank_channel}]
set array_width [expr {2 * $slice_width + $slice_channel}]
set array_height [expr {2 * $slice_height + $slice_channel}]
set core_width [expr {$parser_width + 2 * $pair_width + $bank_gap + $dispatch_width + $array_width + $merge_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil(($south_strip + $array_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_grid {value} {
  global dbu
  return [expr {round($value * $dbu) / double($dbu)}]
}

# order table banks, by bank number from west to east
set array_low [expr {$core_margin + $south_strip}]
set ram_y [on_grid [expr {$array_low + ($core_height - $south_strip - $ram_height) / 2}]]
set x [expr {$core_margin + $parser_width}]
set lefts {}
foreach pair {0 1} {
  lappend lefts $x [expr {$x + $ram_width + $bank_channel}]
  set x [expr {$x + $pair_width + $bank_gap}]
}
foreach name [instances_of $table_master] left $lefts orient $table_orients {
  place_macro -macro_name $name -location [list [on_grid $left] $ram_y] -orientation $orient -exact
}

# Slices 0 and 1 form the west column, 2 and 3 the east column, south first.
# The south row is mirrored, so that all four clock and scan pin groups face
# the channel between the rows, where the clock trunk ends.
set array_left [expr {$core_margin + $parser_width + 2 * $pair_width + $bank_gap + $dispatch_width}]
set north_low [expr {$array_low + $slice_height + $slice_channel}]
foreach name [instances_of $slice_master] index {0 1 2 3} {
  set left [expr {$array_left + ($index / 2) * ($slice_width + $slice_channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list [on_grid $left] [on_grid $array_low]] -orientation $south_slice_orient -exact
  } else {
    place_macro -macro_name $name -location [list [on_grid $left] [on_grid $north_low]] -orientation $north_slice_orient -exact
  }
}

# The router reaches macro pins only on the tracks of their layer, so each
# macro moves by less than a track pitch, down or west, until its pins on
# horizontal layers lie on horizontal tracks and those on vertical layers on
# vertical tracks.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shift [dict create HORIZONTAL 0 VERTICAL 0]
  set seen {}
  foreach iterm [$inst getITerms] {
    set mpins [[$iterm getMTerm] getMPins]
    if {[$iterm getSigType] ne "SIGNAL" || [llength $mpins] == 0} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set direction [$layer getDirection]
    if {$direction in $seen} {
      continue
    }
    lappend seen $direction
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {$direction eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict set shift $direction [expr {-(($centre - $origin) % $step)}]
  }
  set dx [dict get $shift VERTICAL]
  set dy [dict get $shift HORIZONTAL]
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    puts "floorplan: [$inst getName] moved [expr {double($dx) / $dbu}] um, [expr {double($dy) / $dbu}] um onto the tracks"
  }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source flow/aboyne_obe/pins.tcl

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/aboyne_obe.odb
write_def $build_dir/floorplan/aboyne_obe.def
