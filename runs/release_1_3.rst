Release 1.3: the 1.15 GHz grade
===============================

Release 1.3 adds a speed grade of the block whose core clock runs at
0.869 ns (1.151 GHz), with the second ECO revision's function built in from
synthesis, the base's outlines and every other target of the specification.
It closed with the floorplan and the thresholds alone. No RTL changed, so
the grade's sources equal the second revision's file for file. The figures
below come from one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of ``94bae90`` unless another run is named, and the layouts of the
three released revisions in that run are the DEF and netlist files of
release 1.2.1 byte for byte. That run gave SIGNOFF PASS at all eight levels
and counted ``signoff: 55 passed, 1 failed`` over its runs and own checks
(the failure is the listed clamp reserve) in 80 minutes. Each level then
passed again with ``--release`` on the same layouts, in runs of their own,
and ``make handoff`` built four folders of 96 files each from that build.

Budgets first
-------------

Two gaps between sign-off and the project's own sessions were explained
before the grade's margins were set (run record "Timing gaps between
sign-off and the own sessions"):

- The port sessions read ``scan_out[10]`` of release 1.2 top alone at
  +14.1 ps where sign-off read +48.5 ps. Sign-off's timer takes a budget's
  reference register late for setup with no credit for the shared clock
  path (+44.2 ps), and its own extraction read the port's wire 9.6 ps
  slower. The port sessions now time each budget that way and read sign-off's
  extraction, and every port of release 1.2.1 reads within 1 ps of sign-off.
- Flat timing read the second revision's accumulate loop 15.5 ps worse
  than the slice alone. Its database carried no layer resistances, so the
  checks' extraction guessed them (8.9 ps), and the layout tool's extraction
  reads 6.0 ps worse than sign-off's. With the extraction mended, flat and
  alone read the slice's internal paths alike, and the grade's slice keeps
  the base's repair targets.

