Fifth whole sign-off runs
=========================

Both levels were built again from synthesis with the two-entry ingress queue,
the slice's outline frozen at 140.72 x 97.47 um, the chains stitched again by
clock leaf after the tree (run record "Scan hold repair by clock leaf"), the
top's M6 kept off the slices (run record "Top wires over the slices") and a
hold margin of 16 ps at the top. ``make signoff SIGNOFF_FLAGS=--record`` ran
both whole sign-off runs on the layouts of commit ``b1277f7``'s scripts and
then the own checks. The figures are in ``runs/signoff.csv``::

  SIGNOFF PASS obe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aboyne_obe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============= ============= =============
Figure                          fourth run    fifth run     fifth run
                                slice         slice         top
=============================== ============= ============= =============
setup slack, SS                 +21.3 ps      +23.0 ps      +99.0 ps
hold slack, FF                  +1.5 ps       +9.0 ps       +14.0 ps
placed cells                    34,448        28,045        20,605
cell area                       5,802 um2     5,235 um2     3,095 um2
clock insertion, SS             236 ps        240 ps        531 ps
clock skew                      37 ps         53 ps         43 ps
IR drop                         0.68%         0.68%         1.81%
workload power                  83.1 mW       83.1 mW       375.1 mW
latency (bench)                 17 cycles     16 cycles     16 cycles
=============================== ============= ============= =============

The power figures rest on the macros' typical views and the assumed 4 mW for
each register file, so they are estimates. The latency figure now counts to
the edge that raises ``trig_valid``, as the interface defines it.

Own checks
----------

=============================== ============================================ ======
Check                           Result                                       Verdict
=============================== ============================================ ======
flat timing                     setup +8.6 ps, hold +1.2 ps, 6 sessions      pass
flat clock                      SS insertion 403.6 to 543.0 ps, skew         FAIL
                                139.4 ps with the register file clock pins,
                                80.5 ps over registers alone
SLVT share                      3.2% of 132,785 cells                        pass
slice utilization, channels     53.42%, widest channel 9.996 um              pass
IR split                        VDD 1.81 + 0.68 = 2.49%                      pass
wires over the slices           0 um on M6                                   pass
scan shift                      4 slice chains, 24 top chains                pass
four-state reset                RTL and both routed netlists                 pass
clamp reserve (trial netlist)   see below                                    FAIL
=============================== ============================================ ======

The flat clock check counts the register files' clock pins, which the
sign-off's own clock check leaves out. Inside each slice they arrive 407 to
535 ps at SS against 466 to 521 ps for the slice's flops. Each register file
has a BUFx12f of its own, fed from the net one level above the leaf whose
driver stands nearest (``attach_macro_clocks``), and that net lies at a
different depth of the tree for different register files: macros 4 and 5
hang on a leaf net, the others two levels higher. The fourth run's tree gave
61.8 ps. A choice of feed net by arrival time, not by depth, is the fix, and
it has not been made, so the miss stands in ``signoff/pending``.

The clamp reserve check measured the clamp's cost as the drop in worst
accumulate slack from the base netlist to a trial netlist of the changed
loop. On this netlist the trial read 34.2 ps faster than the base, because
synthesis maps each netlist afresh, so the check now fails whenever the
trial is faster than the base. The routed ECO measures the cost instead
(run record "ECO revision").
