# Routing of a list of nets beside the held wires of every other net, from a DEF

foreach settings $::env(HELD_SETTINGS) {
  source $settings
}
source flow/common/hooks.tcl
set def_file $::env(HELD_DEF)
set net_file $::env(HELD_NETS)
set out_dir $::env(HELD_DIR)
if {![info exists platform_dir]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
# A metal-only change can keep to fewer layers (HELD_LAYERS=M2-M3), and the
# clock nets then keep to them too.
set route_layers $held_route_layers
set route_clock_layers $held_clock_layers
if {[info exists ::env(HELD_LAYERS)]} {
  set route_layers $::env(HELD_LAYERS)
  set route_clock_layers $::env(HELD_LAYERS)
}
# A metal-only change keeps to its own layers and release settings.
if {[info exists ::env(HELD_METAL)]} {
  set route_layers $metal_route_layers
  set route_clock_layers $metal_route_layers
  set release_rounds $metal_release_rounds
  set release_margin $metal_release_margin
}
set_thread_count $thread_count
file mkdir $out_dir

# The database file crashes this session, so the layout is read from the DEF.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef [expr {[dict exists $macro_views $macro] ? [dict get $macro_views $macro lef] : "$platform_dir/lef/$macro.lef"}]
}
read_def $def_file
set block [ord::get_db_block]

# the nets to route, each with its kind
set listed [dict create]
set stream [open $net_file]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name kind
  if {[llength $line] != 2 || $kind ni {new lost gained}} {
    error "held route: cannot read the line '$line' of $net_file"
  }
  if {[$block findNet $name] eq "NULL"} {
    error "held route: no net $name in $def_file"
  }
  dict set listed $name $kind
}
close $stream

# Every other net is made special, with each shape of its wires, patches
# included, copied as a special box, so the router keeps to it and moves
# none of it. A net that gained pins keeps its wires, and the router adds
# the new branch, though it may move some of the old wires too.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
# Nets with a shape on a layer that the route may not use stay held, so
# that a metal-only change leaves those layers as they are.
set route_layer_names {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq [lindex [split $route_layers -] 0]} {
    set inside 1
  }
  if {$inside} {
    lappend route_layer_names [$layer getName]
  }
  if {[$layer getName] eq [lindex [split $route_layers -] 1]} {
    break
  }
}
set fixed_nets [dict create]

proc shape_outside {shape} {
  global route_layer_names
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    set layers [expr {$via eq "NULL" ? {} : [lmap box [$via getBoxes] {[$box getTechLayer] getName}]}]
  } else {
    set layers [list [[$shape getTechLayer] getName]]
  }
  foreach layer $layers {
    if {$layer ni $route_layer_names && $layer ne "M1" && $layer ne "V1"} {
      return 1
    }
  }
  return 0
}

