Slice, global and detailed routing
==================================

Global routing (``make groute-slice``) uses M2 to M5 with the 0.25 layer
adjustment of the placement trials, then repairs setup and hold at both
corners on the routed wires and routes the changed nets again. Detailed
routing (``make route-slice``) runs on 8 threads with M5 as the top layer.
``make final-slice`` adds fillers of all three flavours, writes the database,
DEF and netlist, and only then extracts, and ``make gds-slice`` merges the
kit's cell layouts into the DEF with KLayout. The register files have no
layout and stay empty cells. The layout tool's own lines behind this record
are in the tools folder's layout log.

Pin access
----------

The first detailed route stopped at once, because 840 macro pins had no
access point. The 840 pins are those of the four north macros. Their M4 pins stand at a
48 nm pitch on the west edge, and with the row flush against the core's top
edge their centres fell 6 nm off the M4 tracks (at 81.954 um, the track is at
81.948 um). The south row, mirrored at the core's bottom edge, was on the
tracks. The floorplan now moves any macro whose pins are off the tracks
onto the nearest one that keeps it in the core. Floorplan to stitched
placement take under a minute, and the floorplan check passes as before.

Pin edges
---------

The second route ended with 183 violations after 8 rounds, and a second call
on its wires gave 184. Of those 184, 125 sat on the pin edges of the
register files, such as x = 60.624 and 82.224 um, one M5 track over the pin
column, as V4 cut spacing and M5 end-of-line faults. The router was
dropping vias from that M5 track onto neighbouring pins 48 nm apart, and
their cuts break the V4 spacing. The rest were spacing faults and 15
shorts, most in the band just east of the first macro column, where every
input from the west side enters. The global route stage now puts an M5
routing obstruction over a 72 nm strip along each macro's pin edge, so the
pins are reached along M4. The next detailed route finished with no
violation in 145 s, and after the repairs of the sign-off record it again
finished clean, in 76 s.

Global route overflow
---------------------

Global routing reports 691 to 750 gcell edges over the adjusted capacity,
and every one of them still has free tracks, so we took them as
the cost of the 25% reserve and not as true overflow. They lie mostly in the
band at x = 30 to 50 um, where the configuration and operation inputs cross
the first channel. Detailed routing closes there, so we left the reserve as
it is.

================================ ============= ============= ============= =============
Figure                           off-track row 183 faults    keepout       port buffers
================================ ============= ============= ============= =============
setup slack after repair         12.9 ps       12.7 ps       10.2 ps       11.8 ps
hold slack after repair          7.1 ps        6.7 ps        6.9 ps        6.0 ps
edges over adjusted capacity     256           735           749           691
router violations                no access     183           0             0
cells                            32,917        33,108        33,028        33,250
utilization                      60.7%         60.8%         60.8%         60.9%
mean insertion, SS / FF          257.5 / 155.4 256.6 / 154.1 256.2 / 153.9 254.0 / 151.3
wire length                      not routed    246,072 um    not kept      247,388 um
================================ ============= ============= ============= =============

The slacks are the layout tool's at global route, with both corners loaded.
The last column adds the port buffers and the shift-mode hold budget of the
sign-off record to the keepout.
