# Equivalence of a netlist with the RTL: tclsh tools/eqcheck.tcl slice|top NETLIST WORK_DIR [HINTS_DIR]

package require json

lassign $argv level netlist work_dir hints_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7

switch $level {
  slice {
    set top obe_slice
    set design designs/obe_slice.json
    set macros {fakeregfile_128x64}
    set boxes {}
    set clocks {clk}
  }
  top {
    set top aboyne_obe
    set design design.json
    set macros {fakeram7_2048x39}
    set boxes {obe_slice}
    set clocks {clk reg_clk}
  }
  default {
    error "level must be slice or top, not $level"
  }
}

set channel [open $design]
set sources [dict get [json::json2dict [read $channel]] files]
close $channel
set sources [lmap source $sources {file normalize $source}]
set netlist [file normalize $netlist]

# The checker refuses paths through links and inputs beside its job, so it
# runs in the resolved folder with every input one folder below.
file mkdir $work_dir
set work [file normalize $work_dir]
while {[file type $work] eq "link"} {
  set work [file normalize [file join [file dirname $work] [file readlink $work]]]
}
file delete -force $work/in
file mkdir $work/in

set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} stamp {211120 220122 211120 211120 220123} {
    lappend libraries [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_${stamp}.lib*] 0]
  }
}
foreach macro $macros {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
}

# netlist without its scan outputs
# Scan chains end on scan_out once they are stitched, which the RTL does not
# have, so the port becomes an inner wire of a copy and is compared nowhere.
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
regsub -all {,\s*scan_out\M} $header {} header
regsub -all {\mscan_out\s*,\s*} $header {} header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput(\s*\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]} {
  error "$netlist declares no output scan_out"
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $header$body
close $channel

# reference
set reference [list gatesyn ref --top $top -o $work/in/ref.v --findings $work/in/ref.found --remove-port scan_out]
foreach library $libraries {
  lappend reference --lib $library
}
foreach box $boxes {
  lappend reference --blackbox $box
}
exec {*}$reference {*}$sources >& $work/ref.log

set hints {}
if {$hints_dir ne ""} {
  file copy [file normalize $hints_dir] $work/in/hints
  set hints [list in/hints]
}

# job
proc yaml_list {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [yaml_list {in/ref.v in/ref.v.boxes}]"
puts $job "  - [yaml_list {in/net.v in/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
puts $job "constants: {scan_en: 0, test_mode: 0}"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
if {[llength $hints]} {
  puts $job "hints: [yaml_list $hints]"
}
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Only exit 0 is a proof: 1 is a difference and 2 or more is no answer.
cd $work
set status [catch {exec eqcheck --config job.yaml >& run.log} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  puts stderr "equivalence of $top failed (exit $code), see $work/run.log"
  exit 1
}
puts "equivalence of $top proved, see $work/run.log"
