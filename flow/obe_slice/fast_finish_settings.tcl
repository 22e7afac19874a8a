# Book slice, 1.15 GHz grade: what differs from the base from the clock tree on

# routing
# The band's horizontal tracks on M2 and M4 are the only crossing past the
# macro columns. The global router keeps 15% of them in reserve there, not
# 25%, because the detailed router of release 1.2.1 used that reserve and
# ended with no violation. M3 and M5 keep 25% for the straps' vias.
set route_layer_adjustments {M2 0.15 M4 0.15}

if {[info exists ::env(SLICE_FAST_TRIAL)]} {
  source $::env(SLICE_FAST_TRIAL)
}
