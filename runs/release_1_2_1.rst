Release 1.2.1: flat timing at its cause, hold margin and leakage
================================================================

Release 1.2 signed off all six levels, but flat timing over both levels
missed setup in both ECO revisions, the top repaired hold with 12 ps to
spare everywhere, and the slice's SLVT share had grown. This record gives
the cause of each with numbers from the runs, the fix, and the figures of
release 1.2.1. No RTL, no locked file, no top constraint and no clock tree
target changed. The figures of release 1.2 come from its record build
(``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``7069a9f``);
those of release 1.1 from a rebuild of its layouts on a clean clone of
``8432e61``, whose flat timing read +26.3 ps as recorded then.

Flat timing of the scan outputs
-------------------------------

Every revision of release 1.2 had its worst flat setup path from the end of
slice 2's chain 2 to the top port ``scan_out[10]`` in the functional mode
(``runs/flat_paths_1.2.txt``, written by ``make check-flat-excerpt``):

============================== ============= ============= =============
Figure (ps, at SS)             base          ECO           second ECO
============================== ============= ============= =============
launch clock at the flop       605.9         606.8         613.0
data arrival at the port       995.9         996.7         1003.7
reference register of budget   ``u_slice2``  ``u_slice0``  ``u_slice1``
its clock arrival (early)      513.4         513.5         517.4
clock reconvergence credit     45.4          27.5          27.5
required time                  1003.9        985.9         989.9
slack                          +8.0          -10.8         -13.8
============================== ============= ============= =============

The data arrival is the same in all three revisions, and so is the
reference register's arrival within 4 ps. The revisions differ in the credit
for the clock path that launch and reference share: the base's reference
register sits in slice 2, on the launching flop's own slice trunk, and
shares 45.4 ps more of the tree than a register in another slice, which
shares only the top's trunk. The README of release 1.2 put the cause in the
mean arrival moving. It moved by less than 4 ps; the credit moved by 17.9 ps.

The same port path, timed three ways on the base of release 1.2:

========================================= ========= ================ ==========
Side                                      slack     reference        credit
========================================= ========= ================ ==========
slice alone, sign-off (budget 400 ps)     +260.2    slice register   own tree
slice alone, ``make check-port-setup``    +236.4    slice register   own tree
top alone, sign-off's top run              +48.5    top register
top alone, ``make check-port-setup``       +14.1    533.3 ps (early) 33.4 ps
flat                                        +8.0    513.4 ps (early) 45.4 ps
========================================= ========= ================ ==========

Sign-off's own top run and the project's top-alone session read the same
layout and views 34 ps apart on this port; the layout margins below are
derived from the project's sessions, which time the layout steps the same
way. The slice alone passed by 260 ps because its budget of 400 ps outside
is far looser than what the top leaves: the top's budget of 470 ps comes
after the top's own wire, and that wire took 213 ps from the slice's pin to
the port (the slice's output buffer into 20.9 fF, then the top's buffer,
over 114 um across the slice). So a pass-through port passed at both levels
and failed flat. ``make check-port-setup`` lists every pass-through port:
``scan_in[15:0]`` and ``scan_out[15:0]`` (``scan_en`` and ``test_mode`` have
no timed path). In release 1.2 the top's wire took 115 to 188 ps on the scan
outputs and 59 to 136 ps on the scan inputs, flat timing read the scan
outputs 2.2 to 19.6 ps worse than the top alone and the scan inputs about
20 ps better.

Why the base fell from +26.3 to +8.0 ps: in release 1.1 the worst flat path
was inside slice 3 (+26.3 ps) and ``scan_out[10]`` read +71.1 ps. Its top
wire then had a long-wire repeater beside the slice pin (34.1 ps into
1.1 fF, 68.8 and 82.3 ps after it), and the chain ended on
``cfg_rdata[21]``, whose output drove 1.2 fF (90.4 ps). In release 1.2 the
top had no repeater on that net, the slice's buffer drove the whole wire
(98.0 ps) and the chain ended on ``compare_best_ask[5]``, which also drives
logic (116.0 ps into 5.1 fF). The path from the clock pin to the port grew
from 319.8 to 390.0 ps; launch and reference moved together with the top's
slower trunk (+56.4 and +59.3 ps). The top alone read the path at +48.5 ps
in sign-off, so nothing in the top's repair asked for the repeater.

