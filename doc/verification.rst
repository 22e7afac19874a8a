Aboyne-OBE verification
=======================

The top-level testbench ``obe_tb`` (``tb/obe_tb.sv``) drives ``aboyne_obe``
through its ports alone and checks every output against the reference model
``obe_ref`` (``model/obe_ref.sv``). Both are written from the interface
document, not from the RTL. The slice is tested where it stands, inside the
top.

The model keeps what the interface document says is visible: the order table,
the bid and ask ladder of every instrument, the three remembered conditions of
each instrument, the registers and the counters. The bench hands it each feed
word at the edge where the word is accepted, and the model answers with the
record that the word must raise, if any. It is not a pipeline model, so it
says nothing about when a record leaves, only what it holds and in which order.

How the bench checks
--------------------

Records are checked by a scoreboard with one queue per slice. A record that
leaves must equal the head of its slice's queue in all 64 bits, so records of
one slice must leave in message order while records of different slices may
interleave. A record that arrives with nothing due, a record that never
arrives, and a second copy of one all fail. Every run ends by draining the
queues with ``trig_ready`` high, waiting for stray records, and reading every
counter.

The port rules below are checked at every clock edge once the first reset has
acted. Outputs are not judged during the first two edges of a run, because a
netlist starts from a random state.

=============================== ==================================================================
Port                            Rule
=============================== ==================================================================
``feed_tready``                 low while ``rst_n`` is asserted and for the first 2,048 cycles
                                after it rises, and high within 3,000 cycles
``feed_tready``, ``trig_valid`` low 5 ps after ``rst_n`` falls, so no transfer completes on
                                the next edge
``trig_valid``                  high only while a record is due
``feed_tready``                 high whenever a word is offered in the workload and reset_reg
                                runs, where the bank rule holds and ``trig_ready`` stays high
``reg_ack``                     low 5 ps after ``reg_rst_n`` falls and while it is low, rises only
                                while ``reg_req`` is high, and stays high until ``reg_req`` falls
``reg_rdata``                   steady while ``reg_ack`` is high, and 0 for a write
``reg_ack``                     does not rise while ``rst_n`` is asserted
=============================== ==================================================================

The register-side checks sample at ``reg_clk`` edges, so a ``reg_ack`` seen
high up to one ``reg_clk`` period (4.0 ns) after ``rst_n`` fell may have
risen before it and is accepted. A later one fails the run.

The bench runs the RTL without delays, so it cannot place the fall of
``rst_n`` a few hundred picoseconds ahead of the ``reg_clk`` edge at which an
access completes, where the front's copy of the core's done flag is cleared
while flops of the front are taking it. ``make check-done-copy`` covers that
race on the routed tops instead: the timer lists, at SS and FF with sign-off's
extraction, every ``reg_clk`` flop that ``rst_n`` reaches through the copy,
and exactly one, the acknowledge, may be among them. Its bad case synthesizes
the top with the read data loading on the copy and must find 33. No gate-level
simulation with delays that moves ``rst_n`` across that edge was built.

A register read is exact when nothing is in flight. A counter read during
traffic must lie between the model's count 48 cycles before the request and its
count at the acknowledge, because the model counts a message at the edge that
accepts it and the core counts it a few cycles later. ``STATUS.INIT_BUSY`` must
read 1 when the whole access falls within the first 2,040 cycles after
``rst_n`` rises, 0 once 8 cycles have passed since ``feed_tready`` first rose,
and either value in between.

Where the interface allows more than one outcome, the bench accepts each of
them and goes on with the one that it sees. A write that meets either reset is
read back, and must hold the old value, the new value, or 0 after a core reset.
A read that meets ``rst_n`` may return the value before or after the reset. The
bench never writes a threshold of an instrument that has an operation in
flight, so the race between a register write and an operation is not tested.

Runs
----

Each run asserts both resets 100 ps after time zero for their minimum lengths
(16 ``clk`` cycles and 4 ``reg_clk`` cycles) and releases them at random
phases. ``clk`` runs at the period given by ``+period_ns`` (0.943 ns by
default), and ``reg_clk`` at 4.0 ns with a phase drawn from the seed. Thresholds
are written during initialization, which also covers register access while the
core initializes. Traffic comes from a generator that offers one word a cycle,
gives every word that takes a bank the bank of its slot (slot number modulo 4),
and fills the fields that a type does not use, and the unused feed bits, with
random values.

==================================== ============================================================ ============
Run                                  What it checks                                               Findings
==================================== ============================================================ ============
``+test=workload +seed=1``           4,000 words at one a cycle over all instruments. About one   R1
                                     word in a hundred is ignored or out of range, and two fail
                                     the table check. Every word must be accepted in its cycle,
                                     and the run prints ``FIGURE accepted_per_kcycle``. Counters
                                     are read during traffic. Its activity gives power.
``+test=latency``                    Nine messages of every type on one instrument of each        
                                     slice, one at a time, four of them raising records. Prints
                                     ``FIGURE latency_cycles`` (the longest) and fails above 18.
``+test=bank_stall``                 A marker record, a pattern, and a probe record. The probe    
                                     must leave exactly as many cycles after the marker as the
                                     bank rule gives for the pattern offered back to back. The
                                     patterns are one bank at distances 1 to 4, one reference
                                     back to back, a run of six on one bank, ignored words and
                                     range errors between two words of one bank, table check
                                     failures, and twelve random patterns.
``+test=backpressure +seed=3``       3,800 words at full rate while ``trig_ready`` is held low    R1
                                     for up to 200 cycles, pulsed, toggled every cycle or held
                                     high, first over all slices and then on each slice alone,
                                     with books kept small so that about one word in seven raises
                                     a record. Then 400 words on each slice in turn that raise a
                                     record every other word, under the same ``trig_ready``.
                                     Then the full-FIFO phase in each slice, and last two stall
                                     recoveries (see below).
