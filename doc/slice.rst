Book slice
==========

The slice ``obe_slice`` keeps the price ladders of eight instruments, holds the
best ``BOOK_DEPTH`` levels of every side in flip-flops and raises a trigger
record when a spread, imbalance or crossing condition turns true. It takes one
level operation every cycle and never stalls between its lookup stage and its
trigger FIFO. What the ports show is specified in the interface document
(section "Slice interface"). This page describes how the slice is built, for
anyone who has to change it or debug it.

Pipeline
--------

An operation passes nine registers. The table counts edges from the one that
loads it into the input register.

=========== ===== =================================================================
Stage       Edge  Work
=========== ===== =================================================================
input       0     pin registers of ``op_valid`` and ``op_data``
ingress     1     two-entry queue, whose entry 0 is the head
lookup      2     held-list decision, ladder read address
accumulate  3     level value with forwarding, deltas added, result registered
update      4     ladder write, count map write, held quantities, write-back register
evaluate    5     quantity sum of the updated side, kept sum of the other side
compare     6     imbalance, conditions, firing, record
FIFO        7     record written into the trigger FIFO
output      8     ``trig_valid`` and ``trig_data`` pin registers
=========== ===== =================================================================

A record that fires in an idle slice, with ``trig_ready`` high, is therefore
on the trigger port eight cycles after its operation entered the input
register. This is the slice's share of the latency budget in the
specification.

Held levels
-----------

Each instrument and side (a row, 16 in a slice) keeps its held levels in two
lists that always describe the same levels, best first. The lookup keeps the
ticks and changes them as it decides each operation. The update stage keeps the
quantities and replays the same decision two cycles later. After every
operation a row holds exactly the best ``min(N, BOOK_DEPTH)`` occupied levels
of its side, where N is the number of occupied levels on that side.

The held quantities serve the imbalance only. The accumulate never reads them,
because every level, held or not, is read from its ladder.

Count map
---------

The lookup has to know at once whether its operation empties its level, long
before the ladder word arrives. The count map keeps a saturated order count of
every level (0, 1, 2, or 3 for three or more), and the update stage writes it
from the exact count of every operation. A level is occupied while its class is
not zero. For the operation that will be at the ingress head in the next cycle,
the map registers the class of its level and the occupancy of its whole row,
with that cycle's write patched in.

When an operation is looked up, two operations are still ahead of it. The one
in update has its exact result in the accumulate register. The one in
accumulate contributes its count change as one step. Together with the
operation's own change that makes at most two unknown steps from a saturated
class, and that is always enough to tell whether the level is occupied
afterwards. For example, a level in class 3 stays occupied after two deletes,
and a level in class 2 empties after two.

Lookup
------

The lookup compares the head's tick with the held ticks of its row and takes
one of four actions.

========= ============================================ ========================================
Action    Case                                          Held list
========= ============================================ ========================================
update    held, still occupied                          unchanged
remove    held, empties                                 shifts up and takes the replacement
insert    not held, occupied afterwards, and better     shifts down from the new level's place,
          than the last held level or the list not      and a full list drops its last level
          full
none      every other case                              unchanged
========= ============================================ ========================================

The ladders have one read a cycle, and the lookup normally reads the
operation's own level. When a held level empties from a full list, it reads the
replacement instead, which is the next occupied level beyond the last held one.
The replacement is found in the registered occupancy row with the two
operations ahead applied, and its value reaches the accumulate stage a cycle
later, so the update appends it in the same operation. The emptied level needs
no read, because its result is zero.

The held ticks change at lookup and the count map is exact two operations
ahead, so every lookup sees its row exactly as it will be once the two
operations ahead of it are done.

Forwarding
----------

The ladder macro has no write-through, and a read at the edge where its word is
written returns the old word. The accumulate stage therefore takes the level
from the first of these that applies:

1. the accumulate register, when the operation just ahead wrote the level
2. the write-back register, when the operation two ahead wrote it
3. the ladder's registered read data

The matches are decided at lookup against the tick that is read, so the same
sources also correct a replacement that was read two operations behind a write.
For example, take three adds on the bid side of instrument 3 in consecutive
cycles, +100 at tick 40, +5 at tick 41 and +100 at tick 40, on a level that
held 1,000. The third add reads tick 40 at the edge where the first one writes
it and gets 1,000, but it takes 1,100 from the write-back register and ends at
1,200.

An operation on a level whose replacement read is still in flight reads that
level from its ladder itself. The replacement was only read, so the ladder word
is current, and no further source is needed.

Reserve
-------

