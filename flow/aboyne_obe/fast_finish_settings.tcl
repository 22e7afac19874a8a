# Top level, 1.15 GHz grade: what differs from the base from the clock tree on

set slice_dir build/obe_slice_fast/views
set macro_views [dict create obe_slice [dict create lef $slice_dir/obe_slice.lef \
  lib [dict create SS $slice_dir/obe_slice_SS.lib TT $slice_dir/obe_slice_TT.lib FF $slice_dir/obe_slice_FF.lib]]]

# Flat timing counts the port budgets from the mean clock arrival over every
# register, which the slices' registers set about 30 ps before the top's own
# (455.3 against 487.4 ps at SS on the grade's first layout). Flat timing read
# the core clock's outputs 28.1 ps worse than the top alone there (feed_tready
# -2.1 ps flat), so the layout steps time those outputs with 40 ps more.
lappend layout_sdc_lines \
  {set_output_delay {*}$core -max 510 [get_ports {feed_tready trig_valid trig_data[*]}]}

# The grade's slices' clock pins take the base's buffer too. In release 1.3.1
# the grade's top tree reached 499 ps at SS and its pins took none; the
# release 1.3.2 placement gave a tree 50 ps later (mean top insertion 537.4
# against 481.7 ps), and flat timing then read trig_data[17] at -6.0 ps,
# because the flat port budgets count from the mean arrival over every
# register, which the slices' early registers pull 61 ps before the top's.

# On the grade's top of release 1.3.2 sign-off read hold at FF 4.4 ps below
# this stage on a path from a slice's trigger output into the merge (4.3 ps
# here, -0.07 fs there): its capture clock runs nine buffers deeper than the
# launch, and sign-off's extraction reads each of them slower. Hold is
# repaired on the routed wires with 7 ps to spare, which leaves about 2.6 ps.
set routed_hold_margin 7
