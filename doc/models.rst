Aboyne-OBE protocol and pipeline models
=======================================

Two parts of the block decide an outcome by the order in which requests meet:
the order table, where the bank rule keeps a read away from a write-back that
is still pending, and the slice's read-modify-write pipeline, which reads the
book at lookup and writes it two cycles later. We check both with small Murphi
models, ``model/order_table.m`` and ``model/slice_pipe.m``, explored
exhaustively by Rumur. ``make model`` builds and runs them outside CI, through
``model/model.mk`` and ``model/run_model.sh``. Every run has a limit of five
minutes, and a time-out, an unexpected finding or a missing result fails the
target. The results land in ``build/model/summary.txt``, each with its log and,
for a counterexample, its trace.

Each model also runs with one design choice switched away from the plan. These
runs must fail on a named check, which shows that the check can fail, and their
counterexamples became testbench cases.

Results
-------

The figures are from one ``make model`` on the 15-core machine with four
threads a run, while other jobs shared it. The whole target took 7.5 minutes,
of which the replays of the testbench cases took two.

=================================== ==================================== ========== ======
Run                                 Design                               States     Time
=================================== ==================================== ========== ======
``order_table``                     as planned                           519,035    5 s
``slice_pipe``                      plan's sources, no reserve           974,403    31 s
``slice_pipe_victim``               the same with a victim register      1,731,735  65 s
``slice_pipe_reserve_victim``       a reserve of one and a victim        1,545,879  59 s
``slice_pipe_own_read``             the RTL's sources, no reserve        1,032,837  35 s
``slice_pipe_count_state``          counts to 4 on 4 ticks               407,213    9 s
``slice_pipe_own_read_count_state`` the same with the RTL's sources      467,329    11 s
``slice_pipe_quantity``             quantities modulo 3 on 4 ticks       170,712    5 s
``slice_pipe_own_read_quantity``    the same with the RTL's sources      192,768    5 s
=================================== ==================================== ========== ======

Every one of these passes. No check fails, no state is stuck, and every cover
listed below is reached. The runs with a choice switched away fail as expected,
and the 47 replays of the testbench cases give the outcome that each expects.
The runner's own verdicts were each tried once on a bad input (a time-out, a
run that passes where it must fail, an unknown constant and a missing
``rumur``), and each failed.

Order-table model
-----------------

The model follows a feed word from the bank check to its write-back. Each rule
is one clock cycle, in which the environment may offer a message, keep the
waiting one, or hold the parser as the dispatcher does when a slice queue
fills. A message that uses a bank issues when its bank is free, reads its entry
in that cycle and writes it back three cycles later. The scoreboard is a
countdown per bank, loaded when a message issues. The banks are single-port,
and the model tracks which message owns each entry between its read and its
write-back.

Its size is three references (slots 0, 1 and 4, so bank 0 holds two of them),
two levels standing for instrument, side and tick, and order quantities of 1
and 2. It offers every message type, including one of another type that takes
no bank. Beside the banks it keeps the table as the Orders section of the
interface document defines it, applied one message at a time in issue order.

=================================================== ================================================
Check                                               Fails when
=================================================== ================================================
read and write on one bank in one cycle             an issue meets the write-back of its bank
read of an entry with its write-back pending        an entry is read while another message owns it
result differs from sequential semantics            a message's operation, rejection or new entry
                                                    differs from the Orders table applied in order
table equals sequential semantics when no           a bank's contents differ once nothing is pending
write-back is pending
feed word held longer than the bank rule allows     a word waits for its bank a fourth cycle
=================================================== ================================================

The last check stands for deadlock and livelock, because the bank rule must
never hold a word for more than three cycles, whatever comes before it. The
covers show a word held for three cycles, two banks used in consecutive cycles
and a message dropped by the table check.

====================================== ==================================== ================================================
Change from the plan                   Failing check                        Counterexample
====================================== ==================================== ================================================
bank marked for 2 cycles               read and write on one bank           add on slot 0, add on slot 0, which issues
                                                                            three cycles later and meets the write-back
bank marked for 1 cycle                read of an entry with its            the same two adds, the second issuing two
                                       write-back pending                   cycles later
execute removes the order only below   result differs                       adds on slots 0 and 1, then an execute of
zero                                                                        slot 0's whole quantity
bank marked by a held request          word held too long                   two adds on slot 0, the second never issues
a modify is not written back           table equals sequential semantics    adds on slots 0 and 1, a modify of slot 0
====================================== ==================================== ================================================

The model required these decisions, which the specification should state:

* The scoreboard counts cycles, not messages. A bank used by an issue in any of
  the three cycles before is busy, so idle and held cycles age it.
* A bank is marked when its message issues. A word that waits must not mark its
  own bank, or it waits for ever.
