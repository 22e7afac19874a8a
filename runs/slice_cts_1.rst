Slice, clock tree and hold repair
=================================

The clock tree stage builds the slice's tree from BUF cells with M5 wire
values, a skew bound of 30 ps and a slew aim of 45 ps, then reads the
constraints again so that the port budgets follow the tree, and repairs setup
and hold with the slow (SS) and fast (FF) Liberty loaded together. The
register files have a typical view only, which serves both corners. The
stage runs ``make cts-slice``. The layout tool's own lines behind this record
are in the tools folder's layout log.

Register file clocks
--------------------

In the first run the eight register files were taken off the tree before it
was built and put back on the leaf net whose buffer stood nearest to each
clock pin. The tree itself was good (233.6 to 256.6 ps, 23 ps of skew, 831
buffers for 8,691 sinks), but each register file clock pin loads 25 fF, and
``wclk`` and ``rclk`` together doubled the load of a BUFx4 leaf that already
drove 14 flops, to 55 fF of pins on 16 loads. At SS the register file of
instrument 4 was clocked at 313 to 359 ps, about 100 ps after the flops
around it. That pushed the read data later and left 70 ps of hold misses at the write
inputs that the hold repair could not mend (``ren_in`` of instrument 5 stayed
at -70.2 ps). We now give each register file a BUFx12f of its own beside its
clock pins, fed from the net one level above the nearest leaf, so its edge
arrives with the flops' edge. The tree-only slack moved from -63.2 to -5.3 ps
of setup and from -74.1 to -28.4 ps of hold.

Hold margin
-----------

With a 15 ps hold margin the repair stopped at its buffer limit after 6,020
buffers, with 7,407 endpoints under the margin. Almost all of them are the
scan chains: of the hold buffers in the second run, 4,809 drive an ``SI`` pin
and 62 a ``D`` pin. The layout steps time shift and capture together (the
scan enable is left free in a run-time copy of the constraints) because the
sign-off shift mode holds every chain to the fast corner's hold. A 6 ps margin
covers the 4 to 6 ps that flat timing inside a top has cost elsewhere and
asks for 5,100 to 5,300 buffers, still a sixth of the slice's cells. The
kit's HB delay cells are barred by the ``*xp*`` pattern of the don't-use list.
Freeing them would cut that number, and this has not been tried.

============================== ============= ============= =============
Figure                         first run     second run    on-track row
============================== ============= ============= =============
register file clocks           leaf nets     own buffers   own buffers
hold margin                    15 ps         6 ps          6 ps
worst setup slack              3.9 ps        6.9 ps        17.5 ps
worst hold slack               3.7 ps        6.0 ps        6.0 ps
hold buffers                   6,098         5,163         5,360
cells                          33,195        32,176        32,323
utilization                    61.3%         60.2%         60.3%
mean insertion, SS / FF        241.6 / 145.5 241.4 / 145.5 243.2 / 146.0
============================== ============= ============= =============

The last column is the same stage after the floorplan fix described in the
routing record. The slacks are the layout tool's own, at both corners, on
estimated wires. The insertion delay of about 240 ps at SS lies inside the
210 to 260 ps that the top's budget leaves to the slice.