``+test=forwarding``                 The cases in ``tests/cases/forwarding.txt``, once in each    R2
                                     slice: the review's three adds, one level at distance 1
                                     with every kind, two and three levels at distances 2 and 3,
                                     bid and ask of one tick, one tick of two instruments of a
                                     slice, and deep levels written just before deletes bring
                                     them up. Then four overlay sweeps in every slice (see
                                     below), which step a best-level delete over every tick of
                                     one side.
``+test=sequences``                  The cases in ``tests/cases/sequences.txt``, placed in two    R3, R6,
                                     ways that together use every slice: the review's list        second
                                     sequences, the over-execution and delete, the second         review
                                     review's cases 1 and 3, and prefix replays of the pipeline
                                     model's counterexamples. Then the models' own cases
                                     (``model_cex_*.txt``), those of the slice pipeline in
                                     slices 0 and 3. Then a tick sweep of every instrument and
                                     side, which builds one or two orders with random 24-bit
                                     quantities on each of the 127 usable ticks and deletes
                                     them order by order from the best, so that every level is
                                     fetched from the macro in turn. Then bursts on deep books
                                     in every slice: 12 or more levels on one side of two
                                     instruments, 36 operations a burst at full rate, weighted
                                     towards deletes of the best levels, new best levels and
                                     operations on the levels just below the visible ones.
                                     Last, for every instrument and side, ten best-level
                                     deletes that follow one to three cycles behind an
                                     operation that changes what their prefetch must find: the
                                     level behind the visible ones emptied, given a second
                                     order or relieved of one, a new level in the gap behind
                                     them, or a level of another instrument of the slice at a
                                     tick in that gap.
``+test=limits``                     Quantity wraps modulo 2\ :sup:`24` in both directions, 255   R5
                                     orders on one level, the imbalance at four full levels a
                                     side against ``IMBALANCE_THRESHOLD`` at and around its top,
                                     the spread of 127 against ``SPREAD_THRESHOLD`` 127, an
                                     execute beyond the level, a count that carries with its
                                     quantity, a count that carries alone (256 orders of 1) in
                                     every slice, and records of other instruments after the
                                     carries. ``OVERFLOW_COUNT`` is read after each group.
``+test=errors``                     Every field out of range for every type, adds to live        
                                     references, operations on empty references, ignored types
                                     with high bits set, junk in unused fields, a dropped
                                     message that must not be evaluated, and 600 words at full
                                     rate with 30% errors. The counters are read after each
                                     group.
``+test=reset_core +seed=5``         ``rst_n`` alone at a random phase in mid-traffic with a      R4, R7
                                     threshold write in flight, then with records backed up, each
                                     for 16 cycles, a feed word and a register request in the
                                     first cycle after, thresholds and counters read back as 0,
                                     enables of half the instruments left at 0, and traffic
                                     checked as on an empty book. Then ``rst_n`` asserted in
                                     each ``reg_clk`` cycle of a register write.
``+test=reset_reg +seed=6``          ``reg_rst_n`` alone for 4 cycles, asserted in each           
                                     ``reg_clk`` cycle of a write or read, with an access to
                                     another register in the first cycle after, the interrupted
                                     write read back and repeated. Traffic runs at full rate
                                     throughout, and the feed must never stall.
``+test=reset_both +seed=7``         Both resets together at their minimum lengths from a busy    R4, R7
                                     state (records backed up, a write in flight), then both in
                                     each cycle of a register write. Last, both resets with
                                     ``test_mode`` raised while they are asserted, so that they
                                     act directly, with a register read in the first cycle after,
                                     threshold writes and traffic, then both again to return to
                                     ``test_mode`` at 0.
``+test=registers``                  ``STATUS`` read in the first cycle after ``rst_n`` and       R12
                                     during initialization, reset values, every threshold and
                                     enable of every instrument written with all-ones high bits
                                     and read back, walking ones, read-only and unmapped
                                     addresses, each condition at its threshold, and threshold
                                     writes between operations.
==================================== ============================================================ ============

Findings R8 to R11 concern scan, the power grid and the floorplan, and are
covered by the scan simulation, the IR runs and the placement reports.

Overlay sweeps
--------------

A delete that removes a held level from a full list must find the next
occupied level beyond the four held ones, and it must count the two
operations ahead of it as done. The overlay sweeps test this for every tick in
every slice. One side of an instrument gets a level on every tick, each with
its own random quantity, so that the four held levels are four adjacent ticks.
Each step then sends, at one word a cycle, an operation that changes the first
level beyond the held ones and a delete of the best level one or two
operations behind it, followed by a reveal. The reveal's imbalance shows which
level the delete brought up. The step moves one tick down the side, so a sweep
covers every tick from the fifth level on.

============================ ======== ================================================
Sweep                        Side     Step
============================ ======== ================================================
emptied one ahead            bid      the level beyond is deleted one operation ahead,
                                      and the same tick one further of another
                                      instrument is emptied two ahead
filled two ahead             bid      a level is added in the empty tick beyond two
                                      operations ahead, and the same tick of another
                                      instrument is emptied in between
emptied two ahead            ask      the level beyond is deleted two operations ahead,
                                      and the same tick of another instrument is filled
                                      in between
filled one ahead             ask      a level is added in the empty tick beyond one
                                      operation ahead
============================ ======== ================================================

For example, with bids on every tick and the held levels at 100 to 97, the
emptied-one-ahead step deletes the other instrument's order at 95, then the
order at 96, then the order at 100, and the reveal must show 99, 98, 97 and 95.
The order at 96 is then added again, and the next step works on 95.

