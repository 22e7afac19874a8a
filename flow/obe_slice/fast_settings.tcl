# Book slice, 1.15 GHz grade: what differs from the base, by stage

set netlist build/obe_slice_fast/synth/obe_slice.v
set sdc constraints/obe_slice_fast_func.sdc
set build_dir build/obe_slice_fast
foreach name {netlist build_dir} {
  if {[info exists ::env(SLICE_FAST_[string toupper $name])]} {
    set $name $::env(SLICE_FAST_[string toupper $name])
  }
}

# floorplan
# The macro columns stand flush with the east edge, so that the occupancy map
# fills one region west of them. With half the spare width on each side the
# map spilled into the first two pin channels, and its own wires crossed
# macro columns 0 and 1 through the band, the only horizontal passage (1,116
# overflowed edges at global route, runs/fast_congestion.rst).
set west_share 1.0

# The repair targets stay the base's. Flat timing reads the slice's internal
# paths as the slice alone does, to 0.01 ps, once both extractions carry the
# layers' resistances (runs/timing_gaps.rst), so the slice's steps carry no
# flat difference of their own.

# A trial run names a file of its own settings, read last.
if {[info exists ::env(SLICE_FAST_TRIAL)]} {
  source $::env(SLICE_FAST_TRIAL)
}
