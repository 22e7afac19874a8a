# Worst setup slack of named path classes: the slice alone, the top alone or both flat

# path classes
# Patterns take * and ? alone as wildcards, as OpenSTA's do; brackets are part
# of the name. Register ends are D pins, since the chains' SI pins keep their
# setup checks in the functional mode and a shift hop must not stand in for a
# missing path.
#
#  class            level  ends       from                        to
set path_classes {
  accumulate       slice  registers  {*}                         {u_level_pipe.acc_result*}
  trigger_compare  slice  registers  {u_trigger_eval.compare_*}  {u_trigger_eval.remembered*}
  clamp_overflow   slice  registers  {u_level_pipe.acc_row*}     {u_cfg.overflow_count*}
  table_forming    top    registers  {u_table.entry_quantity*}   {u_table.op*}
  scan_out         slice  ports      {*}                         {scan_out*}
  scan_out         top    ports      {*}                         {scan_out[?] scan_out[10] scan_out[11] scan_out[12]
                                                                  scan_out[13] scan_out[14] scan_out[15]}
}

# settings
set out_file $::env(CLASSES_OUT)

proc fail {message} {
  puts "FAIL path classes: $message"
  set handle [open $::out_file w]
  puts $handle "FAIL path classes: $message"
  close $handle
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "can't read $path ($name)"
  }
  return $path
}

# rows replaced from a file, by class and level
if {[info exists ::env(CLASSES_PATTERNS)]} {
  set handle [open [input_file CLASSES_PATTERNS]]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[catch {llength $line} words] || $words != 5} {
      fail "$::env(CLASSES_PATTERNS):$number: not a row of five words: $line"
    }
    set found 0
    for {set index 0} {$index < [llength $path_classes]} {incr index 5} {
      if {[lrange $path_classes $index [expr {$index + 1}]] eq [lrange $line 0 1]} {
        set path_classes [lreplace $path_classes $index [expr {$index + 4}] {*}$line]
        set found 1
      }
    }
    if {!$found} {
      fail "$::env(CLASSES_PATTERNS):$number: no row of class [lindex $line 0] on level [lindex $line 1]"
    }
  }
  close $handle
}

set mode [setting CLASSES_MODE]
set sdc [input_file CLASSES_SDC]
set corner [expr {[info exists ::env(CLASSES_CORNER)] ? $::env(CLASSES_CORNER) : "SS"}]
set thread_count [expr {[info exists ::env(CLASSES_THREADS)] ? $::env(CLASSES_THREADS) : 4}]

# design of the mode
set slices {}
switch -- $mode {
  slice {
    set database [input_file CLASSES_DB]
    set macro_masters {fakeregfile_128x64}
    set macro_views {}
    source flow/common/platform.tcl
    set_thread_count $thread_count
    read_db $database
    set inputs "database $database"
  }
  top {
    set database [input_file CLASSES_DB]
    set views [setting CLASSES_SLICE_VIEWS]
    foreach view [list $views/obe_slice.lef $views/obe_slice_$corner.lib] {
      if {![file readable $view]} {
        fail "can't read $view (CLASSES_SLICE_VIEWS)"
      }
    }
    set macro_masters {fakeram7_2048x39 obe_slice}
    set macro_views [dict create obe_slice [dict create lef $views/obe_slice.lef \
      lib [dict create $corner $views/obe_slice_$corner.lib]]]
    source flow/common/platform.tcl
    set_thread_count $thread_count
    read_db $database
    set inputs "database $database, slice views $views"
  }
  flat {
    # both levels linked with their hierarchy, as in flat timing
    set top_netlist [input_file CLASSES_TOP_NETLIST]
    set slice_netlist [input_file CLASSES_SLICE_NETLIST]
    set top_spef [input_file CLASSES_TOP_SPEF]
    set slice_spef [input_file CLASSES_SLICE_SPEF]
    source [input_file CLASSES_LIMITS_TCL]
    set macro_masters {fakeram7_2048x39 fakeregfile_128x64}
    set macro_views {}
    source flow/common/platform.tcl
    set_thread_count $thread_count
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design -hier aboyne_obe
    foreach child [[[ord::get_db_block] getTopModule] getChildren] {
      if {[regexp {^obe_slice(_.*)?$} [[$child getMaster] getName]]} {
        lappend slices [$child getName]
      }
    }
    set slices [lsort -dictionary $slices]
    if {[llength $slices] == 0} {
      fail "no obe_slice instance in $top_netlist"
    }
    set inputs "netlists $top_netlist and $slice_netlist"
  }
  default {
    fail "no mode $mode, only slice, top or flat"
  }
}

# parasitics
if {$mode eq "flat"} {
  set parasitics extracted
  set spefs [list {} $top_spef]
  foreach slice $slices {
    lappend spefs $slice $slice_spef
  }
  set wires "extracted, $top_spef and $slice_spef under each of [llength $slices] slices"
} else {
  set parasitics [setting CLASSES_PARASITICS]
  switch -- $parasitics {
    placement {
      set estimate -placement
      set wires "placement estimate"
    }
    global_route {
      set estimate -global_routing
      set wires "global route estimate from the database's guides"
    }
    extracted {
      set spefs [list {} [input_file CLASSES_SPEF]]
      set wires "extracted, [lindex $spefs 1]"
    }
    default {
      fail "no parasitics $parasitics, only placement, global_route or extracted"
    }
  }
}

source $platform_dir/setRC.tcl
proc load_parasitics {} {
  global parasitics spefs estimate
  if {$parasitics eq "extracted"} {
    foreach {path spef} $spefs {
      if {$path eq ""} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }
  } elseif {[catch {estimate_parasitics $estimate} message]} {
    fail "no parasitics by estimate_parasitics $estimate: $message"
  }
}