The own instrument has the instrument bit 2 set in one bid and one ask sweep
and clear in the other two, and the other instrument differs from it in that
bit, so a wrong row match shows in both directions. The references are chosen
so that the bank rule holds none of the three words of a step. A word can
still be held inside the engine after the port has taken it, which the idle
cycles at the port then hide, so eight idle cycles come before each step and
the distances reach the slice as sent.

Full FIFO
---------

The backpressure run ends by filling each slice's trigger FIFO in turn, as
the flow control of the interface and of the slice design describes it. Each
instrument of the slice gets a bid at tick 50 and an ask at tick 60, with the
spread threshold at 5 and the spread and crossing enabled. Then 1,200 words
go at one a cycle, in blocks of four adds of an ask at tick 45 on four
instruments followed by their four deletes, with the banks in turn. Each add
fires the crossing and each delete fires the spread again, so every operation
raises a record. The phase fails unless the model has a record due for every
word. ``trig_ready`` is held low for 400 cycles, then follows the backpressure
patterns until every word is taken, and stays high while the FIFO drains.
Every record is checked in order, as in every run.

In each slice, 28 words are taken while ``trig_ready`` is low, and the FIFO
is full from about 30 cycles after it falls. The flow-control checkers below
show the FIFO held full with 10 records reserved and 2 operations queued, and
full at each of its ten write positions during the random stretches::

  FLOW obe_tb.dut.u_slice0.u_trigger_fifo.u_flow_check: FIFO held full 256 cycles to cycle 19982, 10 reserved, 2 queued, input register 0
  full FIFO, slice 0: trig_ready low from cycle 19696 to 20096, 28 words taken, 28 records due
  FLOW obe_tb.dut.u_slice0.u_trigger_fifo.u_flow_check: trigger FIFO full at each of its 10 write positions by cycle 25573
  full FIFO, slice 0: 1200 words, 1200 records due, drained by cycle 28998

The phase adds about 32,000 cycles to the run (51,924 cycles in all). It
catches a mutant that only a full FIFO shows: ``write`` stuck at 1 in the
clock gate enable of FIFO entry 0, which then takes the record bus while the
write pointer rests on it, and so overwrites the oldest record only when the
FIFO is full there.

Stall recovery
--------------

The backpressure run ends with two phases that hold the merge's output at
one record a cycle. Two slices, and then three, each start with a bid at
tick 50 and an ask at tick 60 on every instrument, with the spread
threshold at 5 and the spread and crossing enabled. Then 4,000 words go at
one a cycle with the banks in turn, in blocks of four adds of an ask at
tick 45 spread over the slices followed by their four deletes, so every
word raises a record. After 200 cycles ``trig_ready`` is held low, for 1 to
8 cycles with two slices and 200 to 400 cycles with three, and then stays
high. From 1,000 cycles later, for 1,500 cycles, every word offered must be
accepted in its cycle, and a held word fails the run with "feed word held
while the bank rule holds and ``trig_ready`` is high". Every record is
checked in order, as in every run.

Flow-control checkers
---------------------

``tb/obe_flow_check.sv`` binds a checker into every ``obe_slice_ingress`` and
every ``obe_trigger_fifo``. The limits are those of the slice design (Flow
control). Each check holds from the first reset on, outside reset, at every
rising edge of ``clk``.

================================== ======================================================
Module                             Error when
================================== ======================================================
``obe_slice_ingress``              more than 2 operations queued
``obe_slice_ingress``              a push while the queue is full and nothing is popped
                                   in the same cycle (a pop makes room, since the queue
                                   shifts and the push lands behind the kept entries)
``obe_slice_ingress``              the operation in the input register, the queued
                                   operations and the reserved records above 12
``obe_trigger_fifo``               a record written into a full FIFO while none is sent
                                   (a send frees the entry that the write takes)
``obe_trigger_fifo``               more than 10 records reserved
================================== ======================================================

The input register and the reservations are read from the slice above the
checker. The checkers also print, once for each slice, the first time that
the FIFO was full, the queue held 2 with all 10 records reserved, the FIFO
stayed full for 256 cycles, and the FIFO had been full at each write position.

The checkers are not among the bench files of the design JSONs. Sign-off's
design check counts any ``bind`` in the bench as a reach inside the design
(``bench/inside``), so they would fail it. ``make check-flow-asserts`` builds
the bench with them through the simulator's Verilator front end, as sign-off
builds the bench, with the RTL of ``design.json`` and the kit's cell models.
Every run of ``design.json`` must end in ``BENCH PASS`` with no checker error,
and the backpressure run must print all four lines above. ``make
check-flow-asserts-eco`` does the same on the ECO revision's patched tree.
Both modules exist only in the RTL, so the checkers would not reach a gate
netlist in any case. Sign-off's own bench, coverage and mutant runs therefore
run without the checkers, and the full-FIFO phase is checked there by the
scoreboard alone.

``make check-flow-asserts-bad`` runs that check first, then builds the bench
from a copy of the RTL with one planted fault at a time and runs the
backpressure run. It must fail as sign-off runs it, with an expected message
first, and a second run that goes on past errors must print every expected
message. The sed scripts are in ``tests/cases`` and list their messages.

============================== ============================================ =================================
Fault                          Change                                       Errors
============================== ============================================ =================================
``flow_link_window_3.sed``     ``LINK_WINDOW`` 3 in ``obe_slice.sv``        push into a full queue, 13 places
                                                                            taken, then 3 queued
``flow_reserve_over.sed``      ``reserve_ok`` while at most 10 are reserved 11 reserved, then a record
                               in ``obe_trigger_fifo.sv``                   written into a full FIFO
============================== ============================================ =================================

Both faults show first in the backpressure patterns, near cycle 4,000 of the
run, before the full-FIFO phase.

Directed cases
--------------