``RESERVE_DEPTH`` is 0, and a row holds ``BOOK_DEPTH`` levels. A reserve is
needed only where removals can outrun refills, and here they can't. Every
removal is known at its own lookup and reads its replacement in the same
cycle, and the replacement is in place at the same operation's update. A level
pushed out by an insert stays in its ladder, so the next removal that needs it
reads it again and no victim register is needed.

The design review's sequence for this shows it. Bids are occupied at ticks 93
to 100 and the row holds 100, 99, 98 and 97. An add at 101 makes it 101, 100,
99, 98 and pushes 97 out. The delete of the last order at 100 reads 97 as its
replacement and gives 101, 99, 98, 97, and two more deletes of the best level
give 99, 98, 97, 96 and then 98, 97, 96, 95.

Flow control
------------

The trigger FIFO holds 10 records. The lookup takes the head only while fewer
than 10 records are reserved, one for every operation between lookup and the
FIFO and one for every record in the FIFO. An operation that fires nothing
returns its reservation at the compare stage.

The link is a loop of four registers: ``op_ready``, the dispatcher's copy of
it, its link register and the slice's input register. Three operations are
already on the way when the slice decides ``op_ready``, and the decision admits
a fourth. ``op_ready`` is therefore high while the operation in the input
register, the queued operations, the reserved records and four more fit in the
ingress queue and the FIFO together, which is 12 places. The queue grows past
one operation only while all 10 records are reserved, so it never holds more
than two (run record "Ingress queue depth"). At full rate with a record from
every operation, one operation is in the input register, one is queued and six
records are reserved (five stages and one FIFO entry), so ``op_ready`` stays
high.

Reset and initialization
------------------------

``rst_n`` is registered once at the pin and then acts as a synchronous reset.
It clears the valid bits of the queue, the pipeline and the FIFO, and the count
map, the held ticks, the kept sums, the remembered conditions, the thresholds
and the overflow counter. The held quantities and the datapath registers have
no reset. When the reset ends, the slice writes a zero word with a full mask to
every tick of its eight ladders, one tick a cycle, and holds ``op_ready`` low
until this pass is over. ``op_ready`` is high again from the 130th edge after
``rst_n`` rises. Register accesses are served throughout.

Clock gates
-----------

Every gate is one ``obe_clock_gate`` with its test enable on ``scan_en``. The
gates of state that reset clears also open during reset, and those of the count
map, the held ticks and the kept sums during initialization.

================== ============== ==================================================
Registers          Gated per      Enable
================== ============== ==================================================
count map          row (16)       update of the row, reset or initialization
held ticks         row (16)       lookup that inserts or removes in the row, reset
                                  or initialization
held quantities    row (16)       update that changes the row
kept sums          row (16)       evaluation of the row, reset or initialization
thresholds         register (24)  write of the register, or reset
trigger FIFO       entry (10)     write of the entry
================== ============== ==================================================

The thresholds are not opened during initialization, so that a write served
then is kept.

Limits of the fields
--------------------

Quantities wrap at 24 bits exactly, because a wrap does not change occupancy.
An operation whose count leaves 0 to 255 is counted in ``OVERFLOW_COUNT`` like
any other carry, and a count that falls below zero is tracked exactly (it
becomes 255, class 3). A count that carries past 255 to 0 is the one case the
count map can't follow, since class 3 plus one is still 3. The level is written
as zero in its ladder and in the map, but if it was held it stays in the held
list as a level with no quantity until an insert pushes it out or a later add
makes it a real level again. Until then that side of that instrument can show
it as a visible level and leave a deeper level out of the imbalance. Other
instruments, the other side and the counter are not affected.

The imbalance field of the record is 27 bits, which holds every sum up to
``BOOK_DEPTH`` 4. The conditions are computed on a 28-bit difference.

Size and timing
---------------

Synthesis at the slow corner (SS, 0.63 V, 100 C) gives the figures below. They
are estimates before placement, and the ladder macro's timing model is a
single-corner abstract. Each unit was also synthesized alone to see where the
cells go.

============================== ======== ==========
Unit                           Cells    Registers
============================== ======== ==========
count map                      13,403   4,226
level pipeline with held lists 6,940    2,482
trigger evaluation             1,824    591
trigger FIFO                   1,144    656
register file and counter      764      320
ingress queue (four entries)   576      215
whole slice                    24,748   8,649
============================== ======== ==========

Synthesized just to meet the 0.943 ns clock, the whole slice takes the 24,748
cells above. Synthesized for the shortest period it takes 26,339 cells and
reaches 0.770 ns by the same estimate. In both the longest paths end at the
ladder read address. They start at the ingress head or at the operation in
update, whose result enters the occupancy row, and pass the held-tick compare
and the 128-level search. The accumulate loop starts at the macro's read
clock, and the read data is selected with a one-hot register decided at
lookup, so that no decode sits in the loop.
