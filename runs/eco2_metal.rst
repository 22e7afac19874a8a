Second ECO in metal only
========================

The second ECO revision makes ``CLAMPED`` write-one-to-clear. It is put into
the routed first ECO slice without adding, moving, resizing or removing a
cell, from the spares that the base holds. The stage is ``make eco2-slice``
(doc/eco.rst, "Second ECO revision"). Figures are from the layouts of
``7069a9f``, which the release's recorded run rebuilt from a clean clone.

Finding the change
------------------

The formal comparison pairs the registers of the routed first ECO slice
(spares left out, spare flops bridged in their chains) with those of the
second revision's netlist::

  registers that differ (1): u_cfg.clamped$_SDFFE_PP0P_
  other points that differ: none
  compare points decided: 35949 of 35949

On the first revision's own two netlists the same job finds no difference,
and the finder fails as it must (``make find-slice-eco2-bad``).

Mapping and timing
------------------

The first mapping used the old ``D`` net of the flag and put four new
levels behind the clamp term. The routed flag path then missed by 52.7 ps
at SS in the layout tool. The old ``D`` net arrives only 20 ps before the
flag's required time, so the mapping now reads the base's arrivals and
avoids a net with less room than a threshold.

=========================== ====== ================= ============ =====================
Mapping                     spares levels before D   routed nets  flag path setup, SS
=========================== ====== ================= ============ =====================
old ``D`` net kept           8     2 on it            20          -52.7 ps (layout)
room of 60 ps                9     1 on the clamp     36          +1.0 ps (layout),
                                   term                           +11.8 ps (sign-off)
room of 100 ps              11     7, set terms last  42          +13.6 ps (layout),
                                   two                            +18.1 ps (sign-off)
=========================== ====== ================= ============ =====================

The patch of the last row uses spares of clusters 08, 15 and 16 beside the
accumulate loop (3 inverters, 3 NAND2, 1 NOR2, 1 AOI21, 3 OAI21). The old
``D`` net is left with its driver alone, so it is removed and the driver's
output stays open. The patched netlist text was proved equal to the second
revision's RTL before routing, and a patch with one input moved to another
net failed that proof (``make equiv-spare-eco2``, ``-bad``).

Routing
-------

The stage routes its own 26 nets (11 new, 3 tie nets that lost pins, 12
that gained pins) beside the held wires of every other net. Two things made
this harder than in the first ECO. The clear's decode comes from the pin
registers on the west edge and has to cross the band in front of macro
columns 0 and 1, where global routing already overflows (run record
"Slice, global route overflow"), and the spares used sit east of it.

=================================== ============================================
Route                               Result
=================================== ============================================
M2 to M3                            stops: a released neighbour reaches a
                                    register file pin on M4 (GRT-0029)
M2 to M4, 8 release rounds          1 open left on a released net
M2 to M4, 30 rounds, 1.5 um margin  clean, 25 released, but sign-off's frozen
                                    check found VIA45 gone on released nets
M2 to M4, no release of nets with   clean, 8 released, but the router moved the
M5 shapes                           old M5 vias of three nets that gained pins
M2 to M5, 30 rounds, 1.5 um margin  clean, 16 released, frozen check passes
=================================== ============================================

The last route is the stage's. It gives 42 rerouted nets (11 new, 5 that
lost pins, among them two that gave up their old wires where a marker named
only routed nets, 10 that gained pins and 16 released neighbours), 0 router
violations, and no clock net. Of the 10 that gained pins, 6 kept their old
wires and 4 were taken whole.

What changed on which mask
--------------------------

No cell, fill cell or clock tree sink changed, and sign-off's ``[frozen]``
check holds the base layers, the clock tree, placement, ports, pins and
outline against the first ECO slice's DEF. Wires and vias changed on M1
(via landings only) to M5 and V1 to V4, which is every routing layer of the
slice. The aim of keeping M5 and V4 was missed.

What is open
------------

* The aim of a route on M2 to M4 alone, which would keep M5 and V4, was
  missed after the four routes above.
* The rerouted nets exceed the stage's own list by the 16 released
  neighbours. The goal bounds the whole (50).
* Hold on the flag path and the routed neighbours rests on the whole
  sign-off run, not on a separate margin of the stage.
