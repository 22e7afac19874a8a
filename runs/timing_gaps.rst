Timing gaps between sign-off and the own sessions
=================================================

Aboyne-OBE is timed in three ways. Sign-off times each level alone, the
project's port sessions (``make check-port-setup`` with
``checks/port_hold.tcl``) time the top alone, the slice alone and both levels
port by port, and flat timing (``checks/flat_timing.tcl``) times both levels
together. Two gaps between them were left open in release 1.2.1. This record explains both with
numbers from timing sessions that we ran on the record builds of release 1.2
at ``7069a9f`` and release 1.2.1 at ``aedcdd1``, and from the reports that
sign-off left in those builds. All figures are at SS, functional mode, setup.
Our sessions ran in the layout tool (as the project's checks do) and in
OpenROAD with the scripts that sign-off left in its timing folders.

``scan_out[10]`` in the top alone, release 1.2
-----------------------------------------------

Sign-off's top run read ``scan_out[10]`` at +48.5 ps and the project's
top-alone port session at +14.1 ps on the same layout and slice views. Both
numbers were reproduced in our sessions (+48.46 and +14.06 ps). The two
sessions agree on everything that was suspected. The netlist, the slice's
Liberty (``obe_slice_SS.lib`` of release 1.2), propagated clocks, the
SDC lines (``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R`` on every input
with zero input transition, ``set_load 10`` on every output, 28 ps
uncertainty, 0.95 and 1.05 derates, 10% on the order-table macros) and the
data path are the same. The launching path is derated late in both. Changed one
at a time, sign-off's copies of the sequential libraries (without the clock
gates' ``when`` conditions), its layout database
rebuilt from the DEF, its analysis type and sourcing the SDC instead of
``read_sdc`` each moved the slack by 0.00 ps.

Two things differ. The first and larger is how the timer uses the budget's
reference register. The SDC anchors the 470 ps output budget on the register
that ``at_mean_arrival`` picks. That is the top register nearest the mean
clock arrival, midway between early and late, over the top's rising-edge
registers without macros and clock gates (4,254 registers in sign-off). The
version of ``at_mean_arrival`` that runs in the layout tool also counts the
four order-table macros, which moves the mean by 0.01 ps.
Sign-off's timer takes that register's arrival at the check's own side, late
for setup, and credits no clock path that it shares with the launching
path. The layout tool takes the early arrival and credits the shared trunk up
to ``clkbuf_4_2__f_clk``. On the same parasitics this is 44.2 ps. The
second is the extraction. Sign-off extracts its own SPEF, and on the
slice's 114 um output wire it lumps the RC into 5 pieces with 1.1 fF more
coupling. The data arrives 17.4 ps later (the top's output buffer 11.9 ps and
the launch clock 7.9 ps slower, the slice's arc 2.4 ps faster). The reference
register's early arrival moves 7.4 ps later with the mean and gets 0.4 ps more
credit. Net, the extraction costs 9.6 ps. The reference register choice adds
0.1 ps.

=================================================== ======================== ========================
Figure (ps)                                         own session              sign-off
=================================================== ======================== ========================
clock at ``u_slice2/clk`` (late)                    338.5                    346.3
slice model arc ``clk`` to ``scan_out[2]``, load    544.7, 20.9 fF           542.3, 22.0 fF
``output22572`` (BUFx2_ASAP7_75t_R), load with port 113.3, 10.2 fF           125.2, 10.2 fF
data arrival at ``scan_out[10]``                    997.6                    1015.0
reference register, ``u_merge.g_slice``             ``[0].arrived_data[47]`` ``[1].arrived_data[48]``
mean arrival over the registers                     571.6                    579.5
reference arrival used                              533.3 (early)            618.4 (late)
clock reconvergence credit                          33.4                     0.0
required time                                       1011.7                   1063.4
slack                                               +14.1                    +48.5
=================================================== ======================== ========================

The gap taken apart, one factor at a time, from the own session towards
sign-off's run (our sessions):

=========================================================== ========= =======
Change                                                      slack     step
=========================================================== ========= =======
own top-alone session                                       +14.06
sign-off's libraries, database, analysis type, SDC read     +14.06    0.00
sign-off's SPEF                                             +4.41     -9.65
sign-off's reference register                               +4.30     -0.11
sign-off's timer (reference late, no credit)                +48.46    +44.16
=========================================================== ========= =======

Own session, capture side (report of our session)::

   24.9764    1.1759 1476.3082 ^ u_merge.g_slice[0].arrived_data[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             -28.0000 1448.3082   clock uncertainty
              33.3591 1481.6674   clock reconvergence pessimism
            -470.0000 1011.6674   output external delay
                        14.0605   slack (MET)

Sign-off's ``timing/func/SS/setup.rpt`` of the top::

   0.0289    0.0014    1.5614 ^ u_merge.g_slice[1].arrived_data[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            -0.0280    1.5334   clock uncertainty
             0.0000    1.5334   clock reconvergence pessimism
            -0.4700    1.0634   output external delay
                       0.0485   slack (MET)

Neither session misreads the layout. Sign-off's rule is the lenient one, since
it captures the budget at the reference register's latest arrival, 39 ps
after the mean that the SDC means to count from. The layout steps time with
the layout tool's rule, so their margins stay on the strict side and need no
change. The port session is the wrong one for its own purpose. Its top and
slice columns are meant to be what sign-off reads alone, and on the release
1.2 slice the same two causes put ``scan_out[2]`` at +236.4 ps against
sign-off's +260.2 ps.

The fix is in ``checks/port_hold.tcl`` and the port sessions of
``tools/checks.mk``. On the top and slice sides every port budget with a
reference pin is set again against its clock alone, moved by that register's
own arrival (late for setup, early for hold), and the level's parasitics are
read from sign-off's extraction where sign-off has run. A port then counts as
loaded only if its net has a load, because sign-off's SPEF leaves out the
nets of unused inputs (139 ``feed_tdata`` bits). Flat keeps the layout
tool's reading. With the fix, ``make check-port-setup`` on the layouts of
release 1.2 at ``7069a9f``, and the same sessions at FF for hold, read:

========================================== ============ ========= =========
Reading                                    before fix   after     sign-off
========================================== ============ ========= =========
``scan_out[10]``, top alone                +14.1        +48.6     +48.5
``scan_out[2]``, slice alone               +236.4       +260.7    +260.2
top ports within 1 ps of sign-off          12 of 269    269
slice ports within 1 ps of sign-off        1 of 197     197
top ports within 1 ps, hold at FF          53 of 189    187
slice ports within 1 ps, hold at FF        19 of 94     94
========================================== ============ ========= =========

On release 1.2.1 at ``aedcdd1`` the fixed session also read all 269 top and
197 slice ports within 1 ps of sign-off. After the fix the difference column
of the port check for ``scan_out[10]`` is -40.6 ps (flat +8.0), which is the
true distance between flat timing and sign-off's top alone.

The accumulate loop in flat timing, release 1.2.1
-------------------------------------------------

Flat timing of the second ECO revision read the register file read into
``u_slice0/u_level_pipe.acc_result[13]`` at +1.1 ps, and sign-off's slice
alone read the same path at +16.6 ps. Neither the top nor the flat
hierarchy causes the 15.5 ps. Timed in the layout tool on the same slice
parasitics, flat and the slice alone read the same slack to 0.01 ps, on each
of three extractions. The top's trunk brings the slice's clock pin in at
272.1 ps late and 240.7 ps early. Between the macro's ``rclk`` (late) and the
capture flop (early) that adds 29.48 ps, and the credit for the shared path
grows by the same 29.48 ps, from 9.18 to 38.66 ps. With no derate on the
top's clock buffers and their nets, flat still read +1.14 ps, with 13.0 ps of
credit. The top's leaf buffer gives the pin a 15.7 ps slew
where the slice's driving cell gives 20.6 ps. That changes only the slice's
root buffer (21.9 against 22.5 ps), which both clock paths share. The macro's
typical-only derate adds 21.8 ps to the read arc (239.8 ps) on both sides.

The gap is the slice's parasitics. The second ECO slice's database is written
from the spliced DEF before the platform's layer and via resistances are set
(``flow/obe_slice/eco2_final.tcl``), so it carries none. The checks'
extraction (``checks/extract.tcl``) takes resistances from the database, and
for this slice the layout tool guessed every layer's from its size. On this
path's nets the resistance came out 31 to 42% above the base extraction of
the same nets (``_14768_`` 1379 against 1030 ohm). The base and first ECO
databases carry the values, and their flat readings are not affected. Of the
rest, 6.0 ps is the difference between the layout tool's extraction and
sign-off's with the same resistances, and 0.6 ps is the timers' delay
calculation of the macro's output stage.

========================================= ================= ================= ===============
Figure (ps)                               slice alone,      slice alone,      flat, check's
                                          sign-off          check's SPEF      SPEF
========================================= ================= ================= ===============
clock at the root buffer, late / early    6.3 / 4.6         6.4 / 4.7         272.1 / 240.7
slew at the root buffer                   20.4              20.6              15.7
macro ``rclk`` (late)                     271.0             275.5             539.9
capture ``acc_result[13]`` CLK (early)    230.3             235.6             470.4
shared path                               clk to            clk to            top trunk and
                                          ``clkbuf_1_0_0``  ``clkbuf_1_0_0``  ``clkbuf_1_0_0``
reconvergence credit                      9.10              9.18              38.66
read arc ``rclk`` to ``rdata_out[56]``    239.8             239.8             239.8
data arrival                              1123.2            1144.0            1408.4
required time                             1139.8            1145.1            1409.5
slack                                     +16.65            +1.14             +1.14
========================================= ================= ================= ===============

============================================ ====== ===== =======================================
Change (our sessions)                        slack  step  where
============================================ ====== ===== =======================================
flat, check's extraction                     +1.14
slice alone, same extraction                 +1.14  0.00
flat, no derate on the top's clock tree      +1.14  0.00  credit 38.66 to 13.04
base database's resistances (both sides)     +10.04 +8.90 launch clock +4.21, data +8.76 (macro
                                                          output stage 6.70), capture -3.98,
                                                          credit -0.08
sign-off's SPEF (both sides)                 +16.07 +6.03 launch +0.14, data +7.05, capture -1.22
sign-off's timer                             +16.65 +0.58 macro output stage +0.55
============================================ ====== ===== =======================================

With the resistances in, the whole flat session of the second ECO revision
read +10.0 ps at worst, on the same path. The layout stage's own reading of
that path was +10.0 ps (``obe_slice_eco2/final/setup_paths.rpt``). The 9.2 ps
that the second ECO was said to cost flat timing against the first ECO is
therefore almost all this extraction.

Flat timing, ``checks_eco2/flat/func_SS_paths.rpt``::

   7.3  539.8 ^ u_slice0/u_level_pipe.g_ladder[0].u_ladder.u_macro/rclk (fakeregfile_128x64)
 239.8  779.6 v u_slice0/u_level_pipe.g_ladder[0].u_ladder.u_macro/rdata_out[56] (fakeregfile_128x64)
  38.7 1424.1   clock reconvergence pessimism
          1.1   slack (MET)

Sign-off's ``obe_slice_eco2`` ``timing/func/SS/setup.rpt``::

   0.0478    0.0054    0.2710 ^ u_level_pipe.g_ladder[0].u_ladder.u_macro/rclk (fakeregfile_128x64)
             0.0091    1.1544   clock reconvergence pessimism
                       0.0166   slack (MET)

The flat session is the wrong one here, and the fault is in the database
that it extracts. The second ECO's final stage is a released script and
stays as it is, so the fix is in ``checks/extract.tcl``: a database without
layer resistances gets the values that the layout stages set, in the
Liberty's units, and a layer still without one fails the extraction. On the
second ECO slice of release 1.2.1 that extraction gives the base's values
(M1 1.2675, M2 0.8322 ohm a square and so on), and on the grade's slice,
whose database carries them, the SPEF is byte for byte the same as before.

Margin for the 0.869 ns grade
-----------------------------

On paths inside the slice, flat timing and the slice alone differ by 0 ps
when both read the same extraction. So the slice's layout steps need no setup
margin on internal paths for flat timing beyond their own routed, extracted
reading, which here equalled flat's (+10.0 against +10.04 ps). Sign-off's
slice alone reads this path 6.6 ps better than both, so it is not the binding
one either. The grade's slice therefore keeps the base's repair targets. The
margin stays at zero only under these conditions.

- Flat timing credits the shared clock path. The top's trunk spread (31.4 ps
  at SS) grows with the trunk's latency, not with the period, and only that
  credit returns it.
- Launch and capture part inside the slice, below its single root buffer, so
  the slew at the slice's pin falls on the shared path.
- Flat's uncertainty and derates equal the slice's SDC. For the grade both
  ``obe_slice_fast_func.sdc`` and its limits give 869 ps, 28 ps, 5% and 10% on
  the macros.
- The checks extract a database that carries the layer resistances. Without
  them this path lost 8.9 ps, most of it on the macro's output net, and the
  loss grows with the wire on a path.
- The layout tool's extraction and timer keep reading worse than sign-off's,
  as they did here by 6.0 and 0.6 ps. One ``OA332x1`` stage in the base slice
  reads 9.3 ps slower in the layout tool at the same slew and load.

Unchecked
---------

- The shift mode, TT and FF setup were not compared. At FF hold the fixed
  session read two top inputs (``feed_tvalid``, ``trig_ready``) about 8 ps
  below sign-off. On ``trig_ready`` one ``AO32x1`` stage gives 11.8 ps in the
  layout tool and 20.0 ps in sign-off, and ``feed_tvalid`` was not traced.
  The fixed session's register line of the release 1.2.1 base slice reads
  ``compare_bid_sum[0]`` to ``remembered[7]`` at +25.0 ps, where sign-off
  reads +35.0 ps, because of one ``OA332x1`` stage (59.1 against 49.8 ps).
  We did not decide which timer picks the right one of these cells'
  state-dependent arcs. The port readings are not affected.
- Why the layout tool's extraction and sign-off's differ by 6.0 ps on the
  accumulate loop was traced only stage by stage, not to the shapes.
- The second ECO's routed database, which the hand-off carries, still has
  no layer resistances, because its final stage is left as released.
  Sign-off reads the DEF and is not affected.
- The readings of this record were taken on the releases' record builds.
  The figures of release 1.3 come from its own record run (run record
  "Release 1.3").
- On the grade's layout, ``make check-path-classes`` read the accumulate
  loop, the trigger compare and the clamp into the overflow counter the same
  flat as alone, which agrees with the margin of zero above.
