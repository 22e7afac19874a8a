# The reg_clk flip-flops that the core reset reaches through the register
# front's copy of the core's done flag. rst_n clears that copy asynchronously
# to reg_clk, so more than one flip-flop taking it can split one access: one
# flop sees the copy set and another sees it cleared at the same edge. The
# check requires exactly one such flip-flop.
#
# It reads either a routed top (CHECK_TOP_DB, with the slices as their timing
# views and sign-off's extraction where given) or a synthesized netlist of the
# top (CHECK_NETLIST, for the bad case). Every endpoint of a
# path from the reset port through the copy's outputs is listed. An endpoint
# that is not a data or scan-data pin of a flip-flop, a flip-flop that is not
# clocked by reg_clk, or any count of takers other than one fails the check.

set corner $::env(CHECK_CORNER)
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set reset_port $::env(CHECK_RESET_PORT)
set copy_pattern $::env(CHECK_COPY)

proc fail {message} {
  puts "FAIL done copy: $message"
  exit 1
}

# design, with the slices as their routed timing views
set slice_views $::env(CHECK_SLICE_VIEWS)
set macro_masters {fakeram7_2048x39 obe_slice}
set macro_views [dict create obe_slice [dict create lef $slice_views/obe_slice.lef \
  lib [dict create $corner $slice_views/obe_slice_$corner.lib]]]
source flow/common/platform.tcl
set_thread_count $thread_count
if {[info exists ::env(CHECK_TOP_DB)]} {
  read_db $::env(CHECK_TOP_DB)
  if {[info exists ::env(CHECK_TOP_SPEF)] && $::env(CHECK_TOP_SPEF) ne ""} {
    read_spef $::env(CHECK_TOP_SPEF)
  }
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design aboyne_obe
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set copy {}
foreach cell [get_cells $copy_pattern] {
  if {[string match DFF* [get_property $cell ref_name]]} {
    lappend copy $cell
  }
}
if {[llength $copy] != 2} {
  fail "[llength $copy] flip-flops match $copy_pattern, where the two stages of the copy were expected"
}
set copy_names [lmap cell $copy {get_full_name $cell}]
set copy_outputs {}
foreach cell $copy {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend copy_outputs $pin
  }
}

set paths [find_timing_paths -path_delay max -from [get_ports $reset_port] -through $copy_outputs \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  fail "no timed path from $reset_port through the copy, so the clear arcs are not traced"
}

set takers {}
set inside 0
foreach path_end $paths {
  set pin [get_property $path_end endpoint]
  set pin_name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    fail "$reset_port reaches the output $pin_name through the copy"
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    fail "endpoint $pin_name is on $master, not a flip-flop"
  }
  if {[lsearch -exact $copy_names $cell_name] >= 0} {
    incr inside
    continue
  }
  if {$port ni {D SI}} {
    fail "endpoint $pin_name is the $port pin of a flip-flop, not its data"
  }
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "reg_clk"} {
    fail "endpoint $pin_name is not clocked by reg_clk"
  }
  lappend takers [list $cell_name $port $master [get_property $path_end arrival]]
}

set lines {}
foreach taker [lsort -index 0 $takers] {
  lassign $taker cell_name port master arrival
  lappend lines "  $cell_name/$port ($master), arrival [format %.1f $arrival] ps"
}
set noun [expr {[llength $takers] == 1 ? "flip-flop" : "flip-flops"}]
puts "done copy at $corner: $reset_port reaches [llength $takers] reg_clk $noun through [join $copy_names {, }]"
puts [join $lines "\n"]
if {[llength $takers] != 1} {
  fail "$reset_port reaches [llength $takers] reg_clk flip-flops through the copy, where exactly one may take it"
}
puts "done copy at $corner: exactly one taker, [lindex $takers 0 0]"
