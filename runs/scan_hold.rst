Scan hold repair by clock leaf
==============================

The routed slice carried about 5,360 hold buffers, 4,809 of them on ``SI``
pins, and the top's repair added 2,465 more. The kit's SDFHx1 has a hold
requirement near -4 ps at ``SI`` and about 29 ps from clock to ``QN`` at FF,
so a hop from one flop's output to the next flop's ``SI`` should need no
buffer while both flops sit on one clock leaf. The chains were stitched by
location after global placement, before the tree existed, and the tree
builder then clusters its leaves by its own rules. We counted the hops in the
clock tree stage, once the tree stands, with the flow's 10 ps hold margin
(``scan_hop_report`` in ``flow/common/scan.tcl``)::

  scan hops on clk: 1206 within a leaf (0 under 10 ps hold slack, worst 12.573669),
    7378 across leaves (5824 under, worst -15.444702)

Every hop within a leaf met the margin, and 5,824 of the 7,378 hops across
leaves missed it. The hold buffers came from the chain order, not from the
cells or the margin.

Fix
---

The clock tree stage now stitches the chains again by clock leaf
(``scan_restitch_by_leaf``), after the tree and before repair. Each chain
keeps its stripe of the core and its ports. Its leaves run north along the
west half of the stripe and back south along the east half, and within a
leaf each flop is taken after the one nearest to the flop before. A chain
begins at the flop nearest its scan input and ends on the flop nearest its
scan output. The slice then has 552 hops across leaves, 301 of them under
the margin::

  scan hops on clk: 8032 within a leaf (0 under 10 ps hold slack, worst 10.543900),
    552 across leaves (301 under, worst -7.332230)

A first version cut one sequence at equal counts, so chain ends could stand
away from the ports. Flat timing then read -24.7 ps from a slice's last flop
to the top's ``scan_out``, and the chains now end at their stripes. The kit's
HB delay cells stay barred, because the remaining buffers do not justify
them.

The slice keeps its 10 ps hold margin. At the top, flat timing read hold at
the top's scan inputs 13 ps worse than the top alone (-4.7 ps at FF, from
``scan_in[19]`` to its first flop), because the port budgets count from the
mean clock arrival of a different set of registers. The top's margin went
from 6 to 16 ps, and flat hold is now +1.2 ps. That margin is above the
12 ps that a hop within a top leaf keeps at best, so 787 of the top's 3,765
hops within a leaf still take hold buffers. A margin that applies only at
the scan input ports would save most of them, and this was not tried.

Results
-------

The slice columns are two layouts of the same netlist, from the same
stitched database, with the chains by location (the clock tree stage
without the restitch) and by leaf. The top's first column is the same kind
of run with its old 6 ps margin. The power and leakage figures are
sign-off's power check on the workload run at SS (``signoff run --only
power`` on the layout by location, the whole sign-off run on the layout by
leaf). The register files' assumed 4 mW each are part of the slice's power,
and the top's power includes the slices' and the order table's macros. The
order table and register file views are typical only, so the power figures
are estimates.

================================== ============ ============ ============ ============
Figure                             slice, by    slice, by    top, by      top, by
                                   location     leaf         location     leaf
================================== ============ ============ ============ ============
hold margin                        10 ps        10 ps        6 ps         16 ps
hold buffers, routed               7,016        821          6,288        4,367
placed cells (global route)        34,227       28,045       22,438       20,605
design area with macros            8,060 um2    7,579 um2    71,914 um2   71,783 um2
leakage power                      1.681 mW     1.611 mW     0.947 mW     0.931 mW
workload power                     83.128 mW    83.057 mW    375.073 mW   375.072 mW
================================== ============ ============ ============ ============

At the same 6 ps margin, the top's order by leaf took 3,764 hold buffers
against 6,288 by location. The rest of the top's hold buffers sit at its
port registers: 263 on ``D`` pins of the trigger merge behind the slices'
record outputs, about 100 each at the parser's feed inputs and the register
port, which the boundary budgets with a minimum input delay of 0 call for.

The whole sign-off runs on the layouts by leaf gave SIGNOFF PASS at both
levels (run record "Fifth whole sign-off runs").