* A message that the table check drops still reads its entry and writes it back
  unchanged, because the drop is known only after the read. It holds its bank
  like any other message.
* A dispatcher hold stops only messages that give an operation. The table
  stages never stop.
* An execute removes its order when the remaining quantity reaches zero or
  goes below it.

The model leaves out the parser's input and skid registers (the word at the
bank check is the one offered), range errors (they take no bank, like other
types), the initialization pass, resets, sequence numbers and the error
counters (each message's rejection class is checked instead). It has two banks
instead of four.

Slice pipeline model
--------------------

The model is one instrument's bid ladder, cycle by cycle through lookup,
accumulate and update. An operation X that looks up in cycle t presents its
one macro read in that cycle and gets the word at the edge that ends it,
accumulates in cycle t+1 and writes in cycle t+2. The macro has no
write-through, so a read at the edge of a write to its word gets the old word.

============= ======================= ======================== ==========================
Cycle         lookup                  accumulate               update
============= ======================= ======================== ==========================
t             X, read presented       Y, one ahead             Z, two ahead, written
t+1           next operation          X                        Y
t+2                                   next operation           X, written
============= ======================= ======================== ==========================

The state holds every table of the plan: the macro's words, the held list as
written at update (ticks and levels, best first, then the victim), the held
ticks as lookup sees them with the two operations ahead counted as done, the
count state, the accumulate register (the result of the operation in update),
the write-back register (the result of the operation that left update), and the
prefetches in flight in the stage registers. An exact ladder, updated in
message order, runs beside it. The count state and the occupancy map are
written at update with the macro word, so the model derives them from the
words.

Lookup decides what the operation does to the held list and where its old
value comes from:

* A held level (in the list, in the victim register or under a prefetch in
  flight) is updated in place, or removed when it empties. A removal shifts the
  list up and takes the victim back first.
* A new level better than the deepest held tick, or one that finds room, is
  inserted, and an insert into a full list moves the deepest level to the
  victim register or drops it. Its old value is zero, because a level whose
  count reaches zero is written as zero.
* Any other level is outside the list and reads its word from the macro.

Whether a level is occupied after an operation comes from the count state
(0, 1, 2 and 3 or more orders), with the exact count of the operation two
ahead and the count change of the operation just ahead laid over it. The top
state stays put on a step down. A read slot that the operation does not need
prefetches the next occupied level beyond the deepest held tick, while the list
has room, and the list takes that level at the same operation's update. The
prefetched word is corrected from the accumulate and write-back registers.

Two schemes for the old value are checked. In the plan's, a held level comes
from the held list or from the corrected prefetch of the operation just ahead,
and only a level outside the list is read. In the RTL's (``READ_OWN_LEVEL``),
every operation reads its own level except a removal that prefetches, whose
result is zero without a read. In both, the accumulate register comes first,
then the write-back register for a macro word.

The main runs use 6 ticks, ``BOOK_DEPTH`` 2 and counts up to 2, without
quantities. The counterexamples need three ticks, and the design review's
sequences need five (two held levels, the level that empties beyond them, its
replacement and a new best level). Six ticks leave one more, and each further
tick multiplies the ladders by three. Quantities steer no decision in the
pipeline, so they are
checked in separate runs on 4 ticks, with orders of one count and quantities
modulo 3. The count state is checked on 4 ticks with up to 4 orders a level, so
that its top state stands for two different counts.

========================================= ===============================================
Check                                     Fails when
========================================= ===============================================
stored level differs from the exact       the word written at update is not the exact level
ladder                                    after the operation (data, and the order of
                                          operations on one level)
visible levels differ from the exact book the first ``BOOK_DEPTH`` held levels, ticks and
                                          values, are not the best occupied levels of the
                                          exact ladder after an update
held level has no source at accumulate    a held level's old value is in none of the
                                          sources, so the pipeline would have to stall
========================================= ===============================================

The covers of the main run show that the sequences of the design review are
reached: a best-level removal right behind a new best level (15,141 times), a
removal of a level whose prefetch is in flight (64,438), three best-level
removals in a row (667), and a removal of the level that the best-level removal
just ahead prefetched (20,712), which is the pair that drained the reserve in
the review. Every forwarding path is taken as well, into the accumulate and
into a prefetch.

Reserve
~~~~~~~

The smallest reserve that keeps the visible levels exact is none, with or
without a victim register. A removal is known at its own lookup, needs no read
of its own level, and reads its replacement with its one read slot, so the
replacement is in the list at the same operation's update. A level pushed out
by an insert stays in its macro, and the next removal that needs it reads it
again. A reserve of one with a victim is exact too. A reserve hides neither of
the faults below, since the replayed cases fail for reserves of 0 to 3.

Faults of the plain plan
~~~~~~~~~~~~~~~~~~~~~~~~

The design review (second review, cases 1 and 3) found two faults in the plan
as first written. The model shows each when its fix is switched off, here at
the main size with ``BOOK_DEPTH`` 2 and no reserve. Bids are better at higher
ticks.

Case 1, with ``EXACT_OCCUPANCY`` off, fails the visible levels check. Adds at
ticks 0, 1 and 2 leave 2 and 1 held and 0 outside. A delete of the only order
at 0 is followed at once by a delete of the only order at 1. The second delete
searches for a replacement while the first is still in accumulate, sees tick 0
as occupied and fetches it. After its update the list shows 2 and an empty 0,
while the book holds 2 alone.

Case 3, with ``PREFETCH_SOURCE`` off in the plan's scheme, fails the stall
check. Adds at 0, 1 and 2 leave 2 and 1 held. A delete of the only order at 1
prefetches 0, and an add at 0 right behind it finds 0 held, since its prefetch
is in flight, but the list takes 0 only at the end of the add's accumulate
cycle. The add has no source for its old value.

Two more changes give counterexamples that became cases. Without the
write-back register, adds at 1, 0 and 2 push 0 out of the list, and a second
add at 0 two cycles after the first reads the old word and stores one order
too few. With three count states (0, 1, 2 or more), two adds and then two
deletes at one tick leave the level held with no order, because the state after
the first delete still reads two or more. The RTL's scheme fails the same way.

Decisions
~~~~~~~~~

The model required these, and the specification should state them:

* The count state needs four values (0, 1, 2, 3 or more), two bits a level in
  place of the occupancy bit. Two counts are unknown at lookup, the change of
  the operation just ahead and the operation's own, so the state must be exact
  down from three.
* The count of the operation two ahead is taken exact from the accumulate
  register, and the occupancy that the operation just ahead leaves is computed
  at its own lookup.
* An operation's own level counts with its own change when it searches for a
  replacement, so a removal never fetches the level that it empties.
* A prefetch is made only while the list has room. The victim register, where
  kept, takes only pushed-out levels.
* An operation on a level whose prefetch is in flight needs either the
  corrected prefetch of the operation just ahead as a source (the plan's
  scheme), or its own read of the level (the RTL's scheme, where the word is
  current and the two forwarding registers cover the writes in flight).
* ``RESERVE_DEPTH`` can be 0 with no victim register.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Other instruments and the ask side. Their operations appear as idle cycles,
  so the model does not check that every forwarding match compares the
  instrument and the side. The testbench's forwarding cases do.
* The ingress queue and ``op_ready``. Any pattern of idle cycles can reach
  lookup.
* The evaluate, compare and trigger stages.
* Counts beyond the feed's limit. A count that carries from 255 to 0 empties
  the level, but the count state would still read 3 or more, so such a level
  would stay held. The interface document lets this traffic wrap, and the book
  after such a carry is not checked here.
* Quantities in the main runs, and the initialization pass.
* The rule of the ports that one order is touched at most once in four
  cycles. The model lets any legal sequence of level operations reach the
  slice, which includes every sequence that the top can send.

Testbench cases
---------------

The small counterexamples use two visible levels and no reserve, so they don't
stress the design's own list. Each became a case at the design's sizes,
written in the command format of the testbench's case files (the verification
document describes the commands). Ticks 100 + k stand for model tick k, and a
case is repeated for held lists of 4 to 7 levels, one for each reserve from
none to three, where the level that matters depends on it. The lines that must
reach the slice in consecutive cycles follow a ``drain``, and their orders sit
in different banks, so the bank rule inserts no bubble. A reveal follows every
step that can show the fault.

======================================= ===============================================
File                                    Derived from
======================================= ===============================================
``model_cex_stale_occupancy.txt``       case 1
``model_cex_prefetch_source.txt``       case 3
``model_cex_writeback_forward.txt``     no write-back register, in the accumulate and
                                        in a prefetch
``model_cex_count_state.txt``           three count states
``model_cex_order_table.txt``           the order-table model's counterexamples
======================================= ===============================================

``make model`` replays the four slice cases in the pipeline model at the
``BOOK_DEPTH`` of ``obe_pkg``, for reserves of 0 to 3 with a victim register,
no reserve without one, and the RTL's scheme. There it checks only what a
revealed record shows, the best level and the total over the visible levels.
The refined pipeline passes every case, and with the fix that a case targets
switched off, every case fails at a reveal. The order-table case holds the
model's traces with the slots renumbered and quantities of 100 and 200, and
with reveals, counter reads and a final delete added so that each outcome
shows at the ports. It is not replayed.
