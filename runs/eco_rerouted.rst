Rerouted nets of the ECO slices
===============================

Release 1.1 counted 696 rerouted nets in the ECO slice, where its stage
changed the pins of about 230. The detailed router had ripped up and
rerouted base nets, clock leaves among them, wherever its first pass over the
new nets left violations. Both ECO stages now route beside held wires: in a
scratch session read from the patched DEF, every net that the stage does not
change is made special with its wires copied as special wires, the changed
nets are routed, and their wires are spliced back into the DEF
(``flow/common/held_route.tcl``, ``flow/common/def_splice.py``).

Where held wires shut in a pin of the new logic, or a marker of the route
names a held net or lies next to one, that neighbour is released and routed
whole, and the route starts again. The released nets are counted with the
stage's own. ``make eco-rerouted`` and ``make eco2-rerouted`` compare the
routed DEFs net by net. The figures below come from the layouts of
``beda644`` (the release's recorded run rebuilt them from a clean clone).

First ECO, base slice against the first ECO slice::

  cells added: 126
  nets with new or changed pins: 234
  nets with the same pins and other wiring: 65 (0 clock nets)
  sum: 299
    changed wiring within 2 um of a new cell: 65
    distance to the nearest new cell: median 0.2 um, largest 1.5 um

Second ECO, first ECO slice against the second::

  cells rewired, no cell added: 10
  nets with new or changed pins: 21
  nets with the same pins and other wiring: 15 (0 clock nets)
  sum: 36
    changed wiring within 20 um of a new cell: 6
    distance to the nearest new cell: median 26.8 um, largest 31.1 um

================================== ============ ========== ==========
Stage                              own nets     released   rerouted
================================== ============ ========== ==========
first ECO, release 1.1             230          (router)   696
first ECO, old method, new base    234          (router)   891
first ECO, held wires              234          65         299
second ECO, held wires, M2 to M5   21           15         36
================================== ============ ========== ==========

No clock net is rerouted beyond the four clock leaves that the first ECO's
new flops join, which are among its own nets. The first ECO's released nets
all lie within 1.5 um of a new cell. The second ECO's lie in the band in
front of macro columns 0 and 1, 20 to 31 um from the spares, where the
clear's decode crosses on its way from the pin registers on the west edge.

What is still open: a net that gains a pin is meant to keep its old wires
and take a new branch. Where the router moved some of its old wires, the
splice takes the net's routed wiring whole, because another routed net can
now lie where the old wires were. In the first ECO 23 of the 72 nets that
gained a pin kept their wires (12 gave them up where a marker named only
routed nets, and 37 were taken whole), and in the second ECO 3 of 8. Holding the old wires as the net's own
special wiring shut 78 pins off from the router, and dont_touch on those
nets changed nothing. The goals bound the rerouted nets (320 in the first
ECO, 40 in the second) with the released neighbours included. The stricter
bound of the stage's own list (234 and 21) is not met.