The forwarding and sequences runs read their cases from ``tests/cases``, one
command a line, and can move every instrument of a file by a fixed offset to
run it in another slice. Consecutive feed lines form one burst at one word a
cycle, so a case keeps its references in rotating banks where it needs
operations to reach the slice back to back. Lines that start with ``#`` are
comments.

=============================================== ==================================================
Command                                         Meaning
=============================================== ==================================================
``add REF INSTRUMENT SIDE TICK QTY``            add message, ``SIDE`` is ``bid`` or ``ask``
``modify REF QTY``                              modify message
``execute REF QTY``                             execute message
``delete REF``                                  delete message
``raw TYPE REF INSTRUMENT SIDE TICK QTY``       a message of any type, fields as given
``book INSTRUMENT SIDE FIRST LAST REF QTY``     one order on every tick from ``FIRST`` to
                                                ``LAST``, references from ``REF`` up, quantity
                                                ``QTY`` plus the tick
``reveal INSTRUMENT SIDE``                      a one-lot order on the far tick of the empty
                                                ``SIDE``, then its delete
``config INSTRUMENT ENABLE SPREAD IMBALANCE``   wait until quiet, then write the three registers
``clear INSTRUMENT``                            delete every live order of the instrument
``idle N``                                      N cycles with no word
``drain``                                       wait until every record is out
``counters``                                    wait until quiet, then read every counter
``case NAME``                                   name the case in error messages
=============================================== ==================================================

A reveal makes the spread condition true, with the spread threshold at 0, so
it raises a record that shows the best ticks and the imbalance. Since every
level in these cases holds a distinct quantity, the imbalance tells which
levels are visible. For example, bids on ticks 93 to 100 with quantity equal to
the tick, after an add at 101 and the deletes of 100, 99 and 101, must reveal
best bid 98 and imbalance 98 + 97 + 96 + 95 - 1 = 385.

The models' own cases are described in the protocol and pipeline models
document (Testbench cases). The prefix replays in ``sequences.txt`` come from a
second search of the pipeline model, made by taking one of its three fixes out
at a time (the exact occupancy of the operation ahead, the prefetch as an
accumulate source, and forwarding from the write-back register) and adding the
rule of the ports, under which one order is touched at most once in four
cycles, since the bank rule holds back a second message on the same reference.
Without that rule the model finds sequences that can't reach a slice. Each
counterexample is replayed prefix by prefix from an empty ladder. The model
keeps two visible levels, so two fixed levels above its ticks fill the other
two of the design's four.

What is not checked
-------------------

* The cycle in which a held word is refused. The bank rule is checked through
  the issue time of the last word of a pattern, which every implementation of
  the rule shares, so a hold may show on the port one word later than the
  word that caused it.
* Latency beyond the limit of 18 cycles, and whether it is the same for every
  slice and type.
* Whether ``trig_data`` holds still while ``trig_valid`` is high and
  ``trig_ready`` low.
* A register write that races an operation on the same instrument, and a
  counter that wraps at 2\ :sup:`32`.
* The book of an instrument after its order count has carried. The limits run
  checks the counter and the other instruments only.
* ``scan_out`` and ``scan_en``, which is held at 0, and ``test_mode`` outside
  the end of the reset_both run. Scan is checked by the scan shift simulation.
* An operation in flight that changes a level two or more ticks beyond the
  level that a delete must bring up. The overlay sweeps keep their levels on
  adjacent ticks, so a tick match that wrongly takes a nearby tick is found only
  for the next tick.
* How soon the register port leaves reset after ``reg_rst_n`` rises. The
  interface gives only a latest cycle (three ``reg_clk`` cycles), and the bench
  checks that an access raised in the first cycle after completes.
* The exact length of initialization, and the order in which it clears the
  macros.
* Order counts above 2 on the levels of the tick sweep, so the upper bits of
  the count field reach a macro only in the limits run, on one instrument.

Second ECO revision
-------------------

``eco/clear_bench.patch`` changes the reference model and the bench in the
second revision's copy, on top of the clamp patch. The model keeps, for each
slice, the core-clock cycle of the last clamping execute, and a write of bit
0 to ``SLICE_STATUS`` clears the flag unless a clamp took effect in that
cycle or later. The register port is asynchronous to the feed, so each read
of ``SLICE_STATUS`` is judged against a window, not one value:

