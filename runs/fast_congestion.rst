Grade slice, global route overflow at its cause
===============================================

The 1.15 GHz grade's slice was first laid out on the base floorplan, with
the macro columns in the middle of the core and half the spare width on
each side. Its global route overflowed in the band in front of macro
columns 0 and 1 as the base does (``make congestion-map-slice-fast`` on
that trial):

.. image:: img/obe_slice_fast_congestion_control.png
   :width: 80%

::

  band             column 0                   M2+M4 (H)      37.96   33.60   46.32   61.70     516   1000  43.2%     7
  band             column 1                   M2+M4 (H)      59.56   33.60   67.92   61.70     403    794  34.3%     6
  congestion report build/trial/control/groute/congestion.rpt: 1116 entries, 2315 tracks over the adjusted capacity

Cause
-----

A module map of that placement shows the occupancy map (4,096 count flops
and their row select) filling the whole west region and spilling into the
first two pin channels, between columns 0 and 1 and between columns 1
and 2. The register files block M1 to M4 over their whole height, so the
map's own wires between the west region and those channels can cross a
macro column only through the band, on M2 and M4, which are the only
horizontal layers of the slice. The band in front of columns 0 and 1 thus
carried the map's internal wiring on top of the level pipe's. The cells in
the band itself were sparse there, so placement density was not the cause.

Fix
---

The grade places the macro columns flush with the east edge of the core
(``west_share 1.0``). The map then fills one region west of column 0 and
no longer needs the band, and the level pipe, the trigger logic and the
configuration registers take the channels and the band between the
columns. The floorplan check passes (channels, pins, halos, utilization
55.8% at stitching). Inside the band the global router keeps 15% of the M2
and M4 tracks in reserve, not 25%, because the detailed router of the base
already used that reserve and ended with no violation.

.. image:: img/obe_slice_fast_congestion.png
   :width: 80%

========================================== ======== ======= ========= ======
Run (grade netlist, global route step)     entries  tracks  setup ps  SLVT
========================================== ======== ======= ========= ======
base floorplan                             1,116    2,315   -7.1      12.5%
macro columns flush east, as built         6        8       +22.4     6.8%
========================================== ======== ======= ========= ======

The setup column is the step's own reading after its repair, with the
base's repair targets in both runs. Detailed routing of the built layout
ends with 0 violations, and it reads setup +23.7 ps after the routed
leakage recovery with 1.9% of the cells SLVT.

Trials
------

The trials below ran through global route from the grade's netlist in
folders of their own (``SLICE_FAST_TRIAL`` names a file of settings read
last), with the base's repair targets.

================================================== ======== ========= ======
Trial                                              entries  setup ps  SLVT
================================================== ======== ========= ======
west share 0.0, columns flush west                 83       +14.3     8.5%
west share 0.75                                    206      -103.9    11.0%
west share 0.9                                     48       -38.0     10.5%
west share 1.0, columns flush east                 19       +15.4     6.2%
1.0, placement density 0.58                        47       +19.1     8.8%
1.0, column pitch 22.68 um                         49       +20.4     10.6%
1.0, M2 and M4 reserve 20%                         10       +13.8     6.4%
1.0, M2 and M4 reserve 15%                         6        +22.4     6.8%
1.0, M2, M3 and M4 reserve 15%                     6        +22.0     6.9%
1.0, M2 and M4 reserve 10%                         5        +21.7     7.2%
1.0, partial blockage at the channel mouths        101      +10.9     10.7%
1.0, the same with M2 and M4 reserve 15%           7        +13.1     10.0%
1.0, pitch 22.68 um, M2 and M4 reserve 15%         11       +14.1     10.3%
1.0, pitch 23.76 um, M2 and M4 reserve 15%         2        -21.5     10.5%
================================================== ======== ========= ======

West shares of 0.75 and 0.9 left the trigger logic too little room east of
the columns, and its compare paths stretched across them. The partial
blockage (40% over 5 by 3 um in front of each pin edge's band end) aimed at
the last vertical entries, which lie at the mouths of the channels where
the band meets the read data pins of columns 1 and 2. It did not help, and
is not kept. A wider pitch spreads the eight read data buses of the
accumulate loop and costs it setup.

Unchecked
---------

The global route overflow is not zero. The built layout keeps 6 entries of
one or two tracks, at the channel mouths of columns 1 and 2 (vertical) and
in the band over column 2. The router reports that each of them still has
free tracks, so they lie in its reserve: ``GRT-9010 8 gcell edges exceed
the adjusted capacity by 8 tracks; all have free tracks``. A global route
with 100 rounds of rip-up instead of its early end kept the same count. The counts move by tens of entries between placements
that differ only slightly, so the table ranks the fixes roughly. No trial
but the built one was routed in detail, except the 15% reserve with M3
(0 violations).
