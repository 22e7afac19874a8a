Top, clock tree to GDS
======================

The top runs the same stages as the slice (``make cts-top`` to
``make gds-top``), with the routed slice's views from ``make views-slice``.
Each of its timing views was written in a session of its own, from the
slice's functional constraints without ``set_driving_cell`` and with the
routed, extracted slice. The order table's macros leave the tree builder and
get a buffer of their own beside their clock pins, as the register files do
in the slice. The slices stay on the tree, which balances their clock pins by
the clock tree delay of their views. The top routes on M2 to M7.

Pin access
----------

The first detailed route stopped as the slice's had, with 1,168 macro pins
that had no access point. Every pin of the four order table macros and of the four slices was off its
tracks, in both orientations of each. The top's floorplan placed them on the
database grid but not on the routing grid. It now moves each macro down and
west by less than one track pitch until its pins on horizontal layers lie on
M4 tracks and its pins on vertical layers on M5 tracks::

  floorplan: u_slice1 moved -0.032 um, -0.046 um onto the tracks
  floorplan: u_table.g_bank\[0\].u_ram.u_macro moved 0.0 um, -0.025 um onto the tracks

The global route stage keeps M5 off the order table's pin edges, on the east
edge of a mirrored bank, as in the slice. Global routing then had no gcell
edge over capacity, and detailed routing closed in six rounds with no
violation.

After the first whole sign-off run (see its record) the clock tree stage
also buffers every port, and the layout steps time the resets as the shift
mode does. The figures below are of that last layout (top-route-3).

=============================== ============= ============= =============
Figure                          clock tree    global route  final
=============================== ============= ============= =============
worst setup slack               17.7 ps       55.8 ps       73.5 ps
worst hold slack                6.1 ps        6.5 ps        6.5 ps
mean insertion, SS / FF         544.2 / 338.6 533.8 / 332.2 495.3 / 307.1
edges over adjusted capacity                  0
router violations                                           0
utilization                     70.5%         70.9%
=============================== ============= ============= =============

The clock tree and global route columns are estimates, and the final column
is the layout tool's own extraction, with both corners loaded. TNS was 0 at
every stage. On the layout before (top-route-2) the same columns read 20.0,
26.7 and 37.9 ps of setup slack, and its hold repairs added 2,465 buffers
after the tree and 2,488 at global route. The final utilization is left out
because it counts the fillers.