=============== ===========================================================
Read must give  When
=============== ===========================================================
0               every clamp since the last clear was accepted more than 48
                cycles (the counters' lag) before that clear's request
1               a clamp was accepted after the last clear's ``reg_ack`` rose
                and at least 48 cycles before the read's request
either          in between, and for a read that meets a core reset
=============== ===========================================================

The sign-off bench takes at most twelve runs, so the clear cases go into
existing tests.

=============== ===========================================================
Test            Clear cases
=============== ===========================================================
``registers``   bit 0 set, bit 0 clear, other bits, all ones; reads that
                don't clear; writes to 13 other addresses; each slice alone;
                a flag already clear; an execute at the rise of ``reg_ack``;
                a sweep of a clamping execute from 0 to 110 cycles against
                the clear on every slice, in which the flag must change
                exactly once from 0 to 1, and 24 alignment steps around its
                change (below); 16 rounds of clears in traffic
``workload``    a clear and a read in each register pause of the full-rate
                run
``reset_core``  a clear in cycles 0, 3 and 6 of ``rst_n``, raised during
                it, in the first ``reg_clk`` cycle after it and during
                initialization, each followed by a clamp that must set the
                flag
``reset_reg``   a clear cut by ``reg_rst_n`` in each of its cycles 0 to 11,
                read back and repeated, with a clamp between on odd steps;
                a clear in the first cycle after ``reg_rst_n``
``reset_both``  a clear with both resets, and one in the first cycle after
                ``reg_rst_n``
=============== ===========================================================

With ``eco/clear_rtl.patch`` reverse-applied in a copy, ``registers``,
``reset_reg`` and ``workload`` fail (a read of 1 where 0 is due), and every
new case of the first two fails on its own. The top's mutants on the second
revision caught 29 of 30 (20 of 20 control), the slice's 30 of 30, and
coverage was 100% of lines and branches at both levels.

What the bench can't see: a design in which the clear wins over a set in the
same cycle would only move the sweep's change point by one offset, so the
set-wins rule rests on the model, the proofs and the CLAMPED checker below,
not on the ports. Clears around ``rst_n`` are invisible at the ports, because
the reset clears the flag anyway. The window between a must-0 and a must-1
read is about 90 cycles wide, and the clear cases avoid back-pressure that
could hold a clamp beyond the 48-cycle lag. Few random mutants land in the
clear logic, so the mutant score says little about it, and the reverse-applied
copy is the stronger evidence. The surviving top mutant is the ladder
initialization order, as in the other revisions.

CLAMPED checker
~~~~~~~~~~~~~~~

``eco/clear_bench.patch`` also adds ``tb/obe_clear_check.sv``, which binds a
checker into every ``obe_slice_cfg``. At each rising edge of ``clk`` from the
first reset on, it judges ``clamped`` against what the slice's registers saw
in the cycle before:

=============================================== ===================
Cycle before                                    ``clamped`` after
=============================================== ===================
``reset`` asserted                              0
``clamp``, with or without ``clamped_clear``    1
``clamped_clear`` and no ``clamp``              0
none of these                                   unchanged
=============================================== ===================

Outside reset the checker also counts a clamp in the cycle before a clear, in
the clear's own cycle and in the cycle after, and prints the counts of its
slice at the end of the run on a line that starts with ``CLEAR``.

The ports can't place a clamp in a chosen core cycle of the clear, because
the write crosses into ``clk`` through the register port's synchronizer. So
the registers run follows each slice's sweep with alignment steps. The
execute goes at every offset from three before the sweep's change point to two
after it, and each offset is run four times, with the step's first
``reg_clk`` edge chosen so that ``clk`` rises in a different quarter of its
period after it. The synchronizer takes the clear a core cycle earlier or
later with that phase. At a fixed phase the execute moves through the clear's
cycle one cycle a step, so it lands in the cycle before, in the clear's cycle
and in the cycle after. At any phase, an offset two or more before the change
point must read 0 and an offset one or more after it must read 1. The counts
below cover the whole registers run, the sweeps and the other clear cases
included:

===== ==================== ================= =================== ====== ======
Slice Clamp a cycle before Clamp in the      Clamp a cycle after Clears Clamps
      the clear            clear's cycle     the clear
===== ==================== ================= =================== ====== ======
0     4                    6                 5                   66     70
1     5                    3                 6                   66     68
2     5                    3                 6                   69     73
3     5                    4                 6                   64     72
===== ==================== ================= =================== ====== ======

``make check-clear-asserts-eco2`` builds the second revision's bench with the
flow-control checkers and this one, as ``check-flow-asserts`` does, and every
run of ``build/eco2/aboyne_obe.json`` must pass. It then fails unless the
registers run printed one ``CLEAR`` line for each slice with all three counts
above 0. Like the flow-control checkers, the checker is no bench file of the
design JSONs, so sign-off's bench, coverage and mutants run without it.

``make check-clear-asserts-eco2-bad`` runs that check first. The counts must
then fail on ``tests/cases/clear_hits_zero.log``, where slice 2 saw no clamp
in a clear's cycle. Last, the bench is built on a copy of the revision's RTL
edited by ``tests/cases/clear_wins.sed``, in which the clear wins over a clamp
in the same cycle. The registers run must stop on the checker's error
``CLAMPED 0 after a clamp in the clear's cycle, 1 expected``, which comes
first in slice 0 at cycle 31,854, during its sweep. Run on past its errors,
the copy gives 16 such errors, one for each clamp in a clear's cycle, while
the bench's own reads still pass it.

Scan shift and four-state simulations
-------------------------------------

Two short simulations cover what the bench leaves out: that every scan chain
shifts, and that no control output is unknown after reset. Both run in the
four-state simulator. Netlists use the kit's cell models, copied at run time
into ``build/sims/cells`` with one copy for each threshold voltage, and every
run uses the macro models in ``sim/``. The rules are in ``tools/sims.mk``.

Scan shift
~~~~~~~~~~

``tests/scan/trace_chains.py`` first reads the netlist and follows each
``scan_out[k]`` back through buffers, inverters and the scan input of each
flop to ``scan_in[k]``. At the top it passes through the four slice
instances, where chain ``4s+k`` is chain ``k`` of slice ``s``. Every scan flop
(``SDFHx*``) has only QN, and the chains take the next scan input from it, so
a chain with an odd number of flops and no inverter shows its data inverted
at ``scan_out``. The trace gives each chain's length and polarity, and it
fails when

* a chain ends anywhere but its own ``scan_in``, or runs into any other cell,
* a scan flop is on no chain or on two,
* the scan enable of a flop or clock gate does not come from ``scan_en``
  through buffers and an even number of inverters,
* one chain holds flops of two clocks, or
* a chain's length, first flop, last flop or clock differs from the stitch
  record (the ``scan:`` lines in ``build/<level>/stitch/run.log``).

The testbench (``tests/scan/scan_shift_check.sv`` under ``slice_scan_tb`` or
``top_scan_tb``) then holds ``test_mode`` and ``scan_en`` at 1 and shifts at
100 MHz for the longest chain plus 256 cycles. Both clocks of the top run
together. Each chain gets a pseudo-random sequence of its own. From the edge
that equals its length on, every bit at ``scan_out`` must be the bit that went
in that many edges earlier, with the chain's polarity, and never X or Z. We
use no periodic pattern because an alternating one looks the same after a
one-flop shift with an inversion.

Four-state reset
~~~~~~~~~~~~~~~~

``tests/xprop/xprop_tb.sv`` starts with every flop, latch and memory word
unknown. It asserts ``rst_n`` for 16 ``clk`` edges and ``reg_rst_n`` for 4
``reg_clk`` edges from time zero, makes five register accesses during
initialization, and sends ten messages after it, with ``trig_ready`` low for
20 cycles. Outputs are sampled in the step before each edge, from the first
edge on.

=========================== ================================================
Output                      Rule at every edge
=========================== ================================================
``feed_tready``             0 or 1, and 0 while ``rst_n`` is asserted
``trig_valid``              0 or 1, and 0 while ``rst_n`` is asserted
``trig_data``               no X or Z bit while ``trig_valid`` is high
``reg_ack``                 0 or 1, and 0 while ``reg_rst_n`` is asserted
``reg_rdata``               no X or Z bit while ``reg_ack`` is high
=========================== ================================================

The run covers about 2,550 ``clk`` and 600 ``reg_clk`` edges, and it must see
exactly the five records that its messages raise (spread, then crossing, then
spread again on instrument 0, and spread and crossing on instrument 13), so
that ``trig_data`` is judged. ``scan_en`` and ``test_mode`` are 0, and
``scan_out`` is not judged. The bench runs on the RTL of ``design.json`` and on
the routed netlists of the top and the slice.

Running
~~~~~~~

================================ ========================================================= =========
Target                           Design                                                    About
================================ ========================================================= =========
``check-scan-slice``             ``build/obe_slice/final/obe_slice.v``                     5 s
``check-scan-top``               ``build/aboyne_obe/final/aboyne_obe.v`` with the slice's  16 s
``check-xprop-rtl``              the RTL                                                   2 s
``check-xprop-netlist``          both routed netlists                                      3 s
``check-xprop``                  both of the above
``checks-sim-bad``               every check on its bad input                              40 s
``check-flow-asserts``           the bench with the flow-control checkers, on the RTL      30 s
``check-flow-asserts-eco``       the same on the ECO revision's RTL and bench              30 s
``check-flow-asserts-bad``       the checkers on two planted faults, after the above       80 s
``check-clear-asserts-eco2``     the second ECO revision's bench with both checkers        40 s
``check-clear-asserts-eco2-bad`` the count check and the clear-wins copy, after the above  60 s
================================ ========================================================= =========

The netlists and stitch logs can be named on the command line
(``SCAN_SLICE_NETLIST``, ``SCAN_TOP_NETLIST``, ``SLICE_STITCH_LOG``,
``TOP_STITCH_LOG``). The placed slice after stitching takes 5 s, for example
``make check-scan-slice SCAN_SLICE_NETLIST=build/obe_slice/stitch/obe_slice.v``.
A missing netlist, log or tool, a crash or a time-out fails the check, and a
run passes only when its last line is ``SCAN PASS`` or ``XPROP PASS``. Logs and
chain tables are kept in ``build/sims``.

Bad inputs
~~~~~~~~~~

``make checks-sim-bad`` passes only when every check fails on its bad input
with the expected message, so that a check that can't run does not count as a
catch.

* ``tests/cases/scan_chain_swap.py`` copies a netlist with the scan inputs of
  its first two scan flops exchanged. In the slice, ``cfg_addr_q[1]`` drops out
  of chain 2. The trace must fail (``cfg_addr_q[1]$_DFF_P_ is on 0 chains``,
  and chain 2 traced with 2,172 flops against 2,173 in the record), and the
  shift simulation of the copy against the chain table of the unchanged
  netlist must fail (126 of 256 bits wrong on chain 2). The same is done on
  the top's netlist, where two flops leave chain 19.
* ``tests/cases/xprop_unreset_ack.sed`` takes the acknowledge flop out of the
  register port's reset in a copy of ``rtl/obe_regif.sv``. The four-state run
  must report ``reg_ack is x`` after ``reg_rst_n`` rises.

What these simulations leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Capture and at-speed test. Only shift is simulated, with zero-delay cells,
  so scan timing rests on the shift mode of the timing sign-off.
* Which clock a chain runs on is checked by the trace alone, since both clocks
  shift together in the simulation.
* A four-state RTL simulation is optimistic. An ``if`` on an unknown condition
  takes its ``else`` branch, so an unreset register can leave an output known
  in the RTL run. The netlist run, where cells pass X on, is the stronger of
  the two. For example, with ``request_q`` of the register port left out of
  its reset, the RTL run hangs at its first access rather than showing an X.
* One start state (every register unknown) and one order of events. Random
  start states are covered by the sign-off's own netlist runs.

Own layout checks
-----------------

The sign-off command judges each level on its own, with every slice standing
as a macro in the top. Five short checks cover the targets that need both
levels at once or that the command does not measure. Each prints its figures
and then one line that starts with ``PASS`` or ``FAIL``, and exits non-zero on
a miss. A missing file, report section or tool, a line that the check can't
read, or a crash fails as well. The rules are in ``tools/checks.mk`` and the
outputs go to ``build/checks``.

Flat timing
~~~~~~~~~~~

We link the routed netlists of the top and the slice with the hierarchy kept,
read the top's parasitics at the top and the slice's parasitics once under
each of the four slice instances, so that no path sees a timing model. The
parasitics are extracted from the routed databases of both levels in a session
of their own, with the platform's extraction rules. ASAP7 has one set of
rules, so one file of each level serves every corner. Each mode (``func`` and
``shift``) is timed at SS, FF and TT, one session each, with the clocks
propagated through both trees and the committed SDC of the top read as it is.
Over the SDC's own values the session then sets the clock uncertainty of the
specification's limits (8 ps hold, 28 ps setup) and a 5% derate (0.95 early,
1.05 late). Every macro, in the order table and in the slices, takes 10%
either way, as in each level's own constraints, because it has a typical view
only. A clock keeps the SDC's period unless the limits give a shorter one.

