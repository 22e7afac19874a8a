Top, first placement
====================

The first top placement used the outline of 522.2 by 229.5 um (wider channels
than the specification's plan), the slice views of the placed slice and the
top's functional constraints. Three endpoints failed::

  rst_n -> feed_tready                        path delay   -58.9 ps
  scan_in[21] -> u_merge.g_slice[2].arrived_data[61]/SI    -46.2 ps
  u_core_reset.stage2 -> feed_tready          clk          -21.5 ps

The scan path is a pin placement fault. The pins were placed at the floorplan,
before any chain existed, and ``scan_in[21]`` landed at the southwest corner,
480 um from the first flop of chain 21 at the east edge. Seven buffers carried
it across the die. We now place the pins again after stitching, which moves
every scan port to its chain.

The reset paths are real. The core reset forces ``feed_tready`` and
``trig_valid`` low through logic alone after their last flops, and the
constraints give that path one period less the 470 ps output delay. The reset
pin sat in the middle of the south edge and ``feed_tready`` in the middle of
the west edge, about 400 um apart.

============================ ============
Figure                       Value
============================ ============
worst setup slack            -58.9 ps
total negative slack         -105.1 ps
worst hold slack, ideal      -7.3 ps
============================ ============

The hold figure is an input port with no minimum delay going straight into
the parser's feed register. It waits for the clock tree, which moves it.
Routing and the clock tree were not run.
