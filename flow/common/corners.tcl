# ASAP7 views for several corners in one session, for the repairs after the tree

if {![info exists platform_dir]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef [expr {[dict exists $macro_views $macro] ? [dict get $macro_views $macro lef] : "$platform_dir/lef/$macro.lef"}]
}

# The macros with a typical view alone take it at every corner.
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} stamp {211120 220122 211120 211120 220123} {
      set path [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}_${corner}_nldm_${stamp}.lib*]
      read_liberty -corner $corner [lindex $path 0]
    }
  }
  foreach macro $macro_masters {
    if {[dict exists $macro_views $macro]} {
      read_liberty -corner $corner [dict get $macro_views $macro lib $corner]
    } else {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}