Every path is counted in one of five groups by where it starts and ends:
inside a slice, slice to top, top to slice, inside the top (ports count as
the top) and between slices. The check fails on any negative setup or hold
slack, in a group or outside them, and on a driver with loads that has no
parasitics. The worst path of each group is written out in full to
``build/checks/flat/<mode>_<corner>_paths.rpt``.

Note that the top's port budgets count from the mean clock arrival at the
registers. In the flat sessions that mean is taken over every register of the
block, the slices' included, so port paths can differ from the top's own
sign-off by a few picoseconds.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ``func`` sessions at SS and FF also write the arrival of ``clk`` at every
rising-edge register of the block and at every macro clock pin (the four
order-table macros and the 32 register files). Each arrival is taken midway
between its early and late value, as the sign-off takes the tree's latency.
Clock gates are not sinks, and ``reg_clk`` has no insertion target.

The macro clock pins join the skew group. The clock plan of the specification
(Core clock tree) puts them in the same window as the registers, and their
read data and write ports are timed against those registers in every cycle.
The largest arrival must be at most 595 ps and the skew, largest minus
smallest arrival over registers and macro clock pins, at most 100 ps, at both
corners. The check also prints the figures of each level and the skew over
registers alone.

SLVT share
~~~~~~~~~~

The check counts the cells of the top's routed netlist and the slice's routed
netlist once for each slice instance that the top holds. Fillers, decaps and
taps are left out because they only fill the rows, and the fill step places
them in every flavour. Macros and the slice instances are not cells. SLVT
cells (``*_ASAP7_75t_SL``) must be at most 32% of the rest. A cell of no
known flavour fails the check.

