Slice, pins placed again after stitching, then timing repair
============================================================

In the first slice placement the pins were placed once, at the floorplan,
when no cell stood yet and the scan ports drove nothing. The scan inputs then
lay far from the first flops of their chains (the same fault cost the top 46
ps, see "Top, first placement"). We now place the pins again after the chains
are stitched, each within its edge range, and run an incremental timing-driven
placement so that the cells follow. This run also picked up a new netlist
(8,521 flops).

Without repair the worst path had 62.8 ps of slack. We then added setup repair
after the design repair of the placed netlist, with no margin, because a
long port path at the top needed it (see "Top, reset paths to the handshake
outputs") and both levels
share the flow. Repair found no failing endpoint in the slice. It resized
cells for area and swapped many SLVT cells back to LVT, which took slack down
to 39.3 ps and the SLVT share from 12.8% to 1.6%.

============================ ============== ==============
Figure                       pins again     with repair
============================ ============== ==============
worst setup slack            62.8 ps        39.3 ps
worst hold slack, ideal      20.4 ps        20.3 ps
SLVT cells                   12.8%          1.6%
utilization                  56.2%          56.0%
============================ ============== ==============

The two columns differ only in the repair step. The comparison with the first
run also includes the new netlist. Routing and the clock tree were not run.
