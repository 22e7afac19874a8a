# Deliberately faulty slice for the landing gate: the bad constraints, one
# ladder macro moved onto another, and one cell cut off its supply.

source flow/obe_slice/settings.tcl
source flow/common/platform.tcl
source flow/common/gate.tcl
read_db $build_dir/stitch/obe_slice.odb
read_sdc tests/cases/gate_bad.sdc

set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set moved [$block findInst [lindex $macros 1]]
set target [[$block findInst [lindex $macros 0]] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1000}] [$target yMin]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

file mkdir build/pnr_checks
layout_gate build/pnr_checks tests/cases/gate_bad.sdc {VDD VSS}