Slice utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is judged on the slice's floorplan database and counted as the
floorplan document derives the outline (Book slice, Outline). Standard cells,
with each flip-flop at the area of its scan twin, and the macros are counted
over the core area. Taps, fillers and decaps are left out. We judge the
floorplan because the target sets the outline, and the tree, hold buffers and
repairs fill it later. The figure must lie within one point of 54%. The
outline only rounds the core height up to whole rows and its width up to whole
sites, which moves the figure by less than a tenth of a point. A
miss of a point means that the outline no longer follows the netlist, for
example after a trial with a core width set by hand. The share of standard
cells in the core less the macros and their 2 um halos is printed for
information.

The channels are read from the top's routed DEF, with the slice's outline
from its LEF, which must match the slice floorplan's die. For each slice the
gap to the nearest slice east of it and north of it, overlapping it in the
other direction, must be at most 10.0 um.

IR drop split
~~~~~~~~~~~~~

The check reads the worst static drop of each rail from the IR items
(``drop/VDD`` and ``drop/VSS``) of both levels' sign-off reports and the
shares from the limits files (1% in the slice, 2% at the top). Each level
must stay within its share and the sum of both within 3%, for each rail. The
check notes a report whose DEF differs from the one now on disk, since its
figures then belong to an earlier layout.

Cells by origin
~~~~~~~~~~~~~~~

``make check-cell-origin`` divides each routed level's placed cells by
origin: synthesized cells as mapped, resized or moved to another threshold,
scan flops, clock gates, clock tree, port buffers, hold buffers, setup
repair, slew and load repair (in placement and later), long-wire repeaters,
rebuilt logic and ties. An added cell goes to the first stage database that
holds it and to the kind that its name gives. A name of no known kind fails
the check. It also gives the threshold mix by count and area and the leakage
of every cell at SS and at FF from the timer. Its total must equal the
``placed_cells`` of the level's sign-off report, which counts core cells with
a signal pin, so it runs after the sign-off runs.

Hold by port
~~~~~~~~~~~~

``make check-port-hold`` times the worst hold at FF from every top input
port and through every slice pin, once in the top alone (the slice as its
timing view) and once flat, and once for each slice port in the slice alone.
It prints the difference, flat minus alone, for each pin and group. A pin
that is read on one side only, or a slack that can't be parsed, fails the
check. The layout's hold margins at the top's ports are taken from it.

Setup by port and pass-through ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-port-setup`` reads setup at SS in the same three sessions as
the hold check, in both modes, and adds a table of the ports that pass
straight between a top port and a slice pin through buffers alone
(``scan_in[15:0]`` and ``scan_out[15:0]``; ``scan_en`` and ``test_mode``
have no timed path). Each row gives both budgets as the sessions applied
them, the top's wire in flat timing and in the top alone, and the flat,
top-alone and slice-alone slacks. A pass-through found on one side only, or
none at all, fails the check. The top's layout margin on ``scan_out[15:0]``
and the slice's budget on its chain ends are derived from it.

``make check-flat-excerpt`` gives the worst flat path of each revision for
setup at SS and hold at FF in both modes, with the launch clock at the start
point, the data arrival, the port budget's reference register and its
arrival, the clock reconvergence credit and the required time.

Running
~~~~~~~

=========================== ==================================================== ========
Target                      Inputs                                               Time
=========================== ==================================================== ========
``check-flat-timing``       both levels' ``final/`` databases and netlists       2 min
``check-clock-flat``        the ``func`` sessions of ``check-flat-timing``
``check-slvt``              both levels' routed netlists                         1 s
``check-utilization``       the slice's floorplan, the top's routed DEF, the     2 s
                            slice's routed LEF
``check-ir-split``          ``build/signoff_full/<level>/report.json``           1 s
``check-wires-over-slices`` the top's routed DEF and the slice's routed LEF      2 s
``check-model-exceptions``  the top's routed database and the slice's views      20 s
``checks-layout``           all of the above
``checks-layout-bad``       every check on its bad case                          30 s
``check-cell-origin``       every stage database of both levels, both levels'    10 s
                            sign-off reports