The fix gives each level its share:

- the slice budgets its ``scan_out`` ports at 550 ps outside in the
  functional mode, in its constraints and its sign-off configuration: the
  top's 470 ps, the top's wire after the top's repair (52 ps on the
  release 1.2.1 top, ``scan_out[4]``) and 28 ps for the flat reference
  sitting earlier than the slice's own;
- each chain ends on the flop nearest its own scan output, taken from
  whichever chain holds it and swapped for that chain's flop nearest to it,
  so the chains keep their lengths;
- the top's layout steps time ``scan_out[15:0]`` with 70 ps more than its
  constraints give, from the differences above and the 18.8 and 21.8 ps that
  the ECO revisions lost where the reference register moved, so the top
  buffers each wire to its port.

Hold margin of the top
----------------------

The top repaired hold with 12 ps to spare everywhere in release 1.2, because
the detailed router lengthened one register-port scan hop from +5.1 ps at
global route to -5.7 ps at sign-off. The margin is 5 ps again, and a stage
after detailed routing (``holdfix-top``) extracts the routed wires, repairs
hold with 4 ps to spare, legalizes only the new buffers and routes only their
nets. On the release 1.2 top, with a margin of 15 ps to exercise it, the
stage added 56 buffers, routed 112 nets again with no router violation and
left setup unchanged (26.0 ps). On that top it read the worst hold at
10.9 ps where sign-off read 9.1 ps.

SLVT growth in the slice
------------------------

Counting thresholds in each stage database of the slice (the cell origin
session) shows where the SLVT cells came in:

=================== ============ ============ =====================
Stage               release 1.1  release 1.2  release 1.2.1
=================== ============ ============ =====================
placement           1,759        1,759        1,759
scan stitching      1,649        1,431        1,431
clock tree          1,520        781          1,689
global route        1,791        2,695        2,926
final               1,791        2,695        708
=================== ============ ============ =====================

The growth is made at the global route step. In release 1.2 the clock tree
stage ended at +5.1 ps of setup where release 1.1 ended at +37.5 ps: the
placement with the spares read -2.1 ps on the bare tree (release 1.1:
+11.9 ps), setup repair reached 25.0 ps, under the recovery's margin of
30 ps, and the leakage recovery was taken back whole ("it saved no area, or
it cost slack"). Global routing then began at -50.2 ps (release 1.1:
-5.4 ps) and its setup repair gave 2,447 cells another threshold. The routed,
extracted slice then read +21.4 ps in the flow and +36.9 ps in sign-off, so
most of those cells were spent on the global route's estimate.

Two changes act on this. The tree stage's setup repair now aims at the
recovery margin, so the recovery starts above it and is kept. And a new
stage (``recover-slice``) extracts the routed slice and moves SLVT cells to
their LVT twins, most slack first, wherever every pin of the cell keeps
25 ps of setup slack and the worst hold stays where routing left it. Twins
have the same outline and pins, so no cell moves and no wire changes. The
margin is 25 ps because both ECO revisions are built on this layout: with
15 ps the second ECO's flat timing missed by 2.6 ps on a base path that the
recovery had left at 15 ps.

Trial layouts
-------------

Each change was judged on flat timing of all three revisions before the
record run. These trial layouts kept a top placement from an earlier build:
the top's stages before the clock tree did not count the slice's placed
views among their inputs, so a newer slice did not place the top again. The
stamps now count them, and the record run's clean clone rebuilt every stage.

======================================================== ======= ======= ===========
Trial (flat setup at SS)                                 base    ECO     second ECO
======================================================== ======= ======= ===========
chain ends, top margin 70 ps, recovery at 15 ps          +14.6   not run not run
with the slice's scan budget of 550 ps and the tree      +14.5   +3.1    -2.5
stage's repair aiming at the recovery margin
with the first ECO's placed round aiming 25 ps           +14.5   +9.2    -2.6
with the recovery at 25 ps                               +18.7   +10.3   +1.1
======================================================== ======= ======= ===========

Release 1.2.1
-------------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``aedcdd1``
(73 minutes) gave SIGNOFF PASS at all six levels and counted ``signoff: 43
passed, 1 failed``, the failed step being the listed clamp reserve. Sign-off
with ``--release`` on the same layouts, each level in a run of its own
against that record, gave SIGNOFF PASS at all six levels, and ``make
handoff`` built the three revisions' hand-off (96 files each).

