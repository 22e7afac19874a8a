# Instance lists of one level's stage databases and its routed leakage at one corner

set level $::env(CELL_ORIGIN_LEVEL)
set build_root $::env(CELL_ORIGIN_BUILD)
set out_dir $::env(CELL_ORIGIN_OUT)
set stages [expr {[info exists ::env(CELL_ORIGIN_STAGES)] ? $::env(CELL_ORIGIN_STAGES) : {}}]
set corner [expr {[info exists ::env(CELL_ORIGIN_CORNER)] ? $::env(CELL_ORIGIN_CORNER) : {}}]
file mkdir $out_dir

# The masters' class and signal pin count go along, so that the report can
# tell placed cells from fillers, taps and macros as sign-off does.
proc write_instances {path} {
  set outfile [open $path.new w]
  puts $outfile "instance\tmaster\tclass\tsignals"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    puts $outfile [join [list [$inst getName] [$master getName] [$master getType] $signals] \t]
  }
  close $outfile
  file rename -force $path.new $path
}

# stage lists
# A session holds one database at a time, so each stage is cleared before
# the next is read.
foreach stage $stages {
  set database $build_root/$level/$stage/$level.odb
  if {![file readable $database]} {
    puts "cell origin: $database can't be read"
    exit 1
  }
  read_db $database
  write_instances $out_dir/$stage.tsv
  puts "cell origin: $stage [llength [[ord::get_db_block] getInsts]] instances"
  ord::clear
}
if {$corner eq ""} {
  exit 0
}

# views of the corner
if {$level eq "obe_slice"} {
  set macro_masters {fakeregfile_128x64}
  set macro_views {}
} else {
  set slice_dir $build_root/obe_slice/views
  set macro_masters {fakeram7_2048x39 obe_slice}
  set macro_views [dict create obe_slice [dict create lef $slice_dir/obe_slice.lef \
    lib [dict create $corner $slice_dir/obe_slice_$corner.lib]]]
}
source flow/common/platform.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
read_db $build_root/$level/final/$level.odb

# leakage of each leaf instance
# An instance with no Liberty cell is written as "none", never as zero, so
# that the report can refuse a placed cell that the timer could not see.
set outfile [open $out_dir/leakage_$corner.tsv.new w]
puts $outfile "instance\tmaster\tleakage_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[$inst liberty_cell] eq "NULL"} {
    set leakage none
  } else {
    set leakage [lindex [sta::instance_power $inst [sta::cmd_corner]] 2]
  }
  puts $outfile [join [list $name [get_property $inst ref_name] $leakage] \t]
  incr count
}
close $outfile
file rename -force $out_dir/leakage_$corner.tsv.new $out_dir/leakage_$corner.tsv
puts "cell origin: leakage of $count instances at $corner"
