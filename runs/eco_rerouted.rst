Rerouted nets of the ECO slice
==============================

Sign-off's frozen check of the ECO slice counts 902 rerouted nets, where the
ECO stage reports that it routed 230 nets again::

  eco: 129 cells added, 1 removed, 41045 fill cells taken out, 230 nets routed again, 0 router violations
  figures: cells_added=129 cells_removed=1 cells_resized=30 cells_moved=0 nets_rerouted=902

We compared the two routed DEFs net by net (``make eco-rerouted``, which runs
``flow/obe_slice/eco_rerouted.py`` on the base and ECO final DEFs). The layouts
were rebuilt from a clean clone of ``b79f460``, and the ECO stage gave the
same counts as in the sixth runs::

  cells added: 129
  nets with new or changed pins: 234
  nets with the same pins and other wiring: 668 (23 clock nets)
  sum: 902
    changed wiring within 2 um of a new cell: 265
    changed wiring within 5 um of a new cell: 506
    changed wiring within 10 um of a new cell: 652
    changed wiring within 20 um of a new cell: 667
    distance to the nearest new cell: median 2.9 um, largest 32.3 um
    share of a net's segments changed: median 0.25, 90th percentile 0.68

So sign-off's figure is the 234 nets of the change plus 668 base nets whose
pins are the same but whose wires moved. Of the 234, 231 reach an added cell
and three lost a pin of the removed gate ``_27569_``. Four of the 231 are the
clock leaves that the new flops joined (``clknet_leaf_53_clk``, ``_88_``,
``_90_`` and ``_91_``). The stage counts signal nets only, and 227 + 3 = 230
is its figure. The clock leaves are rewired by the router because their pins
changed (``GRT-1278`` names one of them).

The 668 base nets are the detailed router's doing. The stage leaves every
other wire in place, but the new cells sit in a routed slice with little
free track, so the first pass over the new nets ends with 301 violations
(``DRT-0199`` in ``build/obe_slice_eco/route/run.log``). The search and repair
passes that clear them rip up and reroute every net in a violating region,
base nets included, and that took 11 passes to reach zero. That is why every
changed base wire lies near a new cell (all but one within 20 um, half within
3 um) and why a typical net keeps three quarters of its segments. The 23
clock nets are leaves whose wires pass through those regions, and their
sinks are unchanged, which the frozen check's clock tree item confirms.

Nothing of this changes timing beyond what sign-off measures, since the ECO
slice is extracted and timed from its own routed layout. Holding the base
wires fixed would need the method in the sign-off guide (the held nets made
special in a scratch session and the new wiring spliced back), which we have
not tried. The requirement freezes macros, clock tree and placement, and
sets no bound on rerouted nets, so no row is open for this.