============================== ============ ============ ============ ============ ============ ============
Figure                         slice        top          ECO slice    ECO top      ECO2 slice   ECO2 top
============================== ============ ============ ============ ============ ============ ============
setup slack, func at SS        +29.3 ps     +44.0 ps     +17.8 ps     +44.0 ps     +16.6 ps     +44.0 ps
hold slack at FF               +3.9 ps      +4.8 ps      +3.1 ps      +4.8 ps      +3.0 ps      +4.8 ps
placed cells                   27,668       12,881       27,794       12,881       27,794       12,881
ECO cells                                                127 added,                0
                                                         225 twins
rerouted nets                                            305          0            27           0
============================== ============ ============ ============ ============ ============ ============

Worst paths at sign-off (functional mode):

- slice: setup +29.3 ps from register file 4's read into
  ``u_level_pipe.acc_result[15]``; hold +3.9 ps from
  ``u_cfg.g_instrument[6].enable_bits[2]`` to
  ``u_cfg.g_instrument[2].enable_bits[1]`` (a scan hop).
- top: setup +44.0 ps from ``u_table.entry_quantity[0]`` to
  ``u_table.op[36]``; hold +4.8 ps from ``reg_wdata[5]`` to
  ``u_regif.held_wdata[5]``.
- ECO slice: setup +17.8 ps from register file 0's read into
  ``acc_result[9]``; hold +3.1 ps from ``acc_row[0]`` to ``eval_side``
  (scan). The second ECO slice has the same two paths at +16.6 and +3.0 ps.
  Both ECO tops read as the base top.

Flat timing over both levels (``make check-flat-timing``, worst of six
sessions; ``runs/flat_paths_1.2.1.txt``):

================================ =================== =================== ===================
Figure                           base                ECO                 second ECO
================================ =================== =================== ===================
setup, anywhere (SS)             +18.7 ps            +10.3 ps            +1.1 ps
setup, slice chain end to port   +39.4 ps            +38.5 ps            +35.1 ps
hold, anywhere (FF)              +4.6 ps             +3.1 ps             +2.7 ps
================================ =================== =================== ===================

The worst flat setup path of the base runs inside slice 0 from
``compare_bid_sum[0]`` to ``remembered[7]``, of the ECO from ``acc_row[1]``
to ``overflow_count[11]``, and of the second ECO from register file 0's read
into ``acc_result[13]``. The second ECO's +1.1 ps is the thinnest figure of
the release: its metal-only stage changes no cell, and its new wires and
loads cost that path 9.2 ps against the first ECO.

On the pass-through ports (``runs/port_setup_1.2.txt`` and
``runs/port_setup_1.2.1.txt``) the top's wire on the scan outputs fell from
115 to 188 ps to 76 to 137 ps, the slice alone reads its chain ends at +44.8
to +125.4 ps against the budget of 550 ps, and flat timing reads them at
+64.2 ps or more in the base.

The slice's thresholds by stage on the release layout:

========================== =========== ================
Stage                      SLVT cells  share of cells
========================== =========== ================
clock tree                 1,689       6.2%
global route               2,926       10.6%
leakage recovery           2,218 moved to LVT
final                      708         2.6%
========================== =========== ================

======================================= ============ ============ ============
Figure (``make check-cell-origin``)     slice 1.1    slice 1.2    slice 1.2.1
======================================= ============ ============ ============
SLVT cells (share)                      1,791 (6.5%) 2,695 (9.8%) 708 (2.6%)
logic leakage at SS                     253.5 uW     308.1 uW     201.0 uW
logic leakage at FF                     21.4 uW      27.6 uW      14.1 uW
top hold buffers                        565          452          497
top placed cells                        12,697       12,853       12,881
======================================= ============ ============ ============

The aim of the slice's SLVT share and leakage at SS at or below release
1.1's is met. The tables of both releases are in ``runs/cell_origin_1.2.txt``
and ``runs/cell_origin_1.2.1.txt``.

What was not done: the 34 ps between sign-off's top run and the project's
top-alone session on ``scan_out[10]`` was not explained; the routed hold
repair added no buffer on the release layout, so its routing of new nets was
seen only on the release 1.2 top.
