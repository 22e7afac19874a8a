Slice, global route overflow
============================

The routed slice of release 1.1 reports 864 entries in its global route
congestion report, 1,482 tracks over the adjusted capacity (M2 to M5, 25%
reserve on each layer). ``make congestion-map-slice`` maps them by region and
layer with ``checks/congestion_map.py`` and draws
``runs/img/obe_slice_congestion.png``.

.. image:: img/obe_slice_congestion.png
   :width: 80%

The macros are grey with their pin edges green. Overflowed gcells are red for
horizontal edges and blue for vertical ones, darker for more tracks, and the
hot boxes below are outlined in orange. Cells are shown as grey dots.

Where the overflow lies
-----------------------

Almost all of it is horizontal (M2 and M4) in the band between the macro
rows, in line with the first two macro columns. The pin channels in front of
the macros' pin edges carry next to nothing, so pin access is not the
problem at global route. A few lines of the map (core frame, um):

::

  band             column 1                   M2+M4 (H)      59.56   33.60   67.92   61.70     292    609  41.1%     6
  band             column 0                   M2+M4 (H)      37.96   33.60   46.32   61.70     343    573  38.7%     4
  north margin     column 1                   M2+M4 (H)      59.56   95.31   67.92   96.39      28     56   3.8%     2
  south margin     column 1                   M2+M4 (H)      59.56   -1.08   67.92    0.00      28     49   3.3%     2
  M2+M4 (H)        813   1415
  M3+M5 (V)         51     67

The report names no layer. A verbose global route on the same database
splits its 1,334 tracks as M2 538, M3 11, M4 784 and M5 1. Every edge over
the adjusted capacity still has free tracks (GRT-9010), and detailed routing
of this layout ends with 0 violations.

Cause
-----

Each register file blocks M1 to M4 over its whole 8.36 x 33.6 um, so a
horizontal wire can pass a macro column only through the 28.1 um band or the
1.08 um die margin outside the rows (the north and south margin entries
above). The occupancy map sits in the west region and the first channels,
and the level pipe in the band, and their nets between the west part and
the band cross columns 0 and 1 there. Of the 2,268 nets in the hot gcells,
1,175 start and end between x = 37 and 72 um, and of the 1,010 that reach a
named cell, 888 belong to the level pipe or the map. Within each column the
worst gcells are those under the M5 strap pairs at x = 40.38, 45.78, 61.98
and 67.38 um (die frame), whose via stacks to the rails take M2 to M4
tracks.

Fixes tried
-----------

All runs are trial builds outside the build folder. The global route runs
start from the release database of the clock tree stage. The placement runs
go through placement, spares, stitching, the clock tree and global route on
the current flow, so they are compared with their own control.

============================== ======= ====== ======== ======= ======
Run                            entries tracks setup ps hold ps cells
============================== ======= ====== ======== ======= ======
release 1.1, as built          864     1,482  17.7     5.4     27,507
M4 adjustment 0.10             368     520    16.6     6.3     27,493
M4 adjustment 0.15             427     713    15.9     6.4     27,362
M2 adjustment 0.15             519     775    16.4     6.2     27,353
placement control              641     1,068  -0.4     6.4     27,643
band padding, 50% density      501     773    13.7     6.4     27,598
band padding, 42% density      463     912    2.6      6.3     27,683
band padding, 35% density      333     495    -43.6    6.4     27,502
============================== ======= ====== ======== ======= ======

The padding puts a partial placement blockage over the band in front of
columns 0 and 1 (die frame, x 38.5 to 48.5 and 59.5 to 70.8 um, y 37.0 to
60.4 um). It pushes the level pipe east, and the overflow follows it to the
band over column 2 (429 of the 773 tracks at 50%) and to the margins of
columns 1 and 2. The crossing demand stays, so we don't count it as a fix.
Routability-driven placement on an earlier control (784 entries, 1,328
tracks, 14.2 ps) gave 765 entries, 1,604 tracks and 3.8 ps. A lower M4
adjustment only gives back reserve that the detailed router already uses.
The setup slack of the control moved by 14.6 ps with a small change to the
spares stage alone, so the slacks of the placement runs tell little.

We keep the flow as it is. The overflow is reserve in use on M2 and M4, in
two known places, and detailed routing closes there with no violation.

Hot regions
-----------

Spare cells and any new logic should keep out of these boxes, which join
the hot boxes of release 1.1 and of the current flow (core frame, um).

==================== ======= ======= ======= =======
Region               x0      y0      x1      y1
==================== ======= ======= ======= =======
band, column 0       33.69   32.55   47.94   62.76
band, column 1       57.63   32.55   71.88   62.19
north margin, col 1  59.34   95.25   67.32   96.39
south margin, col 1  59.34   -1.08   67.32   0.06
==================== ======= ======= ======= =======

Unchecked
---------

No detailed route was run on any trial, so the figures above stop at global
route. The layer split comes from a second global route of the release
database, not from the stage's own report, which has 1,482 tracks against
its 1,334. The picture draws the cells of the final DEF, not of the global
route database.
