Slice, first whole sign-off runs
================================

Both runs were whole runs of ``signoff run signoff/obe_slice.toml`` on the
final DEF and GDS of the slice, one at a time. The slice's power sources are
the points where the top's M8 straps land on its M5 straps, as the top's grid
step writes them.

First run
---------

The first run judged the layout with 183 router violations (slice-route-2)
and took 19 minutes. It ended::

  SIGNOFF FAIL obe_slice (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical, record

Routing, DRC and LVS failed on the router's own faults: 13 shorts in LVS,
spacing markers in DRC, and the same places in the routing check, on the
register file pin edges and in the band east of the first macro column. The
other two failures were ours to mend in the flow::

  fail hold/shift/FF: -0.014973 ns (at least 0), scan_in[1] to u_map.g_row[11].row_class[2]$_SDFFE_PP0P_/SI
  fail port_buffers: 45 ports meet logic with no buffer or pad between: cfg_addr[0], cfg_addr[1], ...

The shift mode gives every input a hold budget of 0 ps, where the functional
mode gives 30 ps, and the layout steps timed only the functional one. All
five missing paths start at an input: two scan inputs to their first
``SI`` pins and three configuration inputs to the ``D`` pins of their input
registers, whose hold checks stay on while the chains shift. The run-time
constraints of the layout steps now set the inputs' minimum delay to 0 ps.
The clock tree stage now puts a buffer on every port before the tree is
built (95 inputs and 103 outputs).

The ``record`` check has no row in ``runs/signoff.csv`` to compare with, so
the second run was made with ``--record``.


Second run
----------

The second run judged slice-route-4, with the port buffers, the shift-mode
hold budget and the pin edge keepout, and took 22 minutes::

  SIGNOFF PASS obe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold is now the closest figure, 5.1 ps at FF in both modes, against the 6 ps
margin of the layout steps. The DRC deck counts 13,311 markers of rules that
stock blocks break as well, which it does not fail. ``record`` wrote its 14
figures to ``runs/signoff.csv``. The top's grid step was later redone with
the slices moved onto the top's tracks, which moved every feed point 46 nm
along its strap. The configuration now names the new points, and a run of
the power and IR checks alone on them (``--only power,ir``) passed with a
drop of 0.657% (4.14 mV).

======================= ============= =============
Figure                  first run     second run
======================= ============= =============
setup slack, func SS    23.97 ps      22.73 ps
hold slack, func FF     4.27 ps       5.08 ps
hold slack, shift FF    -14.97 ps     5.08 ps
clock latency, SS       239.0 ps      235.5 ps
clock skew              43.5 ps       40.0 ps
port skew               19.2 ps       23.6 ps
clock slew              34.1 ps       45.3 ps
power                   83.08 mW      83.09 mW
IR drop                 0.66%         0.66%
router violations       183           0
wire length             246,072 um    247,389 um
======================= ============= =============

Of the 83.08 mW, sign-off puts 78.68 mW on the register files (its
``macro_power_mw``), far above the 4 mW each that the limits name. We have
not yet looked into how that figure is made up.
