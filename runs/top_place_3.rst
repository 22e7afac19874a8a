Top, outline and mesh of the specification
==========================================

We brought the top to the specification's plan: a 20 um parser column, table
pairs with 14 um channels and 4 um between them, a 20 um dispatcher column, a
15 um merge column and a 15 um south strip. With the current slice (140.08 by
97.47 um) the die is 460.67 by 222.21 um, an aspect ratio of 2.07. The grid
got the specification's mesh: 2.0 um M8 straps with each net every 6.322 um
(17 to a slice row and its channel, a VDD strap through every slice's middle)
and 2.0 um M9 pairs every 10 um under a 20 um bump array.

The worst path now runs from the registered ready of slice 2
(``u_dispatch.g_slice[2].ready_q``), which stands at the east slice's west
edge, 150 um back to the dispatcher column, where a count of free queue
entries (a short full adder chain) decides ``u_dispatch.hold``. It has 82.3 ps
of slack, and the wire and its buffers take about 200 ps of it. The register
port's read mux (``u_regif.answer_valid[3]`` to ``u_regif.core_rdata[16]``,
85.6 ps) and the quantity difference of a modify in the order table
(``u_table.current[14]`` to ``u_table.op[36]``, 86.9 ps) follow. The reset
paths to ``feed_tready`` and ``trig_valid`` now have 158 and 166 ps. The channel
between the slice rows carries the register port's configuration fan-out and
the dispatcher's links, and a trial global route found 7 gcell edges over
capacity.

============================ ============== ==============
Figure                       before         after
============================ ============== ==============
die                          522.2 x 229.5  460.7 x 222.2
worst setup slack            47.2 ps        82.3 ps
worst hold slack, ideal      -7.3 ps        -8.3 ps
gcell edges over capacity    not measured   7
============================ ============== ==============

Placed again on the next netlists of both levels (die 461.97 by 222.21 um),
the top had 53.8 ps of slack, and its worst paths were these::

  rst_n -> feed_tready (through the synchronizer's test mux)   53.8 ps
  u_regif.target[1] -> u_regif.core_rdata[25]                  73.2 ps
  u_table.empty_slot_errors[2] -> [31], a 32-bit counter       76.4 ps
  u_slice3 -> scan_out[12]                                     78.6 ps

The reset pin is placed by wire length between the two handshake outputs, so
the slack of the reset paths moves from run to run. A trial global route found
19 gcell edges over capacity.

The floorplan check passes, and the early sign-off run on the placed DEF
passes its five checks. The grid stage wrote the feed points of both levels'
IR runs, but no IR run was made. Routing and the clock tree were not run.
