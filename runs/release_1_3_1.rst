Release 1.3.1: three faults of the top level
============================================

Release 1.3.1 mends three faults of the top level, which every revision
and the grade share: a register access acknowledged in the core reset, the
merge's rate after a trigger stall, and the bound from each reset to its
handshake outputs, which nothing timed. The slices and their layouts are
unchanged. The top of the base and of the grade were laid out again, and
the ECO tops are copies of the base's as before. The figures below come
from one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
``5cc6d15`` unless another run is named.

Register access in the core reset
---------------------------------

With ``rst_n`` falling 11.25 ns after a register write's request, the core
had already written the slice's register and raised its done flag. The
reset cleared the core's flag at the next ``clk`` edge, but the front's
synchronized copy held the old 1 for up to two more ``reg_clk`` edges, so
``reg_ack`` rose 8.75 ns after ``rst_n`` fell, while the core was in reset,
and the write that the reset had undone was never sent again. ``rst_n``
now clears the front's copy asynchronously (``obe_sync_clear``). The core
holds its flag low through the reset and its first cycles after it, so the
clear is released with the flag's input at 0.

=============================================== ============= ===============
Locked bench, run reset_core (seed 5)           before        after
=============================================== ============= ===============
``aboyne_obe``, ``_eco``, ``_eco2``, ``_fast``  fail in all   pass in all
=============================================== ============= ===============

The failing runs ended with "rst_n in cycle 4 of a register write: reg_ack
rose while rst_n is asserted". Crossings passes with the reset scheme's
reason naming the new clear, and the two flops stay off the scan chains
because no ASAP7 scan flop has an asynchronous clear.

Merge rate after a trigger stall
--------------------------------

A slice's ``trig_ready`` was high only while its four-entry buffer was
empty, and four entries are the link's round trip. A slice that got half
of the output drained at one record in two cycles and then waited three
cycles for its next record, so after a stall two slices fell into a phase
with two idle output cycles in twelve, and the feed lost one word in six.
Each buffer now holds eight records, and ``trig_ready`` is high while at
most four are held.

=============================================== ============= ===============
Locked bench, backpressure run (seed 3)         before        after
=============================================== ============= ===============
``aboyne_obe``, ``_eco``, ``_eco2``, ``_fast``  fail in all   16 of 16 items
=============================================== ============= ===============

The failing runs ended with "feed word held while the bank rule holds and
``trig_ready`` is high" in the two-slice stall recovery (``trig_ready`` low
for 3 to 8 cycles). Latency stays at 16 cycles, and the workload run still
accepts 1,000 words per 1,000 cycles. The top gains 992 flops in the
buffers, so its seven core-clock chains grew from 605 or 606 flops to 736
to 762.

Reset to handshake outputs
--------------------------

The functional SDCs bounded each reset with ``set_max_delay -from``, but the
timer ends such a path at a flop's clear pin unless its preset and clear
arcs are enabled, so the paths from ``rst_n`` through the core reset
synchronizer's second stage into ``feed_tready`` and ``trig_valid``, and from
``reg_rst_n`` to ``reg_ack``, were timed by no step. Both functional SDCs
now set ``sta_preset_clear_arcs_enabled``. The first layout with the arcs
traced missed the bound:

============================ ============ ============ =================
Top, final stage, SS         bound        worst slack  other output
============================ ============ ============ =================
base (``feed_tready``)       473 ps       -26.7 ps     ``trig_valid`` -14.4
grade (``trig_valid``)       399 ps       -78.4 ps     ``feed_tready`` -73.6
============================ ============ ============ =================

The path began with 195 to 221 ps of hold delay between ``rst_n`` and the
second stage's clear pin::

  rst_n (in)                                           1.6
  hold30030/Y (HB2xp67_ASAP7_75t_R)                   55.0
  ...
  input26133/Y (BUFx3_ASAP7_75t_SL)                  219.3
  u_core_reset.stage2$_DFF_PN0_/RESETN               221.5
  u_core_reset.stage2$_DFF_PN0_/QN                   281.2
  ...
  trig_valid (out)                                   586.9   required 473.0

The hold repair had added it for the removal check at the synchronizer's
clear pins, which the layout steps time in place of the shift mode (-86 ps
at FF before repair). In shift and capture ``test_mode`` selects ``rst_n``
at the bypass, so the synchronizer's two flops reach nothing but each other
there. The shift SDC and the layout steps now drop that removal check, and
the grade's extra 15 ps of ``rst_n`` hold, which served the same check,
went too. ``make check-reset-bypass`` shows under the shift constraints
that the timer finds no path out of the two flops but the one between
them, and fails on a copy without the bypass held (309 endpoints).

============================ ============ ============== =================
Top, final stage, SS         bound        ``trig_valid`` ``feed_tready``
============================ ============ ============== =================
base, second layout          473 ps       +112.4 ps      +120.8 ps
grade, second layout         399 ps       +113.6 ps      not read
============================ ============ ============== =================

Sign-off reads these paths in its setup report of the functional mode
(path group "path delay"). ``make check-reset-outputs`` reads all three at
SS and FF on sign-off's extraction and fails on a missing path, a bound
other than the stated one or a negative slack. Its bad case drops the arcs
from a copy of the SDC and must find no path.

Record run of ``a19c1ef``, sign-off's setup report at SS, and ``make
check-reset-outputs`` on sign-off's extraction:

