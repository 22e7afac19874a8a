# Deliberately broken scan chain for the floorplan check: one flop of chain 2
# takes its scan input from the chain's port, so the chain forks there and
# the flops behind it are on no chain.

source flow/obe_slice/settings.tcl
source flow/common/platform.tcl
read_db $build_dir/stitch/obe_slice.odb

set block [ord::get_db_block]
set port_net [[$block findBTerm {scan_in[2]}] getNet]
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
foreach name $flops {
  set scan_input [[$block findInst $name] findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL" && $net ne $port_net && [llength [$net getBTerms]] == 0} {
    $scan_input disconnect
    $scan_input connect $port_net
    puts "broken at $name"
    break
  }
}
file mkdir build/pnr_checks
write_db build/pnr_checks/chain_break.odb
