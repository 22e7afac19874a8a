# Cone of a spare patch mapped onto the spare kinds: gatesyn tools/spare_map.tcl CONE.sv MASTERS.txt OUT_DIR

lassign $argv cone masters_file out_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# The spares are RVT, so only RVT is read.
foreach group {INVBUF_ SIMPLE_ AO_ OA_} stamp {220122 211120 211120 211120} {
  read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}RVT_SS_nldm_${stamp}.lib*] 0]
}

# every cell barred but the spare kinds
set channel [open $masters_file]
set masters [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $masters]} {
  error "$masters_file names no spare master"
}
set_dont_use *
unset_dont_use $masters

read_rtl -top spare_cone $cone

# With the base's arrivals, the cone is mapped for the latest input: each
# input's delay is its arrival and each output's room ends at the register's
# required time.
set delays_file [file join [file dirname $cone] delays.txt]
if {[file exists $delays_file]} {
  set channel [open $delays_file]
  set delays [split [string trim [read $channel]] "\n"]
  close $channel
  set start [tcl::mathfunc::min {*}[lmap line $delays {lindex $line 1}]]
  set end [tcl::mathfunc::max {*}[lmap line $delays {lindex $line 1}]]
  create_clock -name cone_clock -period [expr {$end - $start}]
  foreach line $delays {
    lassign $line port time
    if {[string match in_* $port]} {
      set_input_delay -clock cone_clock [expr {$time - $start}] [get_ports $port]
    } else {
      set_output_delay -clock cone_clock [expr {$end - $time}] [get_ports $port]
    }
  }
}
synthesize

write_netlist $out_dir/mapped.v
report_cell_usage > $out_dir/cell_usage.txt