============================== ========= ============== ============== ==============
Path                           bound     base, SS       base, FF       grade, SS
============================== ========= ============== ============== ==============
``rst_n`` to ``trig_valid``    473 ps    +109.1 ps      +254.6 ps      +105.4 ps (399)
``rst_n`` to ``feed_tready``   473 ps    +119.7 ps      +256.7 ps      +104.9 ps (399)
``reg_rst_n`` to ``reg_ack``   2,400 ps  +1,958.5 ps    +2,192.6 ps    +2,014.2 ps
============================== ========= ============== ============== ==============

The own check reads the base's two ``rst_n`` paths at SS within 0.5 ps of
sign-off (+109.5 and +120.2 ps).

The timing views now hold combinational arcs from ``rst_n`` to
``feed_tready`` and ``trig_valid`` and from ``reg_rst_n`` to ``reg_ack``.

Congestion of the larger merge
------------------------------

The merge's buffer entries of slices 0 to 2 sit in the channels between
the slices, next to those slices' trigger pins, and twice as many of them
crowd the mouth of the channel between the east slices (around x = 304 to
310 um, y = 113 to 124 um). Global routing of the base top now reports
338 gcell edges over the router's adjusted capacity (346 tracks, all with
free tracks), where release 1.3 reported 1, and the grade top 16 where it
reported 5. Detailed routing ends with no violation on both. One trial put
the 2,016 entry flops and gates into the east strip by a region: 2,616 nets
then had to cross into the strip over 1,065 tracks, and global routing
failed (GRT-0116). The entries stay beside the slices' pins.

Skew over the block
-------------------

The first record run (a clean checkout of ``5cc6d15``) gave SIGNOFF PASS at
all eight levels, but flat timing's clock check of the base block failed::

  SS top        5258 registers  494.5 to  567.1 ps,  4 macro clock pins  499.7 to  502.8 ps
  SS u_slice0   8610 registers  465.3 to  509.3 ps, 16 macro clock pins  471.5 to  501.0 ps
  SS block     39698 registers, insertion 465.3 to 567.1 ps, skew 101.8 ps with the macros
  FAIL flat clock: SS skew 101.8 ps over 100 (limits 595 and 100 ps)

Release 1.3's base block read 63.5 ps. The latest top registers are the
merge's boundary registers and write pointers under one leaf of the top's
tree that drives four more levels of buffers, and the merge's buffer
entries behind their clock gates, whose count doubled. The slices' registers
already arrived about 30 ps before the top's own. A ``BUFx4`` at each
slice's clock pin, inserted after the tree and before repair, moves the
slices later:

==================== ================== ==================
Flat, base block     first layout       with the buffers
==================== ================== ==================
SS insertion         465.3 to 567.1 ps  487.3 to 558.6 ps
SS skew              101.8 ps           71.3 ps
FF skew              74.1 ps            43.8 ps
setup, func SS       +3.2 ps            +18.7 ps
hold, func FF        +2.6 ps            +4.4 ps
==================== ================== ==================

The grade's block read 65.0 ps at SS in the same run, so the grade keeps
its layout, which the changed scripts rebuilt byte for byte (DEF and
netlist). The same run's bad case of the model exceptions check failed as
well: its false path into ``trig_valid`` now also covers the path from
``rst_n``, so the check names two ports, and the bad case expects both.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``a19c1ef``
gave SIGNOFF PASS at all eight levels and ``signoff: 63 passed, 1 failed``
in 120 minutes on 15 cores. The failure is the listed clamp reserve. The
slices' layouts and figures are release 1.3's, and the grade's top is the
first record run's byte for byte.

============================ ============= ============= =============
Figure                       base top      grade top     release 1.3
                                                         (base, grade)
============================ ============= ============= =============
setup, func SS               +74.8 ps      +6.4 ps       +44.0, +50.9
hold, func FF                +3.2 ps       +2.8 ps       +4.8, +5.1
IR drop, VDD                 1.80%         1.94%         1.80%, 1.94%
power, workload at SS        373.2 mW      403.5 mW      372.3, 402.6
placed cells                 15,065        14,364        12,881, 12,459
synthesized cells            11,248        11,151        9,810, 9,517
hold buffers                 498           449           497, 349
flat setup SS, hold FF       +18.7, +4.4   +19.9, +4.3   +18.7/+4.6,
                                                         +23.7/+5.0
flat skew SS                 71.3 ps       65.0 ps       63.5, 38.3
============================ ============= ============= =============

The ECO revisions' tops are the base top's copies and read its figures;
their flat timing reads +10.3/+3.1 ps (ECO) and +10.0/+3.0 ps (second ECO),
as in release 1.3. Mutants at the top stay 29 of 30 and 20 of 20 in every
revision, and every bench run passes with 1,000 words per 1,000 cycles and
16 cycles of latency.

Each level then passed again with ``--release`` on the same layouts, in
runs of their own against that record (SIGNOFF PASS at all eight levels),
and ``make handoff`` built four folders of 96 files each from that build.

What was not done
-----------------

- The tops' global route overflow over the router's adjusted capacity (370
  gcell edges in the base top, 16 in the grade's, all with free tracks)
  stays. One fix was tried, and failed as shown above.
- The buffer depth of eight with at most four held is the smallest rule
  that this record derives (four entries still held cover the round trip
  of four). Six or seven entries were not tried.
- The shift mode no longer checks removal from ``rst_n`` at the core reset
  synchronizer's two flops. ``make check-reset-bypass`` runs on the base
  and the grade's top. The ECO tops are byte copies of the base top
  (``make check-top-frozen``), so it was not run on them.
- Hold at FF of the tops is thin (+3.2 ps base, +2.8 ps grade, scan hops
  between the merge's buffer entries), and the grade top's setup at SS is
  +6.4 ps (``trig_ready`` into the merge's output register enable).