``check-port-hold``         both levels' ``final/`` databases, the slice's views 25 s
``check-port-setup``        the same                                             30 s
``check-flat-excerpt``      the paths reports of ``check-flat-timing``           1 s
=========================== ==================================================== ========

Other inputs can be named on the command line (``CHECK_TOP``, ``CHECK_SLICE``,
``CHECK_FLOORPLAN_DB``, ``CHECK_TOP_DEF``, ``CHECK_SLICE_LEF``,
``CHECK_TOP_REPORT``, ``CHECK_SLICE_REPORT``, ``FLAT_LIMITS``, ``CHECK_TOP_FUNC_SDC``,
``CHECK_SLICE_FUNC_SDC``, ``IR_TOP_LIMITS``, ``IR_SLICE_LIMITS``).

The 1.15 GHz grade
~~~~~~~~~~~~~~~~~~

The grade's own checks (``FAST_CHECKS`` in ``tools/fast.mk``) run the same
checks on ``build/obe_slice_fast`` and ``build/aboyne_obe_fast`` with the
grade's functional constraints, its limits (the clock at 0.869 ns in flat
timing) and its IR shares of 0.82% and 2.18%, and write to
``build/checks_fast``. Three more belong to the grade:

- ``check-path-classes`` times the plan's five path classes (the
  accumulate loop with the clamp, the trigger compare, the clamp into the
  overflow counter, the top's order-table forming and the chain ends to
  ``scan_out``) and reports the worst setup slack of each at SS, on one
  level's database at any stage or flat on both routed levels. A class whose
  patterns match no register or port fails the check, and
  ``check-path-classes-bad`` shows that on a pattern that names no register.
- ``check-cell-origin-fast`` counts the grade's placed cells by origin and
  threshold, with leakage at SS and FF.
- ``equiv-slice-fast`` proves the routed grade slice equal to its RTL.

The grade's RTL is the second revision's, file for file, so its bench,
coverage and mutants are those of the second revision's copy, which CI runs
as ``ci-function-eco2``. ``ci-function-fast`` compares the two copies of the
sources and runs the bench at both grade levels only if they differ. The
whole sign-off run of each grade level runs the bench again at the grade's
clock.

Bad cases
~~~~~~~~~

The bad cases are in ``tests/cases``. ``make checks-layout-bad`` passes only
when every check fails on its bad case with the expected message.

============================== ===================================================================
Check                          Bad case
============================== ===================================================================
flat timing                    ``flat_timing_fast_clock.toml``, limits with ``clk`` at 0.5 ns. The
                               ``func`` session at SS must fail with negative setup slack inside a
                               slice (about -426 ps).
clock insertion and skew       ``clock_skewed.txt``, arrivals of 455 to 599 ps. It must fail on
                               both the insertion and the skew.
SLVT share                     ``slvt_heavy.v``, three SLVT cells of five, named as both top and
                               slice. It must fail at 60%.
utilization and channels       ``slice_floorplan_sparse.def`` (the macros and twelve flops, 17%),
                               with ``slice_array_wide.def`` (slices 12 um apart) and
                               ``slice_outline.lef``. It must fail on both counts.
IR drop split                  ``ir_report_over.json``, 1.62% on VDD, named for both levels. It
                               must fail on the slice's share and on the sum.
wires over the slices          ``wire_over_slice.def`` with ``slice_outline.lef``: 140.7 um of M6
                               over ``u_slice0`` must fail.
timing model exceptions        the top's constraints with ``model_exception_port.sdc`` appended,
                               a ``-to`` exception on ``trig_valid``: it must fail on that port.
cells by origin                ``cell_origin_small`` (19 cells) with ``cell_origin_unknown_final.tsv``
                               (a cell of no known kind) and ``cell_origin_count_off.json`` (a
                               sign-off count one too high): both must fail
                               (``check-cell-origin-bad``).
hold by port                   ``port_hold_flat_missing.txt`` (a slice pin missing from the flat
                               reading) and ``port_hold_flat_unparsed.txt`` (a slack with a
                               unit): both must fail (``check-port-hold-bad``).
setup by port                  ``port_setup_flat_untraced.txt`` (the flat reading lacks the
                               ``scan_out[10]`` pass-through), ``port_setup_flat_unparsed.txt``
                               (an arrival with a unit) and a hold reading given as setup: all must
                               fail (``check-port-setup-bad``).
flat excerpt                   ``flat_paths_cut.rpt``, a path whose slack line is cut off: it must
                               fail (``check-flat-excerpt-bad``).
============================== ===================================================================

Timing model exceptions
~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` leaves out exceptions written with ``-through`` or
``-to``. ``flow/aboyne_obe/model_exceptions.tcl`` reads each such exception
of the top's functional constraints back as a path query on the routed top,
with all of them taken out of the constraints (a false path would hide the
paths it names), and fails if a path starts or ends at a port, where the
model's arcs lie, or if an endpoint reaches the search's cap of 200 paths.

Hand-off
~~~~~~~~

``tools/handoff.py`` refuses a sign-off report whose inputs are not the
files it hands over, or whose verdict is neither PASS nor OPEN (a release
run that fails only on ``tool:`` rows is taken, and its items listed).
``make check-handoff-bad`` hands the base slice with the ECO slice's report
and must be refused.

What these checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Coupling between the levels. Each level is extracted alone, so the top's
  M6 and M7 wires over a slice and the slice's wires under them do not see
  each other, and coupling is counted as ground.
* Signal integrity and noise, which no check here times.
* Utilization after placement. The placed figures are in the sign-off report.
* The age of the sign-off reports. The IR check takes their figures as they
  are and only notes a report of an earlier DEF.