# constraints
# The port budgets count from the tree's mean arrival, so parasitics go in
# before the SDC, and again after it for the loads that it sets.
set clocks [expr {[info exists ::env(CLASSES_CLOCKS)] ? $::env(CLASSES_CLOCKS) : "propagated"}]
if {$clocks ni {ideal propagated}} {
  fail "no clocks $clocks, only ideal or propagated"
}
load_parasitics
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# limits of the specification, flat only
# As in flat timing, the register files take the macros' 10% too, which the
# top's SDC leaves out.
if {$mode eq "flat"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set entry {}
    foreach candidate $clock_limits {
      foreach pattern [lindex $candidate 0] {
        if {[string match $pattern $name] && $entry eq ""} {
          set entry $candidate
        }
      }
    }
    if {$entry eq ""} {
      fail "clock $name has no entry in the limits"
    }
    lassign $entry patterns period_ns setup_ns hold_ns
    set period [sta::time_sta_ui [expr {$period_ns * 1e-9}]]
    if {$period < [sta::time_sta_ui [$clock period]] * (1 - 1e-6)} {
      create_clock -name $name -period $period [get_ports $name]
      set_propagated_clock [get_clocks $name]
    }
    set_clock_uncertainty -setup [sta::time_sta_ui [expr {$setup_ns * 1e-9}]] [get_clocks $name]
    set_clock_uncertainty -hold [sta::time_sta_ui [expr {$hold_ns * 1e-9}]] [get_clocks $name]
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach master $macro_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
  }
}
load_parasitics

# annotation
# Only drivers with loads count: the routed netlists keep unused adder outputs.
if {$parasitics eq "extracted"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no count of unannotated drivers in: $annotation"
  }
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        lappend loaded $name
      }
    }
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
  }
}

# names to match
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}
set ports [dict create]
foreach port [all_outputs] {
  dict set ports [get_full_name $port] $port
}

proc matching {names pattern prefix} {
  set glob $prefix[string map {\\ \\\\ [ \\[ ] \\]} $pattern]
  lsearch -all -inline -glob $names $glob
}

# scopes of each class
# The top alone sees the slices through their timing model, so only its own
# rows apply there. Flat, a class takes its top row, or else its slice row in
# each slice copy, where registers keep the copy's prefix.
set rows [dict create]
foreach {class level ends from to} $path_classes {
  dict set rows $class $level [list $ends $from $to]
}
set scopes [dict create]
dict for {class levels} $rows {
  if {$mode ne "flat"} {
    if {[dict exists $levels $mode]} {
      dict set scopes $class [list [list {*}[dict get $levels $mode] {}]]
    }
  } elseif {[dict exists $levels top]} {
    dict set scopes $class [list [list {*}[dict get $levels top] {}]]
  } else {
    dict set scopes $class [lmap slice $slices {list {*}[dict get $levels slice] $slice/}]
  }
}

# worst path of each class
set register_names [dict keys $registers]
set port_names [dict keys $ports]
set results {}
set failures {}
foreach class [dict keys $scopes] {
  set worst {}
  set missing {}
  foreach scope [dict get $scopes $class] {
    lassign $scope ends from to prefix

    # starts
    set from_cells {}
    foreach pattern $from {
      set names [matching $register_names $pattern $prefix]
      if {[llength $names] == 0} {
        lappend missing "$prefix$pattern matches no register"
      }
      foreach name $names {
        lappend from_cells [dict get $registers $name]
      }
    }

    # ends
    set to_pins {}
    foreach pattern $to {
      if {$ends eq "ports"} {
        set names [matching $port_names $pattern $prefix]
        set found [lmap name $names {dict get $ports $name}]
      } else {
        set found {}
        foreach name [matching $register_names $pattern $prefix] {
          lappend found {*}[get_pins -quiet -of_objects [dict get $registers $name] -filter "lib_pin_name == D"]
        }
      }
      if {[llength $found] == 0} {
        lappend missing "$prefix$pattern matches no [expr {$ends eq "ports" ? "port" : "register with a D pin"}]"
      }
      lappend to_pins {*}$found
    }
    if {[llength $from_cells] == 0 || [llength $to_pins] == 0} {
      continue
    }

    # worst path of the scope
    set paths [find_timing_paths -path_delay max -from $from_cells -to $to_pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend missing "no path from [join [lmap pattern $from {string cat $prefix $pattern}]] to\
        [join [lmap pattern $to {string cat $prefix $pattern}]]"
      continue
    }
    set path [lindex $paths 0]
    set slack [$path slack]
    if {![string is double -strict $slack] || abs($slack) >= 1e-6} {
      lappend missing "unread slack '$slack'"
      continue
    }
    set slack [expr {$slack * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[llength $missing] > 0} {
    lappend failures "$class: [join [lsort -unique $missing] {, }]"
  } else {
    lappend results [format "%-16s %8.1f  %s  %s" $class {*}$worst]
  }
}

# table
if {[llength $results] + [llength $failures] == 0} {
  fail "no class has a row of the $mode view"
}
set header "path classes: mode $mode, $inputs, constraints $sdc, corner $corner, parasitics $wires, clocks $clocks, setup slack in ps"
set handle [open $out_file w]
foreach line [list $header {*}$results] {
  puts $line
  puts $handle $line
}
if {[llength $failures] > 0} {
  set line "FAIL path classes: [join $failures {; }]"
  puts $line
  puts $handle $line
  close $handle
  exit 1
}
close $handle
