Ingress queue depth
===================

The slice's ingress queue had four entries, and the top's mutants check kept a
survivor in entry 3. The queue never held more than two operations, so entries
2 and 3 were logic that no traffic could reach. The cause is the stop rule's
link window. The rule keeps ``op_ready`` high while

  ``op_valid_q + queued + reserved + LINK_WINDOW <= INGRESS_DEPTH + TRIG_FIFO_DEPTH``

and with a window of 6, a depth of 4 and a FIFO of 10 that means while the
slice holds at most eight operations and records. We call that sum S below.

Derivation
----------

The link is a loop of four registers: ``op_ready``, the dispatcher's boundary
copy of it, the dispatcher's link register and the slice's ``op_valid_q``. The
room decided in cycle t shows on ``op_ready`` in t+1, gates a launch in the
dispatcher in t+2, and that launch enters ``op_valid_q`` in t+4. The
operations that enter in t+1 to t+3 were let in by earlier decisions, so each
decision has three operations already on the way and admits one more. The
right window is therefore 4. The old count of six took the ``op_ready``
register once more and the four-register delivery as if it began after
``op_ready`` showed.

S only grows by arrivals, because a sent record or a returned reservation
only takes from it. An arrival in t+4 needs S(t) <= 8, so S never exceeds
8 + 4 = 12. Lookup takes the head whenever fewer than 10 records are reserved,
so the queue grows beyond one operation only while all 10 are reserved, and
then it holds at most 12 - 10 = 2. The two places of the budget that the
window over-counted were exactly entries 2 and 3.

Fix
---

``INGRESS_DEPTH`` is now 2 and ``LINK_WINDOW`` is 4. The rule reads
S + 4 <= 12, which is the same test as S + 6 <= 14, so ``op_ready`` does not
change in any cycle. The budget is now exact, with the queue full exactly
when S is 12. A longer link, such as a retiming register between the
dispatcher and a slice, needs the window and the depth raised by one each.

Checks
------

We bound a small watch module into every ``obe_slice`` for these runs. It
flags more than ``INGRESS_DEPTH`` operations queued, a push into a full queue,
a record into a full FIFO and S above the budget, and it prints the largest
queue and S and a signature of ``op_ready`` and ``op_valid``. The watch and
the directed testbench below stay in the build area and are not part of the
repository. The backpressure run in the simulator, before and after the
change, gave the same signature in each slice::

  WATCH obe_tb.dut.u_slice0.u_watch depth 4: most queued 2, most in input register + queue + reserved 12, most reserved 10, op_ready falls 38, pushes 1324, pops 1324, op_ready signature fc0fed503dbeb8f5
  WATCH obe_tb.dut.u_slice0.u_watch depth 2: most queued 2, most in input register + queue + reserved 12, most reserved 10, op_ready falls 38, pushes 1324, pops 1324, op_ready signature fc0fed503dbeb8f5

For the worst case, a directed testbench put one slice behind ``obe_dispatch``. It
fed the dispatcher in every cycle that ``hold`` allowed, with every add on each
of the eight instruments raising a record. It held ``trig_ready`` low for 400
cycles and then toggled it in random stretches for 4,000. The queue reached 2
with all 10 entries reserved and ``op_ready`` low, and every record came out::

  held: issued 24, queued 2, reserved 10, op_ready 0
  issued 2526 operations, 1264 adds, 1264 records sent

The same testbench with the window cut to 3 fails, which shows that the budget
has no spare place and that the watch sees an overflow::

  ERROR: ingress_watch.sv:42: link_worst_tb.u_slice.u_watch: 3 operations queued in a queue of 2
  ERROR: link_worst_tb.sv:124: records 608 against adds 1660

All twelve bench tests passed in the simulator with the watch. Only
backpressure fills the queue to two; the others reach one. We also rebuilt
the sign-off testbench in Verilator with the watch and ran the backpressure
test. Its run is the one that sign-off runs (1,238 records, 19,398 cycles).
Every slice reached two queued operations, with ``op_ready`` falling 55 to 63
times.

Sign-off runs on the changed RTL (``--only lock,design,bench``) passed at
both levels::

  PASS  bench        15 of 15 items passed, 32 s
  SIGNOFF PARTIAL obe_slice (not signed off): 3 passed; not run: ...
  PASS  bench        16 of 16 items passed, 26 s
  SIGNOFF PARTIAL aboyne_obe (not signed off): 3 passed; not run: ...
  run backpressure: 5465 words accepted, 1238 records checked, 200 register accesses, 0 core resets, 19398 cycles

These runs do not include mutants, so ``--only bench,coverage,mutants`` was
run at both levels. The top caught 29 of 30 in the draw ``all`` and 20 of 20
in ``control``. The one survivor is the initialization sweep's order
(``init_tick[3]`` inverted), which the interface leaves free. The slice caught
30 of 30 and 20 of 20. The draws follow the netlist, so they are not the same
mutants as before. Two hand mutants of entry 1 in the backpressure run were
also caught with record mismatches: a quantity bit stuck at 0 on the shift
into the head, and a tick bit stuck at 1 in the next-row look-ahead.

Committed checks
----------------

The watch is now committed as the bench's flow-control checkers
(``tb/obe_flow_check.sv``), bound into every ingress queue and trigger FIFO,
and the directed worst case above is now the full-FIFO phase of the
backpressure run (Aboyne-OBE verification, sections Full FIFO and Flow-control
checkers). Sign-off counts a ``bind`` in the bench as a reach inside the
design, so the checkers run in ``make check-flow-asserts`` over every bench
run on the RTL, and ``make check-flow-asserts-bad`` fails them on the window
cut to 3 and on an eleventh reservation in the FIFO. In the phase, each slice
held its FIFO full with 10 reserved and 2 queued for more than 256 cycles.

Synthesis
---------

``make synth-slice`` before and after, from the same inputs but for the two
RTL files. The before figures were repeated exactly from a copy of the old
RTL. The unit row is the queue synthesized alone with LVT cells against the
0.943 ns clock.

====================================== ============ ============
Figure                                 before       after
====================================== ============ ============
``INGRESS_DEPTH`` / ``LINK_WINDOW``    4 / 6        2 / 4
slice cells (macros not counted)       24,904       24,850
slice registers                        8,691        8,588
ingress registers                      215          108
slice cell area, macros left out       4,249.4 um2  4,181.6 um2
slice area with the 8 macros           6,450.9 um2  6,383.1 um2
ingress queue alone, cells             687          348
ingress queue alone, area              108.4 um2    54.0 um2
estimate's margin at 0.943 ns          11 ps        0 ps
====================================== ============ ============

The whole slice lost only 54 cells, where the queue alone lost 339. The rest
of the netlist was mapped differently, with AO21 cells rising from about 1,480
to 2,250. The estimate's latest path moved from ``acc_row`` into
``look_forward_one`` to ``eval_held`` into the trigger evaluation's row sums.
The change touches neither path.

Open
----

No formal bound was run, so the limit of two rests on the derivation and on
the simulations above. The slice was not laid out again. With the estimate's
margin down to 0 ps, the next placement's slack must be checked. The slice
design document still gives a four-entry queue, a window of six and a budget
of 14 places in its flow control section and in its unit table. The
specification's flip-flop total (about 10,500) was left as planned and is
now about 107 too high. The sign-off runs read the working tree, whose
testbench then held an uncommitted change to how record latency is measured.
The change does not alter any check of records or operations.
