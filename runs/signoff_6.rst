Sixth whole sign-off runs
=========================

The base layouts were built again from the same netlists with the register
files clocked at the registers' median arrival (run record "Flat clock
skew: the register files' clock feeds"), the slice's hold margin at 14 ps,
and 8 ps more hold at the top's scan inputs in its layout steps. The ECO
stage then ran on the new routed slice with its SLVT twins, per-net
placement, pin registers at their pins and base nets closed to repair (run
record "ECO closure: setup at the accumulate and slew at op_data[1:0]").
Layout scripts of commit ``4694b7a``; ``246d207`` adds the hand-off only.

Each level ran once with ``--record``, which wrote runs/signoff.csv, and
once more with ``--release`` on the same layouts (``signoff run -j 4``, in
two lanes side by side, base and ECO, each slice before its top)::

  SIGNOFF PASS obe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aboyne_obe: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS obe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN aboyne_obe_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, faults, record

The ECO top's one open item is the ``tool:`` row: sign-off's frozen check
stops with "frozen.start is the final layout itself", since the ECO top's
DEF is the base top's by specification. The release runs are listed at the
end.

=============================== ============= ============= ============= =============
Figure                          slice         top           ECO slice     ECO top
=============================== ============= ============= ============= =============
setup slack, SS                 +25.8 ps      +40.4 ps      +25.7 ps      +40.4 ps
hold slack, FF                  +12.6 ps      +14.9 ps      +11.2 ps      +14.9 ps
cell area                       5,236 um2     2,997 um2     5,251 um2     2,997 um2
workload power, SS              83.0 mW       374.9 mW      83.0 mW       374.8 mW
IR drop, VDD                    0.68%         1.81%         0.68%         1.81%
port register skew, SS          19.6 ps       22.8 ps       19.7 ps       22.8 ps
mutants                         30/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20
latency (bench)                 16 cycles     16 cycles     16 cycles     16 cycles
=============================== ============= ============= ============= =============

The power and the paths through the macros rest on their typical-only
views, so they are estimates. The top's figures include the slices through
their views; the ECO top's slack is the base top's, since the ECO slice's
view changes no path that limits the top.

The ECO slice's frozen check passes with 129 cells added, none moved, one
removed (the base gate whose cone the patch replaced) and 30 resized in
place (SLVT twins)::

  figures: cells_added=129 cells_removed=1 cells_resized=30 cells_moved=0 nets_rerouted=902

Own checks
----------

=============================== ============================================ ======
Check                           Base layouts                                 ECO layouts
=============================== ============================================ ======
flat timing                     setup +12.4 ps, hold +12.8 ps, 6 sessions    setup +10.1 ps, hold +11.3 ps
flat clock                      SS 528.1 ps, skew 54.9 ps; FF 319.7 ps,      SS 528.1 ps, 54.9 ps; FF 319.9 ps,
                                36.5 ps                                      36.7 ps
SLVT share                      2.4% of 131,527 cells                        2.6% of 132,039 cells
slice utilization, channels     53.42%, widest 9.996 um                      same floorplan
IR split                        VDD 1.81 + 0.68 = 2.49%                      VDD 1.81 + 0.68 = 2.49%
wires over the slices           0 um on M6                                   0 um on M6
timing model exceptions         no port path                                 no port path
scan shift                      4 slice chains, 24 top chains                the same, new flops included
four-state reset                RTL and both routed netlists                 both routed netlists
clamp reserve (trial netlist)   FAIL, -34.2 ps trial                         (not run)
clamp in the routed ECO         (not run)                                    26.7 ps against 45.6 ps: pass
routed ECO equivalence          (not run)                                    proved (``make equiv-slice-eco``)
top frozen, file for file       (not run)                                    DEF and netlist equal: pass
=============================== ============================================ ======

All pass but the trial-netlist clamp reserve, which stays a listed miss
(``signoff/pending``). The bad cases of every own check failed as they must
(``make checks-layout-bad checks-sim-bad check-clamp-reserve-bad``,
``check-top-frozen-bad``, ``check-handoff-bad``).

Release runs
------------

``signoff run -j 4 --release`` on the same layouts, after the record::

  SIGNOFF PASS obe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aboyne_obe: 31 passed; not applicable: frozen, antenna, faults
  SIGNOFF PASS obe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL aboyne_obe_eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, faults
  ERROR frozen       0 of 1 items passed, 4 s
          error run: frozen.start is the final layout itself [open: tool: ...]

The release bars compare each run's figures with runs/signoff.csv
(``record`` passed in all four) and fail what a plain run leaves open, so
the ECO top's one open item, the ``tool:`` row on the frozen check, fails
its release run. Nothing else is open at any level of either revision.

``make handoff`` then built ``build/handoff/base`` and ``build/handoff/eco``
from these reports (about 510 MB each). The ECO folder carries
``OPEN_ITEMS.txt`` with the frozen item, since ``tools/handoff.py`` takes a
failed release run only where every unmet item stands on a ``tool:`` row.

From a clean checkout
---------------------

Two fresh clones, each with an empty ``build/``, ran ``make signoff`` and
``make signoff-eco`` side by side (scripts of ``51b593c``, then ``f02c0bf``
for the ECO, whose first try stopped at once because no rule made the base
slice's final netlist). Every layout was built from synthesis on, and every
sign-off run compared its figures with runs/signoff.csv::

  SIGNOFF PASS obe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aboyne_obe: 30 passed; not applicable: lock, frozen, antenna, faults
  signoff: 9 passed, 1 failed            (check-clamp-reserve, the listed miss)
  SIGNOFF PASS obe_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF OPEN aboyne_obe_eco (not signed off): 30 passed; open: frozen; not applicable: lock, antenna, faults
  signoff-eco: 10 passed, 1 failed       (check-handoff-bad, see below)

``record`` passed in all four (16 and 17 figures within 2%), and the own
checks gave the figures above to the tenth of a picosecond. ``lock`` has
nothing to compare in a clone outside the project's home. In the ECO clone
``check-handoff-bad`` failed for the wrong reason: the base slice's GDS,
which it hands over, had not been built there. The target now builds the
files it hands, and in that clone it then passed.
