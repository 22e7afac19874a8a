# Book slice, second ECO: the spare patch wired into the routed first ECO

source flow/obe_slice/settings.tcl
source flow/obe_slice/finish_settings.tcl
set_thread_count $thread_count

set eco_dir $::env(ECO2_DIR)
read_db $::env(ECO2_BASE_DB)
source $::env(ECO2_PATCH_TCL)
file mkdir $eco_dir/metal
set block [ord::get_db_block]

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Every spare input leaves its cluster's tie net, and each pin takes the net
# of the patch. The spare must hold the master that the patch expects, and
# its dont_touch is lifted only while it is wired.
foreach cell $spare_cells {
  lassign $cell name master_name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    error "eco2: no spare $name of $master_name in the first ECO"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [patch_net $net_name]
  }
  $inst setDoNotTouch 1
}

foreach rewire $spare_rewires {
  lassign $rewire name pin old_net net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    error "eco2: $name/$pin is on [[$iterm getNet] getName], the patch expects $old_net"
  }
  $iterm disconnect
  $iterm connect [patch_net $net_name]
}

# A net that only gains pins keeps its wires, and the router adds the new
# branches. A net that loses a pin is routed whole, since its old wires
# still reach the pin that left.
set kinds {new new gains gained loses lost {gains and loses} lost}
set net_list [open $eco_dir/metal/eco2_nets.txt w]
foreach entry $spare_nets {
  lassign $entry name change
  set kind [dict get $kinds $change]
  set net [$block findNet $name]
  if {$kind eq "lost" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # A net left with its driver alone goes, and the driver's output stays
  # open like a spare's.
  if {$kind eq "lost" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
    puts "eco2: $name drives nothing now and is removed"
    continue
  }
  puts $net_list "$name $kind"
}
close $net_list

write_def $eco_dir/metal/patched.def
