# Synthesis of one level: gatesyn tools/synth.tcl slice|top OUT_DIR SOURCES..

lassign $argv level out_dir
set sources [lrange $argv 2 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

switch $level {
  slice {
    set top obe_slice
    set macros {fakeregfile_128x64}
    set boxes {}
    set resets {rst_n}
  }
  top {
    set top aboyne_obe
    set macros {fakeram7_2048x39}
    set boxes {obe_slice}
    set resets {rst_n reg_rst_n}
  }
  default {
    error "level must be slice or top, not $level"
  }
}
set sdc constraints/${top}_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc $::env(SYNTH_SDC)
}
file mkdir $out_dir

# slow corner libraries
# LVT comes first and sets the units. SLVT is there for the paths that need it.
# The RVT buffers only serve the constraints' port driver.
foreach vt {LVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} stamp {211120 220122 211120 211120 220123} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_${stamp}.lib*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in during
# layout. The smallest drive strengths are barred as in the platform.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# wires
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# design
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $sources
set_reset_inputs $resets

# Registers keep their names and polarity, so that equivalence and the
# sign-off netlist comparison pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated by hand and must stay even where an enable is constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Synthesis aims 5% beyond the layout's late derate, which leaves room for
# placement and for the detours to the macros' crowded pins.
set_timing_derate -late 1.10

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# results, timed with the constraints' own derate
set_timing_derate -late 1.05
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 30 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt

# cell counts
# Logic cells leave out buffers and tie cells, which placement builds anew.
set all 0
set logic 0
set slvt 0
set blocks 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || $master in $macros || $master in $boxes} {
    incr blocks
    continue
  }
  incr all
  if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
    incr logic
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $all"
puts $counts "logic_cells $logic"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_share %.3f" [expr {$all ? double($slvt) / $all : 0}]]
puts $counts "macros $blocks"
close $counts
