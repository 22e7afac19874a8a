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
``reg_ack``                     does not rise once ``rst_n`` has been asserted for 14 ns
=============================== ==================================================================

The 14 ns allow for an acknowledge that had already left the core when
``rst_n`` fell. It is three ``reg_clk`` cycles of synchronizer and a margin.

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
``+test=forwarding``                 The cases in ``tests/cases/forwarding.txt``, once in each    R2
                                     slice: the review's three adds, one level at distance 1
                                     with every kind, two and three levels at distances 2 and 3,
                                     bid and ask of one tick, one tick of two instruments of a
                                     slice, and deep levels written just before deletes bring
                                     them up.
``+test=sequences``                  The cases in ``tests/cases/sequences.txt``, placed in two    R3, R6,
                                     ways that together use every slice: the review's list        second
                                     sequences, the over-execution and delete, the second         review
                                     review's cases 1 and 3, and prefix replays of the pipeline
                                     model's counterexamples. Then the models' own cases
                                     (``model_cex_*.txt``), those of the slice pipeline in
                                     slices 0 and 3. Then a tick sweep of every instrument and
                                     side, which builds one or two orders with random 24-bit
                                     quantities on each tick (all 127 usable ticks for one
                                     instrument of each slice, 20 for the others) and deletes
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
                                     each cycle of a register write.
``+test=registers``                  ``STATUS`` read in the first cycle after ``rst_n`` and       R12
                                     during initialization, reset values, every threshold and
                                     enable of every instrument written with all-ones high bits
                                     and read back, walking ones, read-only and unmapped
                                     addresses, each condition at its threshold, and threshold
                                     writes between operations.
==================================== ============================================================ ============

Findings R8 to R11 concern scan, the power grid and the floorplan, and are
covered by the scan simulation, the IR runs and the placement reports.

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
  ``trig_ready`` low. The interface does not require it.
* A register write that races an operation on the same instrument, and a
  counter that wraps at 2\ :sup:`32`.
* The book of an instrument after its order count has carried. The limits run
  checks the counter and the other instruments only.
* ``scan_out``, ``test_mode`` and ``scan_en``, which are held at 0. Scan is
  checked by the scan shift simulation.
* The exact length of initialization, and the order in which it clears the
  macros.
* Order counts above 2 on the levels of the tick sweep, so the upper bits of
  the count field reach a macro only in the limits run, on one instrument.
