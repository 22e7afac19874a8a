# Top level, 1.15 GHz grade: what differs from the base from the clock tree on

set slice_dir build/obe_slice_fast/views
set macro_views [dict create obe_slice [dict create lef $slice_dir/obe_slice.lef \
  lib [dict create SS $slice_dir/obe_slice_SS.lib TT $slice_dir/obe_slice_TT.lib FF $slice_dir/obe_slice_FF.lib]]]
