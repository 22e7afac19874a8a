Seventh whole sign-off runs
===========================

These runs sign off both revisions from one target. No RTL and no layout
script changed since the sixth runs. The ECO top's frozen check now starts
from the base top's routed netlist, the ECO slice has a goal on cells added
plus moved, and the bench has the full-FIFO phase in its backpressure run.

A clean clone of ``6fe15d4``, with an empty ``build/`` and an empty home, ran
``make signoff SIGNOFF_FLAGS=--record``. It built both revisions from
synthesis to GDS and views, ran the two lanes side by side (``signoff run -j
4``, each slice before its top) and then the own checks of both revisions.
It took 55 minutes::

  SIGNOFF PASS obe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aboyne_obe: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS obe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aboyne_obe_eco: 31 passed; not applicable: antenna, faults, record
  signoff: 22 passed, 1 failed

The failed step is ``check-clamp-reserve``, the listed miss. The record wrote
the same figures as the sixth runs, to the last digit, and one new figure,
the ECO slice's ``cells_added_or_moved`` (129).

=============================== ============= ============= ============= =============
Figure                          slice         top           ECO slice     ECO top
=============================== ============= ============= ============= =============
setup slack, SS                 +25.8 ps      +40.4 ps      +25.7 ps      +40.4 ps
hold slack, FF                  +12.6 ps      +14.9 ps      +11.2 ps      +14.9 ps
cell area                       5,237 um2     2,997 um2     5,251 um2     2,997 um2
workload power, SS              83.0 mW       374.9 mW      83.0 mW       374.8 mW
mutants                         30/30, 20/20  29/30, 20/20  30/30, 20/20  29/30, 20/20
latency (bench)                 16 cycles     16 cycles     16 cycles     16 cycles
=============================== ============= ============= ============= =============

The power and the paths through the macros rest on their typical-only views,
so they are estimates. The ECO slice's former survivor, FIFO entry 0's write
enable stuck at 1, is now caught by the full-FIFO phase. The top's survivor
is the initialization sweep's order, which the interface leaves free.

The ECO top's frozen check, from the base top's netlist::

  PASS  frozen       4 of 4 items passed, 37 s
  figures: cells_added=0 cells_removed=0 cells_resized=0

and the ECO slice's, from the base slice's routed DEF::

  PASS  frozen       6 of 6 items passed, 80 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: cells_added=129 cells_removed=1 cells_resized=30 cells_moved=0 nets_rerouted=902 cells_added_or_moved=129

Own checks
----------

=============================== ============================================ =============================
Check                           Base layouts                                 ECO layouts
=============================== ============================================ =============================
flat timing                     setup +12.4 ps, hold +12.8 ps, 6 sessions    setup +10.1 ps, hold +11.3 ps
flat clock                      SS 528.1 ps, skew 54.9 ps; FF 319.7 ps,      SS 528.1 ps, 54.9 ps; FF
                                36.5 ps                                      319.9 ps, 36.7 ps
SLVT share                      2.4% of 131,527 cells                        2.6% of 132,039 cells
slice utilization, channels     53.42%, widest 9.996 um                      same floorplan
IR split                        VDD 1.81 + 0.68 = 2.49%                      same
scan shift, four-state reset    pass                                         pass
flow-control checkers           pass on every bench run                      pass on every bench run
clamp reserve (trial netlist)   FAIL, -34.2 ps trial (listed miss)           (not run)
clamp in the routed ECO         (not run)                                    26.7 ps against 45.6 ps: pass
routed ECO equivalence          (not run)                                    proved
top frozen, byte for byte       (not run)                                    DEF and netlist equal: pass
=============================== ============================================ =============================

Every bad case failed as it must, the flow-control checkers' two planted
faults included.

Release runs
------------

The same clone, brought to ``dbecb4b`` (the record above and the review rows,
no layout input), ran ``make signoff SIGNOFF_FLAGS=--release``. Every layout
stage found its inputs unchanged, so only the sign-off runs and the own
checks ran (40 minutes)::

  SIGNOFF PASS obe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aboyne_obe: 31 passed; not applicable: frozen, antenna, faults
  SIGNOFF PASS obe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS aboyne_obe_eco: 32 passed; not applicable: antenna, faults
  signoff: 22 passed, 1 failed

``record`` passed at all four levels (17, 17, 16 and 17 figures within 2%),
and the one failed step is again ``check-clamp-reserve``. ``make handoff``
then filled ``build/handoff/base`` and ``build/handoff/eco`` with 96 files
each, and the ECO folder no longer needs a list of open items.

Not run here: the Murphi models (``make model``), which no change touched.