The grade's slice port budgets stay at 0.40 ns on both sides and 0.55 ns on
``scan_out``, derived in the specification ("Slice port budgets at
0.869 ns"). Flat timing counts the top's port budgets from a mean arrival
that the slices' registers set about 30 ps before the top's own, so the
top's layout steps time its core-clock outputs with 40 ps more and give
``rst_n`` 15 ps more hold. On the grade's first top that took the worst
flat setup inside the top from -2.1 ps (at ``feed_tready``) to +35.8 ps,
and the worst shift hold inside the top from -7.1 ps (at ``rst_n``) to
+12.6 ps.

Trial at placement
------------------

Synthesis at 0.869 ns maps the slice to 24,252 cells (7.5% SLVT) and the
top to 9,517 (2.3% SLVT), against 24,563 and 9,810 for the second revision
at 0.943 ns. The slice's global route overflow in front of macro columns 0
and 1 came from the occupancy map spilling into the first two pin
channels. With the macro columns flush east the map fills one region west
of them, and the overflow fell from 1,116 entries (2,315 tracks) to 6
(8 tracks, all within the router's reserve). The run record "Grade slice,
global route overflow at its cause" has the maps and the trials. The
register files' read and write sides read +24.8 and +24.3 ps at SS on the
routed slice, so their clock stays at the registers' median arrival, and
hold at FF reads +217.0 and +15.3 ps on the two sides.

The plan's five path classes, worst setup slack at SS in ps
(``runs/path_classes_1.3.txt``, ``make check-path-classes``):

=========================== ========= ========= ========= ========= ========= =======
Class                       base fp,  base fp,  grade,    grade,    grade,    plan's
                            placed    glob. rt  placed    glob. rt  flat      gain
=========================== ========= ========= ========= ========= ========= =======
accumulate loop with clamp  +42.6     +13.3     +47.7     +33.1     +24.8     73
trigger evaluate, compare   +52.2     +23.1     +65.6     +25.7     +24.8     56
clamp to overflow counter   +54.6     +29.3     +82.0     +27.8     +23.7     64
top order-table forming                         +31.6     +99.0     +100.3    30
chain ends to ``scan_out``  +124.8    +10.0     +84.0     +93.4     +87.8     39
=========================== ========= ========= ========= ========= ========= =======

"base fp" is the grade's netlist on the base floorplan, "placed" the
stitched database with ideal clocks and "glob. rt" the global route step.
The top's placed figure has ideal clocks too, and its slice columns are
the slice alone. The floorplan gave the loop about 20 ps at global route
and the scan outputs 83 ps. Thresholds did the rest: the global route step
had 6.8% of the slice's cells SLVT, and the recovery on routed wires took
that to 1.9% where 25 ps of setup remained. The SLVT share stayed far
below 32% at every stage, so no class needed a restructure of the loop or
another stage, and the design review's rows R18 to R21 record why.

Full pass
---------

Both grade levels gave SIGNOFF PASS, the slice with 28 checks passed and
the top with 30, in both modes and every corner. The grade's own checks all
passed: flat timing, clock insertion and skew, SLVT share, utilization and
channels, the IR sum, wires over the slices, the timing model's exceptions,
the port setup and hold sessions, the scan shift simulation through every
chain of both levels, the four-state reset run on the routed netlists, the
routed slice's proof, cells by origin and the path classes.

===================================== =================== ===================
Figure                                ``obe_slice_fast``  ``aboyne_obe_fast``
===================================== =================== ===================
setup slack, func at SS               +29.8 ps            +50.9 ps
hold slack at FF (func, shift)        +6.3, +3.6 ps       +5.1, +5.1 ps
IR drop, VDD and VSS (share)          0.74%, 0.71% (0.82) 1.94%, 1.92% (2.18)
workload power at SS (estimate)       89.4 mW             402.6 mW
logic leakage at SS and FF            194.5, 13.2 uW      97.1, 7.8 uW
placed cells (spares apart)           26,898 (26,546)     12,459 (12,235)
hold buffers                          97                  349
cells SLVT                            1.9%                5.0%
===================================== =================== ===================

Flat timing over both levels at 0.869 ns reads setup at SS of +23.7 ps
(the clamp into the overflow counter in slice 0) and hold at FF of +5.0 ps
(a register-port input), both modes and three corners. The block's clock
reaches its registers at 387.3 to 425.6 ps at SS (skew 38.3 ps) and 242.7
to 270.8 ps at FF (28.1 ps). The worst scan output flat is ``scan_out[1]``
at +87.8 ps. Of the block's 120,051 placed cells 2.2% are SLVT.

The hold margins are the base's, which were measured from the global route
step to sign-off. On the grade they left the slice +6.3 ps in func and
+3.6 ps in shift at FF (the step read +6.7 ps), and the top +5.1 ps (its
routed repair read +4.9 ps and added no buffer).

Runs that decided something
---------------------------

=========================== ==============================================================
Run (``runs/runs.csv``)     What it decided
=========================== ==============================================================
fast-slice-trial-*          the macro columns flush east and 15% reserve on M2 and M4
                            (run record "Grade slice, global route overflow at its cause")
fast-flat-1                 flat setup -2.1 ps at ``feed_tready`` and shift hold -7.1 ps at
                            ``rst_n`` on the first layouts, so the top's layout steps time
                            the core-clock outputs with 40 ps more and ``rst_n`` with 15 ps
                            more hold
fast-slice-route-1,         the slice repaired to 16 ps above zero read its classes the
fast-flat-2                 same flat as alone, and the timing gaps record found no flat
                            difference once the extraction was mended, so the margin went
                            back to the base's zero (fast-slice-route-2: +23.7 ps, 1.9%
                            SLVT, 94 cells fewer)
fast-top-signoff-1          the grade's top passes every sign-off check but the slice's
                            report and the record row, which need a record run
record-3117faa              all eight levels passed sign-off, and the own checks of the
                            second ECO revision failed: flat timing read -23.7 ps on its
                            accumulate loop. That extraction read a Liberty only to set the
                            platform's layer values in their units, which moved the
                            extraction of every database (the first ECO slice's
                            capacitance by +12.6%). The values are now set in the
                            database's own units, and that run was stopped and redone
=========================== ==============================================================

Excerpts at sign-off
--------------------

The worst setup path of the slice alone, a register file read into the
accumulate result (sign-off's ``timing/func/SS/setup.rpt``, ns)::

  2   50.2578    0.0622    0.0506    0.2194 ^ clkbuf_macro_2/Y (BUFx12f_ASAP7_75t_L)
  1    1.6249    0.0075    0.2398    0.4646 v u_level_pipe.g_ladder[2].u_ladder.u_macro/rdata_out[0] (fakeregfile_128
  1    0.6726    0.0116    0.0249    0.9786 ^ _31269_/Y (AND2x2_ASAP7_75t_L)
                            0.0083    1.0438   clock reconvergence pessimism
                           -0.0353    1.0084   library setup time
                                      0.0298   slack (MET)

The worst setup path of the top alone, ``trig_ready`` into the merge's
output register, and its worst hold path at FF, a dispatcher queue's scan
hop::

                            0.4250    0.8775 v input external delay
                  0.0171    0.0000    1.1629 v u_merge.output_data[59]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                      1.2137   data required time

  2    1.5130    0.0179    0.0378    0.2858 v u_dispatch.g_slice[2].g_entry[2].entry_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                           -0.0241    0.2739   clock reconvergence pessimism
                            0.0069    0.2809   library hold time
                                      0.0051   slack (MET)

Flat timing (``make check-flat-excerpt``)::

  fast setup func SS: slack 23.7 ps, u_slice0/u_level_pipe.acc_row[0]$_DFF_P_ to u_slice0/u_cfg.overflow_count[28]$_SDFFE_PP0P_
    launch clock at the start point  447.1 ps
    capture clock                    1247.0 ps
    clock reconvergence credit       33.7 ps
  fast hold func FF: slack 5.0 ps, reg_wdata[17] (input port clocked by reg_clk) to u_regif.held_wdata[17]$_DFFE_PP_

The grade against the second revision
-------------------------------------

======================================= ======================= =======================
Figure                                  second ECO revision     1.15 GHz grade
======================================= ======================= =======================
core clock                              0.943 ns                0.869 ns
setup at SS: slice, top, flat           +16.6, +44.0, +10.0 ps   +29.8, +50.9, +23.7 ps
hold at FF: slice, top, flat            +3.0, +4.8, +3.0 ps     +3.6, +5.1, +5.0 ps
SLVT share, block and slice             3.2%, 3.4%              2.2%, 1.9%
slice logic leakage, SS and FF          217.1, 15.9 uW          194.5, 13.2 uW
top logic leakage, SS and FF            75.4, 5.5 uW            97.1, 7.8 uW
workload power, slice and top           82.5, 372.1 mW          89.4, 402.6 mW
IR drop VDD, slice and top              0.68%, 1.80%            0.74%, 1.94%
hold buffers, slice and top             109, 497                97, 349
placed cells without spares             27,442, 12,657          26,546, 12,235
latency                                 16 cycles, 15.09 ns     16 cycles, 13.90 ns
======================================= ======================= =======================

The second revision's leakage comes from the leakage sessions of ``make
check-cell-origin`` (``checks/cell_origin.tcl``) on its routed slice, since
its slice has no stage databases of its own, and from release 1.2.1's top,
whose layout it shares. The grade's slice spends less leakage than the
second revision's although it runs 8.5% faster, because its floorplan gave
the loop its time back before thresholds were spent, and its routed
recovery then moved 1,321 cells from SLVT to LVT.

What moved in the released revisions
------------------------------------

The six released levels were laid out again from the same scripts and
settings, and their DEF and netlist files equal those of release 1.2.1.
Their sign-off figures are those of the record of release 1.2.1
(``runs/signoff.csv``). Two of the project's own readings moved, because
the sessions were mended:

- ``make check-port-setup`` and ``check-port-hold`` read a budget's
  reference register as sign-off's timer does, with sign-off's extraction.
  On the base, the pass-through port ``scan_out[4]`` reads +107.6 ps top
  alone where release 1.2.1's session read +63.7 ps, and flat is unchanged
  at +39.4 ps.
- The extraction of the own checks sets the platform's layer values in a
  database that has none. Flat timing of the second ECO revision reads
  +10.0 ps of setup (release 1.2.1: +1.1 ps) and +3.0 ps of hold at FF. The
  base and the first ECO revision read as before (+18.7 and +10.3 ps).

Unchecked
---------

- The grade's global route overflow is 6 entries, not zero (run record
  "Grade slice, global route overflow at its cause").
- The grade reuses the base's hold margins, which were measured on the
  base. On the grade the global route step read the slice's hold at +6.7 ps
  and sign-off +3.6 ps in shift, a larger drop than the base's 1.4 to
  3.4 ps, still within the 6 ps margin.
- The grade's slice views are written at its own clock, and the top reads
  them with the top's own tree. No flat session was run at TT for setup
  beyond the check's own three corners.
- The second revision's leakage was read on its routed slice with the
  timer's default activity, like the grade's; workload power is sign-off's
  for both.
- No restructure of the accumulate loop and no added stage was tried,
  because every class closed at global route with 6.8% SLVT.
