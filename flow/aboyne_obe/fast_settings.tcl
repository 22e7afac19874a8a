# Top level, 1.15 GHz grade: what differs from the base, by stage

set netlist build/aboyne_obe_fast/synth/aboyne_obe.v
set sdc constraints/aboyne_obe_fast_func.sdc
set build_dir build/aboyne_obe_fast
set slice_dir build/obe_slice_fast/abstract
set macro_views [dict create obe_slice [dict create lef $slice_dir/obe_slice.lef \
  lib [dict create SS $slice_dir/obe_slice_SS.lib TT $slice_dir/obe_slice_TT.lib FF $slice_dir/obe_slice_FF.lib]]]
