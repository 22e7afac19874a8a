Slice, outline and straps of the specification
==============================================

The specification fixes the slice height at the macro rows and a 28 um band
and lets the width follow the cell area, and it asks for at least 0.36 um of
VDD M5 across every register file. Our first outlines came from an aspect
ratio of 1.4, which made the band 31.4 um, and the grid had two 0.12 um VDD
straps across each macro. We changed the outline to the fixed height (95.31
um core, 137.92 um wide for that run's netlist of 8,675 flops) and the
straps to 0.216 um at the same 5.4 um pitch, two VDD straps across every
macro.

A static drop estimate of the placed slice with the sources at the top's
landings had shown that the landing distance dominates the drop: with the
flow's own wire resistances, halving the distance between landings from 18.4
to 9.2 um cut the worst drop on VDD from 23.3 to 8.9 mV. Those resistances are
not the kit's sheet values, so we quote this only as the reason to follow the
specification's 6.4 um, which the top's grid now meets.

On the netlist of that run the worst path was the threshold compare of the
trigger evaluation, from ``u_trigger_eval.compare_instrument[0]`` through a
ripple of majority cells to ``u_trigger_eval.record_valid``, with 14.1 ps of
slack. The next netlist (8,691 flops, 4,883 um2 of cells) placed on the same
floorplan, 138.56 um wide, gave 38.9 ps, and its worst paths are these::

  u_trigger_eval.compare_bid_sum[9] -> u_trigger_eval.record_dropped   38.9 ps
  u_level_pipe.eval_held[0] -> u_trigger_eval.compare_ask_sum[22]      46.2 ps
  u_level_pipe.eval_quantity[24] -> u_trigger_eval.compare_bid_sum[17] 48.6 ps
  u_trigger_fifo.reserved[2] -> u_map.head_class[1]                    49.7 ps

The first three are the imbalance sums and their compare, chains of full
adders and majority cells. The fourth starts at the trigger FIFO in the east
region and ends in the occupancy map in the west region: the FIFO's fill
level decides whether the slice takes an operation, and that decision fans
out to 25 loads through three buffers, about 190 ps, before the map's update
logic. The accumulate loop, from the macros' read data through the forwarding
mux and the adder to ``u_level_pipe.acc_result``, has 58.0 ps, of which the
macro's clock to output takes 240 ps with its 10% derate.

============================ ================= =============== ===============
Figure                       before            after           next netlist
============================ ================= =============== ===============
core                         137.54 x 98.55    137.92 x 95.31  138.56 x 95.31
worst setup slack            39.3 ps           14.1 ps         38.9 ps
worst hold slack, ideal      20.3 ps           20.6 ps         21.0 ps
utilization                  56.0%             56.0%           55.9%
gcell edges over capacity    not measured      108             36
============================ ================= =============== ===============

The netlist changed between the first two columns as well, so the slack moved
for both reasons. On the last netlist the floorplan check passes, and the
early sign-off run on the placed DEF passes its five checks. The congestion figure comes from a trial global
route at a 0.25 layer adjustment and counts gcell edges over capacity, all of
them with free tracks on other layers. Routing, the clock tree, hold repair
and the slice's own IR run were not run.