set held 0
set held_shapes 0
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {round($release_bin * $dbu)}]
set near_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
      if {[shape_outside $shape]} {
        dict set fixed_nets [$net getName] 1
      }
      if {[$shape isVia] || [lsearch -exact $release_layers [[$shape getTechLayer] getName]] >= 0} {
        for {set column [expr {[$shape xMin] / $bin_size}]} {$column <= [$shape xMax] / $bin_size} {incr column} {
          for {set row [expr {[$shape yMin] / $bin_size}]} {$row <= [$shape yMax] / $bin_size} {incr row} {
            dict set near_pins $column,$row [$net getName] 1
          }
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held route: $held nets held with $held_shapes shapes, [dict size $listed] nets to route"

# Distance from a point to the nearest shape of a held net, in database units
proc held_distance {net x y} {
  set nearest inf
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
  }
  return $nearest
}

# The held net nearest to a pin that the router cannot reach is released
# and routed whole, and the route starts again. So are the held nets that
# the violations of a route name or come near, for a few rounds. A clock
# net is released only where a violation names it.
proc release_nearest {inst_name pin_name} {
  global listed near_pins bin_size
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  for {set column [expr {$x / $bin_size - 1}]} {$column <= $x / $bin_size + 1} {incr column} {
    for {set row [expr {$y / $bin_size - 1}]} {$row <= $y / $bin_size + 1} {incr row} {
      if {![dict exists $near_pins $column,$row]} {
        continue
      }
      foreach name [dict keys [dict get $near_pins $column,$row]] {
        if {![releasable $name SIGNAL]} {
          continue
        }
        set distance [held_distance [$block findNet $name] $x $y]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "held route: no held net near $inst_name/$pin_name to release"
  }
  release_net $best "$inst_name/$pin_name, [format %.3f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um off"
}

proc release_net {name reason} {
  global listed
  set net [[ord::get_db_block] findNet $name]
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  dict set listed $name released
  puts "held route: $name released for $reason"
}

# Held nets that a marker of the router's report names, or else the signal
# net nearest to its box on the lower layers, within the margin
proc held_in_markers {report_file margin} {
  global listed near_pins bin_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  set stream [open $report_file]
  set sources {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set held {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [releasable $name {SIGNAL CLOCK}]} {
        lappend held $name
      }
    }
    if {$held eq ""} {
      set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
      set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
      set best_distance [expr {$margin * $dbu + hypot($x2 - $x1, $y2 - $y1) / 2 * $dbu}]
      set span [expr {int(ceil($best_distance / $bin_size))}]
      for {set column [expr {$x / $bin_size - $span}]} {$column <= $x / $bin_size + $span} {incr column} {
        for {set row [expr {$y / $bin_size - $span}]} {$row <= $y / $bin_size + $span} {incr row} {
          if {![dict exists $near_pins $column,$row]} {
            continue
          }
          foreach name [dict keys [dict get $near_pins $column,$row]] {
            if {![releasable $name SIGNAL]} {
              continue
            }
            set distance [held_distance [$block findNet $name] $x $y]
            if {$distance <= $best_distance} {
              set held [list $name]
              set best_distance $distance
            }
          }
        }
      }
    }
    foreach name $held {
      dict set names $name 1
    }
    set sources {}
  }
  close $stream
  return [dict keys $names]
}

# Nets that kept their old wires, where a marker names routed nets alone
proc kept_in_markers {report_file} {
  global listed
  set names [dict create]
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set routed {}
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name] || ![dict exists $listed $name]} {
        set routed {}
        break
      }
      lappend routed $name
    }
    foreach name $routed {
      if {[dict get $listed $name] eq "gained"} {
        dict set names $name 1
      }
    }
  }
  close $stream
  return [dict keys $names]
}

proc releasable {name types} {
  global listed fixed_nets
  set net [[ord::get_db_block] findNet $name]
  return [expr {![dict exists $listed $name] && ![dict exists $fixed_nets $name] && $net ne "NULL"
                && [$net isSpecial] && [$net getSigType] in $types}]
}

set_routing_layers -signal $route_layers -clock $route_clock_layers
lassign [split $route_layers -] bottom_layer top_layer
set released 0
set rounds 0
while 1 {
  set_thread_count $thread_count
  global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion
  set_thread_count $route_thread_count
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 {*}$route_options} message]
  set router_output [utl::teeStringEnd]
  if {!$failed} {
    # Where the markers name only routed nets, the nets among them that kept
    # their old wires give those up and are routed whole.
    set kept [kept_in_markers $out_dir/drc.rpt]
    if {$kept ne "" && [incr rounds] <= $release_rounds} {
      foreach name $kept {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set listed $name lost
        puts "held route: $name gives up its old wires for a marker of the route"
      }
      continue
    }
    set crowded [held_in_markers $out_dir/drc.rpt $release_margin]
    if {$crowded eq "" || [incr rounds] > $release_rounds || $released + [llength $crowded] > $release_limit} {
      break
    }
    foreach name $crowded {
      release_net $name "a marker of the route"
      incr released
    }
    continue
  }
  set blocked [lsort -unique [regexp -all -inline {No access point for \S+} $router_output]]
  if {$blocked eq "" || $released + [llength $blocked] > $release_limit} {
    error "held route: $message"
  }
  foreach text $blocked {
    set pin [lindex $text end]
    set split [string last / $pin]
    release_nearest [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end]
    incr released
  }
}

set report [open $out_dir/drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "violation type*"]]
close $report
set summary [open $out_dir/summary.txt w]
puts $summary "nets_held $held"
puts $summary "nets_routed [dict size $listed]"
puts $summary "nets_released $released"
puts $summary "router_violations $markers"
close $summary
puts "held route: [dict size $listed] nets routed, $markers router violations"

set stream [open $out_dir/nets.txt w]
dict for {name kind} $listed {
  puts $stream "$name $kind"
}
close $stream
write_def $out_dir/routed.def
if {$markers > 0} {
  error "held route: $markers router violations left, in $out_dir/drc.rpt"
}
