Top, reset paths to the handshake outputs
=========================================

With the pins placed again after stitching the scan path passed, but the
reset paths to the two handshake outputs got worse::

  rst_n -> feed_tready    path delay   -108.4 ps
  rst_n -> trig_valid     path delay    -22.3 ps

The reset synchronizer's output mux sits next to the reset pin in the middle
of the south edge and drives the forcing gates of ``feed_tready`` on the west
edge and ``trig_valid`` on the east edge. The pin placer balanced the reset
pin between them, so neither path could be short. We moved the feed handshake
pins (``feed_tvalid``, ``feed_tready``) to the south end of the west edge,
nearest the reset's entry. ``feed_tready`` then passed, and ``trig_valid``
took its place at -100.7 ps, because the mux moved west with the handshake.

The wire itself is not too long for the budget. The arrival of 568 ps for
about 370 um came from weak buffers (slews up to 97 ps) that only met the
slew limits. We added setup repair after the design repair, which rebuffered
both reset nets and closed every endpoint.

============================ ============ ============ ============
Figure                       pins again   handshake    repair
============================ ============ ============ ============
worst setup slack            -108.4 ps    -100.7 ps    47.2 ps
total negative slack         -130.7 ps    -100.7 ps    0
worst hold slack, ideal      -7.2 ps      -7.2 ps      -7.3 ps
============================ ============ ============ ============

Repair rebuilt ten cones of logic. The equivalence check of the placed netlist
against the RTL was not run here. Routing and the clock tree were not run.
