Slice, first placement on the designed floorplan
================================================

We placed the first complete slice netlist (8,394 flops) on the floorplan as
designed: two rows of four macros with their pins facing west into their own
channels, the south row mirrored, and an outline of 137.54 by 98.55 um from
the cell area and an aspect ratio of 1.4. The flops were swapped for their
scan twins, the design was placed by timing, the four chains were stitched by
location, and the slow corner was timed with ideal clocks, 5% derates and the
28 ps setup uncertainty.

One endpoint failed. The path runs from the instrument register of the trigger
evaluation through the threshold select into a ripple comparison of the
imbalance against its threshold, a chain of eleven majority cells, and ends
at the register that remembers whether a record was dropped::

  u_trigger_eval.compare_instrument[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   97.9
  ... MAJx2_ASAP7_75t_L, eleven in series, about 30 ps each
  u_trigger_eval.record_dropped$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)        892.4
  slack                                                                   -10.1

The wires on this path are short and the cells are logic, so the floorplan is
not its cause. The module map shows the placement that the plan asks for: the
occupancy map fills the west region and the two west channels beside the macro
rows, the lists and the accumulate registers sit in the band, and the trigger
logic takes the east region. We kept the floorplan and passed the comparator
to the RTL as a candidate for a tree comparison.

============================ ============
Figure                       Value
============================ ============
worst setup slack            -10.1 ps
total negative slack         -10.1 ps
worst hold slack, ideal      22.0 ps
utilization                  56.2%
============================ ============

Routing, the clock tree and hold repair were not run. Congestion was not yet
measured in this run.
