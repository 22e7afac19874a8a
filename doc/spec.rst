Aboyne-OBE specification
========================

Aboyne-OBE keeps the order books of one exchange feed and sends a trigger
record whenever a book's spread, imbalance or crossing passes a programmed
threshold. It is built in the ASAP7 kit and runs at 1.06 GHz. The top level
``aboyne_obe`` holds the feed parser, the order table in four
``fakeram7_2048x39`` macros, the dispatcher, the trigger merge and the
register port. Four copies of the hardened partition ``obe_slice``
(``u_slice0`` to ``u_slice3``) each keep the books of eight instruments in
eight ``fakeregfile_128x64`` macros.

What can be seen at the ports and registers is fixed by the interface
specification, and this document does not repeat it. Here we explain how the
design meets that contract, and we derive the budgets, sizes and margins that
the implementation works to. Macro sizes, Liberty energies and cell delays
were read from the kit's views. Every other figure is a planning figure until
synthesis, placement and the sign-off runs replace it, and figures that rest
on the macros' abstract or typical-only views are estimates.

Data flow
---------

A message crosses the die from west to east. The feed word enters on the west
edge, the parser checks it and the order table turns it into one level
operation, the dispatcher sends that operation to the slice that owns its
instrument, and the slice updates the book and raises a record, which the
trigger merge sends out on the east edge.

Take an add of 300 at tick 40 on the bid side of instrument 13, with reference
4,097. Reference bits [1:0] (01) select bank 1 of the order table, and bits
[12:2] select word 1,024. The entry is not live. The table writes it with
instrument 13, bid, tick 40 and quantity 300, and forms the operation {add,
+300, count +1}. Instrument bits [4:3] (01) send the operation to slice 1,
where it is instrument 5. The slice reads word 40 of its ladder macro 5, adds
300 and one order to the bid half, writes the word back and updates the sorted
bid list. If tick 40 is now the best bid and reaches the best ask, crossing
becomes true, and with crossing enabled for instrument 13 the slice sends one
record. The merge puts the slice number into record bits [7:6] and drives it
onto ``trig_data``.

Parser
~~~~~~

The parser registers every accepted feed word, decodes its type and checks the
fields that its type uses. The issue stage then applies the bank rule. A
message whose bank was used by a message issued in one of the three cycles
before waits there. The parser keeps taking words into its two registers
behind it, and ``feed_tready`` falls once two words wait behind the held
message.

Order table
~~~~~~~~~~~

The table is four banks of 2,048 entries of 39 bits, one ``fakeram7_2048x39``
each behind ``obe_table_ram``. The macro has a single port and serves one read
or one write a cycle. Every issued message reads its entry at issue and writes
it back three cycles later. The bank rule keeps every other message off that
bank in between. The table therefore needs no forwarding, and the read of
message n never meets the write of message n-3 in the same bank. The forming
stage checks the entry against the message type, computes the new entry and
forms the level operation. A message that fails the table check leaves the
entry unchanged and is counted.

Dispatcher
~~~~~~~~~~

The dispatcher keeps one queue for each slice and launches the head of each
queue onto that slice's link register. A queue is bypassed when it is empty,
so an operation normally spends a single cycle here. The top's boundary
registers for the slices' operation and configuration pins are placed in the
dispatcher column, so that these signals leave the top from there.

Slices
~~~~~~

Each slice owns instruments 8s to 8s+7 and keeps one ladder macro per
instrument. Word ``tick`` holds the bid level in bits [31:0] and the ask level
in bits [63:32], and the write mask selects the side. The slice also keeps,
for every instrument and side, the best ``BOOK_DEPTH`` levels (4) in a sorted
list of flip-flops, and a two-bit count state for each of its 2,048 levels.
The plan allowed a reserve of levels behind the visible ones; the pipeline
model and the RTL show that none is needed (``RESERVE_DEPTH`` is 0). The
slice takes one operation every cycle through these stages:

1. Ingress. A two-entry buffer behind the boundary register takes the
   operations still on the link after ``op_ready`` falls. The stop rule lets
   it fill only while every FIFO entry is reserved.
2. Lookup. The tick is compared with the held levels, as they will be once the
   two operations ahead have updated them. An operation that empties a held
   level of a full list uses its read slot to fetch the next occupied level
   beyond the held ones, which refills the list in the same update.
3. Read. The macro reads the operation's own level, or that replacement.
4. Accumulate. The level value is taken from one of three sources and the new
   value is registered. This loop is one cycle by requirement.
5. Update. The word is written back with the side's mask, and the occupancy
   map, the count state and the sorted list are updated.
6. Evaluate. Spread, imbalance and crossing are computed for the instrument.
7. Compare and record. Each condition that has become true and is enabled
   sets its bit in one record.
8. Trigger port. A FIFO holds the records for the registered boundary port.

The three accumulate sources are the macro's read data, the accumulate
register and the write-back register. Every operation reads its own level
from the macro, held or not, except a removal that fetches a replacement,
whose result is zero anyway. Because the macro has separate read and write
clocks and no write-through, a read two operations behind a write of the same
word gets the old value, and the two in-flight results must be forwarded. The
tick matches for this are made at lookup, and the same comparison corrects a
fetched replacement. Since the operation right behind a replacement fetch
reads that level from the macro itself, it needs no register of the fetched
value (the second review's case 3).

Lookup must also know, in its own cycle, whether the operation just ahead
empties its level. The full count is known only after that operation's
accumulate, and the path from the macro through the forwarding mux, the count
decrement and the zero test into the 128-bit search and back to the macro
address is far too long for one cycle. We therefore keep a registered,
saturated count state (0, 1, 2, 3 or more orders) beside each level, written
exactly from the real count at update. At lookup the exact result of the
operation two ahead is taken from the accumulate register and the count step
of the operation just ahead is added, which leaves at most two unknown steps
of one order from a saturated state, so whether the level is still occupied
is always decided. Three states are not enough: the pipeline model finds a
level left held with no orders after add, add, delete, delete.

A level is occupied while its count is not zero. A removal shifts the list up
and takes the fetched level at the bottom. A level pushed out by an insert
stays in its ladder, and a later removal simply fetches it again, so no victim
register is needed. The pipeline model shows that the visible levels are exact
after every operation with no stall and no reserve. The model document gives the
sequences checked and the decisions that the models required.

The accumulate loop sets the slice's timing. The estimate below is for the
path from the macro's read clock, at SS.

======================================================== ========
Step                                                     ps
======================================================== ========
macro clock to read data (218 typical, 10% derate)       240
wire and buffer from the macro pin, up to 90 um          70
three-input forwarding mux                               35
24-bit quantity and 8-bit count add                      150
zero-level and carry selection                           40
setup of the result register                             35
setup uncertainty                                        28
5% late derate on the cells                              20
total                                                    628
left in the 943 ps period                                315
======================================================== ========

The path from the accumulate register round the loop is shorter by the
difference between the macro's 240 ps and a flip-flop's clock to output (about
90 ps). The remainder is what the macro pins' channels and the ECO's clamp may
take.

Trigger merge
~~~~~~~~~~~~~

The merge keeps an eight-entry buffer for each slice behind the top's
boundary register and serves the four buffers round-robin into the output
register. A slice's ``trig_ready`` is high while at most four entries are
held. It sits on the east edge between the east slices' trigger pins. Each
operation gives at most one record, and operations enter the slices at most
one a cycle with a fixed latency. With ``trig_ready`` high the merge never
holds a record for long, and two slices that share the output keep it busy
every cycle, because the four entries left when a slice's ``trig_ready``
rises cover the records on their way (Backpressure).

Register port
~~~~~~~~~~~~~

``obe_regif`` takes the four-phase handshake on ``reg_clk``. It synchronizes
its request into the core domain, and the core's busy and done flags back,
through two-flop synchronizers, while address, data and read data cross as words that
are held stable while their qualifier is seen. In the core domain it serves
one access at a time, either from the top's own registers or over the
``cfg_*`` bus of the addressed slice. A configuration access takes about eight
core cycles through the slice's boundary registers, and an access takes about
six ``reg_clk`` cycles from the rise of ``reg_req`` to the rise of
``reg_ack``.

Special cases
~~~~~~~~~~~~~

A message with a range error is counted and dropped in the parser before
issue. It takes no bank and is never held. Adds to a live reference and
operations on an empty one are found in the forming stage, counted there, and
give no operation. After ``rst_n`` the initialization pass clears the four
banks (2,048 cycles, in parallel) while each slice clears its eight ladders
(128 cycles) with ``op_ready`` low. The feed waits for the longer of the two,
and register accesses are served throughout. Because a level whose count
reaches zero is written as zero, an over-execution followed by a delete never
leaves a level with quantity and no orders. The outcomes of all these cases,
and of the resets, are those of the interface specification.

Pipeline and latency
--------------------

We count edges from the edge that accepts the feed word (edge 0). Every stage
ends in a register, and without contention the path is the same for every
message.

========== ==================================================== =========
Edges      Stage group                                          Cycles
========== ==================================================== =========
0          feed register, loaded by the accepting edge          0
1, 2       parse, bank check and issue                          2
3 to 5     table read, registered read data, operation forming  3
6          dispatcher queue bypass into the link register       1
7 to 14    slice, from the ingress register to the trigger port 8
15, 16     top boundary register, merge and output register     2
total      trigger record in the output register after edge 16  16
========== ==================================================== =========

The specification's limit is 18 cycles, which leaves two cycles for a change
such as a deeper evaluate stage. The bank's write-back happens at edge 6,
three cycles after its read at edge 3. The testbench measures the figure
(``FIGURE latency_cycles``).

Throughput
----------

The block takes one message every cycle while ``trig_ready`` is high and no
bank is hit by two of any four consecutive messages. Each resource below is
used at most once a cycle under that rule.

* A bank is read for message n and written for message n-3 in one cycle. The
  rule puts these two in different banks.
* The dispatcher takes at most one operation a cycle, and each slice accepts
  one a cycle even when every operation goes to the same slice.
* A slice operation uses one read (its own level or a prefetch) and one write,
  and the macro has a read port and a write port. Forwarding handles repeated
  ticks, and the slice never stalls for a dependency.
* Records leave the merge at one a cycle, which is the most that the slices
  can produce together.

``BOOK_DEPTH`` changes the width of the sorted lists, the number of
comparators at lookup and the adder tree of the imbalance. It does not change
the number of macro accesses or the one-cycle issue of an operation. It moves
area and logic depth, not throughput. If a deeper list no longer fits one
cycle in the evaluate stage, that stage is split and latency grows, still
within the limit. The workload run measures the figure (``FIGURE
accepted_per_kcycle``), which must be 1,000.

Backpressure
------------

Backpressure is lossless. Each point that can stop counts the stages behind it
that can't, and it stops early enough to absorb them. Ready on a link is a
registered stop signal, and the receiver takes every transfer that arrives up
to four cycles after it lowered ready (the interface specification, Slice
interface).

.. list-table::
   :header-rows: 1
   :widths: 22 34 24 20

   * - Point that stops
     - Transfers still arriving
     - Rule
     - Storage
   * - top record buffer of each slice
     - 4, the link's round trip
     - the slice's ``trig_ready`` is high while at most four entries are held
     - eight records behind the boundary register
   * - slice issue into lookup
     - 5 operations from lookup to the FIFO
     - an operation enters lookup only while the FIFO has an entry for its
       record beyond those that the operations ahead may need
     - the trigger FIFO
   * - slice ``op_ready``
     - 5 in the pipeline plus 4 on the link
     - ``op_ready`` falls unless the ingress buffer and the FIFO together can
       take every operation and record that the slice already holds, and four
       more
     - FIFO of at least ten entries, ingress buffer of two
   * - dispatcher queue of each slice
     - 3 table stages plus 1 issue
     - the parser is held while the queue has four or fewer free entries
     - queue of at least five entries
   * - feed port
     - none, the issue stage stops
     - ``feed_tready`` falls once two words wait behind the held message
     - feed and parse registers

A record waits in the top's buffer only while ``trig_ready`` is low or another
slice's record is being sent, and a full-rate stream from one slice passes
through the bypass of an empty buffer. A slice that gets half of the output
drains its buffer at one record in two cycles. The four entries still held
when its ``trig_ready`` rises last until its next records arrive, so two or
three slices that share the output keep it at one record a cycle, after a
``trig_ready`` stall too. The backpressure run holds
``trig_ready`` low for long and random stretches at full rate, and the
scoreboard finds every operation and every record exactly once.

Level limits
------------

A ladder word is 64 bits and holds both sides of one tick. Each level
therefore has 32 bits, a 24-bit aggregate quantity and an 8-bit order count.
Wider fields would need a wider macro or a second macro per instrument, which
would double the slice's macros and pin edges. We therefore state limits for
the feed instead of widening the fields. The feed keeps every level within 255
orders and 16,777,215 of aggregate quantity.

Traffic beyond the limits wraps the field, and the operation adds one to its
slice's ``OVERFLOW_COUNT``. For example, two adds of 8,388,608 at one level
give a sum of 16,777,216, which wraps to zero with count 2, and the second add
is counted. A 256th order on one level takes the count to zero. The level is
then written as zero and the add is counted too, but the held levels of that
side of the instrument are not specified until the next core reset
(interface specification, Levels). The limits run crosses each limit and
reads the counter.

The record's imbalance field is 27 bits signed, which holds four levels of
16,777,215 (67,108,860 is below 2\ :sup:`26`). A ``BOOK_DEPTH`` of 5 or 6
would need a wider field.

Sizes and outline
-----------------

Cell counts
~~~~~~~~~~~

The requirements estimated about 24,000 cells for each slice and 16,000 for
the top's own logic, 112,000 in all (4 x 24,000 + 16,000) and 40,000 unique.
Synthesis of the frozen RTL gives the counts below. The two synthesized
levels name the run that made them, and the last two rows are their sums,
so a new netlist changes only the first two rows.

=================================== ========= ============ =====================
Level                               Estimate  Synthesized  Run
=================================== ========= ============ =====================
``obe_slice``                       24,000    24,850       fifth whole sign-off
``aboyne_obe``, own logic           16,000    11,281       release 1.3.2 record
unique, one slice and the top       40,000    36,131       sum
whole block, four slices and top    112,000   110,681      sum
=================================== ========= ============ =====================

The slice is 3.5% over its estimate and the top 30% under it. At the
freeze the top mapped to 9,810 cells, so we corrected its planned size to
10,000 cells, which plans the block at 106,000 cells in all and 34,000
unique. The merge's eight-entry buffers have since added about 1,400 cells
to the top. The sign-off ceilings were set at
twice the first estimates (48,000 and 32,000 cells) and are kept. The first
synthesis, on the RTL before the freeze, gave the top 9,592 cells (run record
"First synthesis"). Layout then adds taps, the clock tree, buffers and hold
repair, and the routed layouts of the fifth whole sign-off runs hold 28,045
placed cells in the slice and 20,605 in the top, 132,785 in the block
(run record "Scan hold repair by clock leaf").

The slice is heavy in flip-flops, and we count them to check the area.

======================================================= =========
Slice flip-flops                                        Count
======================================================= =========
sorted lists, 8 instruments x 2 sides x 7 x 39 bits     4,368
occupancy map and count state, 2 bits x 2,048 levels    4,096
trigger FIFO and ingress buffer                         about 760
pipeline, forwarding and replacement registers          about 600
thresholds, conditions, counter and boundary registers  about 500
total                                                   about 10,500
======================================================= =========

A list entry is 39 bits: tick (7), quantity (24) and count (8). The count
state of each level comes from the second review's case 1 and was not in the
planned sizes. The slice synthesized for the fifth whole sign-off runs has
8,588 flip-flops, after the ingress queue went from four entries to two
(run record "Ingress queue depth"). The first synthesis counted 8,691,
fewer than planned because the sorted lists have no reserve. The slice
document gives them by unit (Size and timing).

Top by unit
~~~~~~~~~~~

The top keeps no book state. The order table's entries are in its four
macros, and the thresholds, conditions and overflow counters are in the
slices. The top holds queues, boundary and pipeline registers, and the
multiplexers in front of them. The table below splits the synthesized
netlist of the fifth whole sign-off runs by unit, counting registers and
clock gates by instance name (``build/aboyne_obe/synth/registers.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 20 60 10 10

   * - Unit
     - Registers hold
     - Registers
     - Clock gates
   * - parser
     - the feed word's 117 used bits, the skid and issue registers (67 bits
       each), bank busy and the range counter
     - 299
     - 1
   * - order table control
     - the issued message at read and at entry (65 bits each), the entry read
       (39), the operation (53), the write-back, two error counters and the
       initialization address
     - 357
     - 0
   * - dispatcher
     - four queues of eight 53-bit operations and four link registers
     - 1,957
     - 36
   * - trigger merge
     - four boundary registers and four buffers of four 62-bit records, the
       round robin, and the 64-bit output and skid registers
     - 1,408
     - 16
   * - register port
     - the front's held words and read data, three synchronizers, the
       slices' answers (4 x 33 bits) and the core's access registers
     - 302
     - 0
   * - resets and ports
     - two reset synchronizers, with eight port buffers and a tie cell
     - 4
     - 0
   * - whole top
     -
     - 4,327
     - 53

The dispatcher and the merge hold most of the top's registers. Their queues
and buffers alone are 2,688 flip-flops (4 x 8 x 53 and 4 x 4 x 62), and each
entry brings its write enable and its share of a read multiplexer. The
merge's four buffers are the four records that its stop rule must absorb
(Backpressure). The dispatcher's queues have eight entries where five would
meet the rule, so that a short stop of one slice does not hold the parser at
once. The parser, the table control and the register port register, check
and forward words. Beyond the
table's two 25-bit quantity sums and three 32-bit error counters, the top
has no wide arithmetic, and it has no search, sorted list or compare tree,
which is where most of a slice's cells go.

The estimate of 16,000 was therefore about 6,000 cells high. The count is
that of the RTL as it stands. Nothing was cut from it to reach the figure,
and nothing is added to meet the old estimate.

Sorted depth
~~~~~~~~~~~~

``BOOK_DEPTH`` may be 3 to 6. It changes the slice and no part of the top.
The slice was synthesized at each depth (run record "First synthesis",
Sorted depth), and the whole block below adds four slices to the top's
9,810 cells.

============== ============ =========== ============ ============
``BOOK_DEPTH`` Slice cells  vs. 24,000  Whole block  vs. 112,000
============== ============ =========== ============ ============
3              23,824       -0.7%       105,106      -6.2%
4              24,904       +3.8%       109,426      -2.3%
5              26,189       +9.1%       114,566      +2.3%
6              27,688       +15.4%      120,562      +7.6%
============== ============ =========== ============ ============

``BOOK_DEPTH`` stays 4. The record's imbalance field is 27 bits signed and
holds four levels at the feed's limit (Level limits). The record has no
spare bit, so a depth of 5 or 6 would change the interface. Of 3 and 4,
depth 4 keeps both the slice and the block within 4% of their estimates,
while depth 3 leaves the block 6.2% under. Each step of depth adds about 550
flip-flops and 1,300 cells to a slice.

Slice outline
~~~~~~~~~~~~~

The slice has two rows of four macros, each 8.36 by 33.6 um, with a band
between the rows. Its height of 2 x 33.6 + 28 = 95.2 um is set by the rows and
the band. The macros cover 8 x 280.9 = 2,247 um2.

At the specification's 54% utilization, counting macros, an outline of about
130 by 95 um (12,350 um2) holds 0.54 x 12,350 - 2,247 = 4,420 um2 of cells, or
0.184 um2 a cell. Our flip-flop count gives about 10,500 scan flip-flops of
0.365 um2 (3,830 um2) and 13,500 other cells of about 0.08 um2 (1,080 um2), so
4,900 um2 and a width nearer 140 um. We keep the height and let the width
follow the cell area of trial synthesis. Each 100 um2 of cells adds about 2 um
of width (100 / 0.54 / 95).

The slice is about 1.4 times as wide as tall, which leaves room beside the
macro rows for the occupancy map and the count state.

Middle band
~~~~~~~~~~~

The band between the macro rows is 27.8 um tall, about 3,610 um2 at a width of
130 um. The loop meets the macros' read data there, and the band keeps the
accumulate loop, the visible lists and the trigger logic.

========================================================== =========
Band contents                                              um2
========================================================== =========
visible lists, 2,496 flip-flops, with compare and shift    1,200
accumulate loop, forwarding and prefetch correction        150
evaluate, compare and record, trigger FIFO                 600
room for the ECO, 200 cells at half density                40
total                                                      1,990
========================================================== =========

This fills 55% of the band and leaves the rest for the clock tree, hold and
repair buffers. The occupancy map and the count state (about 1,800 um2 with
their search logic) go beside the macro rows. The plan also put reserve
levels (about 700 um2) there, which the design no longer has.
The first placement's density and congestion maps check this.

Top outline
~~~~~~~~~~~

The top is about twice as wide as tall. The four table macros are 20.33 by
166.6 um each. With the south strip of 15 um and room for rows and halos they
need a height of about 190 um. The slice array needs more. Two slices of 95 um
with a 10 um channel make 200 um, which with the south strip and a 5 um margin
gives 220 um.

=========================================================== ========
West to east                                                Width um
=========================================================== ========
parser, against the west edge                               20
table, two mirrored pairs 2 x (2 x 20.33 + 14), 4 um gap    113
dispatcher, west edge of the slice array                    20
slice array, 2 x 130 + 10                                   270
trigger merge, east edge                                    15
total                                                       438
=========================================================== ========

The first outline is therefore about 440 by 220 um (aspect 2.0). The macros
and slices cover 4 x 3,387 + 4 x 12,350 = 62,950 um2 of 96,800 um2, and the
top's own cells (about 10,000 at 0.15 um2, 1,500 um2) leave the rest of the
area mostly to wiring. After routing, with the clock tree, buffers and hold
repair, they cover 3,095 um2 (fifth whole sign-off run). Each table pair faces its pins into a channel of about
14 um, where the two banks' read, write and forming logic is placed, and the
south strip carries the clock trunk, the reset synchronizers and the register
port. If the slices grow wider, the outline grows by twice that amount. The
floorplan document gives the outline as built.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

============ ======================= ============================================
Mode         Clocks                  Settings
============ ======================= ============================================
``func``     ``clk`` 0.943 ns,       ``scan_en`` = 0, ``test_mode`` = 0
             ``reg_clk`` 4.0 ns,
             asynchronous
``shift``    ``clk`` and ``reg_clk`` ``scan_en`` = 1, ``test_mode`` = 1
             both 10 ns
============ ======================= ============================================

The slice has only ``clk``. Each scan chain runs on one clock, and the two
clocks never meet on a chain in shift.

Core clock tree
~~~~~~~~~~~~~~~

The core clock enters at the southwest corner, where the chip's clock spine
meets the block. The trunk runs east along the south strip to below the centre
of the slice array (about 290 um), north up the channel between the slice
columns (about 110 um), and branches there to the four slices' clock pins and
to the top's register groups. The south slices are mirrored, so every slice
clock pin faces the channel between the rows and lies about 70 um from the
branch point. The top's registers near the corner, at the parser and the
table, are fed back west from the same branch point, and they still need added
delay to reach the window below.

The specification's limits are an insertion delay of at most 595 ps, matched
to the neighbouring blocks, and a skew of at most 100 ps over every register
of the block. The slice's own insertion is part of that budget. We split it as
follows, at SS in func with propagated clocks.

================================================= ================ ==========
Part                                              Insertion ps     Skew ps
================================================= ================ ==========
``clk`` port to each slice's clock pin (top)      260 to 280       20
slice clock pin to its registers (slice)          210 to 260       50
every register of the block                       470 to 570       100
================================================= ================ ==========

The top's trunk and branch are about 470 um of wire, which at SS takes about
eight buffered segments. The slice's tree has about six stages including its
clock gates. The window of 470 to 570 ps keeps every register, the macros'
clock pins included, within the skew limit and 25 ps under the insertion
limit. The slice's run checks its own part, and the flat timing run across the
hierarchy checks the sum.

Register port clock
~~~~~~~~~~~~~~~~~~~

``reg_clk`` enters on the south edge and clocks only the register port's
front, about two hundred flip-flops in the south strip. It has no insertion
target, but its port registers are kept close to its mean arrival, like the
core clock's.

Resets
~~~~~~

Each reset is asserted asynchronously and released through ``obe_reset_sync``
in its own domain, two edges after the port rises. Every other flip-flop but
the register front's copy of the core's done flag has a synchronous reset or
none, because no ASAP7 scan flip-flop has an asynchronous one, and datapath
registers have none. In ``test_mode`` the synchronizers are
bypassed and the tester controls the resets directly. A clock gate's enable
includes its domain's reset and the initialization pass, so that registers
behind a gate are reset too.

``feed_tready``, ``trig_valid`` and ``reg_ack`` are gated by their domain's
reset after their last flip-flop. The gate acts as soon as the reset is
asserted, and no transfer can complete on the edge where the reset takes
effect. On release the flip-flop behind the gate is still reset and keeps the
output low until the logic behind the port is running.

The slice takes the synchronized core reset as a synchronous input through its
boundary registers. The minimum lengths in the interface specification,
Resets, cover every stage that each reset must clear.

* ``rst_n``, 16 ``clk`` cycles. The top's registers see the reset at the first
  edge after assertion, and the slice's registers behind the boundary
  registers, at the third edge at the latest. One more edge with the reset
  still applied resets every synchronous register of both levels. The reset
  must therefore be seen for four edges. The synchronizer stretches the reset
  by two edges after release, but we do not count on that. Sixteen cycles
  give four times the need. The release reaches the slice up to two edges
  after the top, and because the top's copy of ``op_ready`` is low after
  reset, nothing is sent to a slice that is still in reset.
* ``reg_rst_n``, 4 ``reg_clk`` cycles. This covers the synchronizer's two
  stages and one edge of synchronous reset, with one cycle to spare. It also
  gives the core side time to finish. The front's request toward the core is
  cleared at the first ``reg_clk`` edge (at most 4 ns), the core sees that
  within three core cycles, finishes an access that it had started (about
  eight cycles) and clears its flags, within about 16 ns of the assertion. A
  request raised in the first cycle after the reset is then started as soon as
  the synchronizer releases the front.

A stale acknowledge can never complete a new request. The core reports a busy
and a done flag, and the front starts a request only while its synchronized
copy of the busy flag reads low. The core raises its busy flag before its done
flag and lowers its done flag two ``clk`` cycles (1.9 ns) before its busy
flag, far more than a synchronizer's sampling window, so the front's copy of
the busy flag never reads low while its copy of the done flag still reads
high. Neither synchronizer is reset by ``reg_rst_n``, so after that reset they
show the core's real state rather than a cleared one. A done flag left from an
interrupted access holds the new request back until the core drops it, and
the next done can only come from the core carrying out the new access.

The core reset clears the core's flags at the next ``clk`` edge, but a copy
in the front would hold an old done for two more ``reg_clk`` edges and could
acknowledge an access that the reset has just undone. So ``rst_n`` clears the
front's copy of the done flag asynchronously as it is asserted
(``obe_sync_clear``). That clear is asynchronous to ``reg_clk``, so exactly
one ``reg_clk`` flip-flop takes the copy: the acknowledge, which rises on a
pending request while the copy reads high. Nothing else in the front reads the
copy. The request falls in the cycle after the acknowledge rises, and
``reg_rdata`` loads the core's word in every cycle of a pending request, the
last time at the edge where the acknowledge rises, by which the word has been
steady for at least one ``reg_clk`` period. Where ``rst_n`` falls close to
that edge, the acknowledge therefore either rises, and the access completes at
the port with its data, or stays low, and the request waits, unacknowledged,
and is carried out once during initialization. The core holds its done flag
low through the reset and for several cycles after it, so the clear is
released while the flag is low. A request whose acknowledge had already risen
completes at the port, because the front holds ``reg_ack`` until ``reg_req``
falls and does not send that request to the core again. ``make
check-done-copy`` lists, on each routed top at SS and FF, the ``reg_clk``
flip-flops that ``rst_n`` reaches through the copy, and requires exactly one.

Constraints
-----------

The same rules hold in every constraint file, at both levels.

==================================== ===========================================
Item                                 Value
==================================== ===========================================
setup uncertainty                    28 ps, every clock, both modes
hold uncertainty                     8 ps
setup corner                         SS, 0.63 V, 100 C, with 5% OCV (early and
                                     late, cells and wires)
hold corners                         SS and FF
macros (typical view only)           10% derate both ways
port drive                           ``BUFx4_ASAP7_75t_R`` on every input,
                                     clocks included
port load                            10 fF on every output
==================================== ===========================================

Port delays are counted from the mean clock arrival at the registers.

====================================== ===================== ==================
Ports (top)                            func                  shift
====================================== ===================== ==================
``feed_tvalid``, ``feed_tdata``,       input 425 ps max, 0   input 4.0 ns max,
``trig_ready``, ``rst_n``,             min                   0 min
``scan_en``, ``test_mode``,
``scan_in``
``feed_tready``, ``trig_valid``,       output 470 ps max, 0  output 4.0 ns
``trig_data``, ``scan_out``            min                   max, 0 min
``reg_*`` inputs, ``reg_rst_n``        1.6 ns max (40% of    4.0 ns
                                       ``reg_clk``), 0 min
``reg_ack``, ``reg_rdata``             1.6 ns max, 0 min     4.0 ns
====================================== ===================== ==================

The specification gives one input and one output delay for the core clock, and
we apply them to every core-clock port. ``scan_en`` and ``test_mode`` are held
by case analysis in both modes.

The two clocks are asynchronous. Every path between them goes through a
synchronizer or is a held word whose qualifier is synchronized, and it keeps a
maximum delay of one core period (0.943 ns) without clock latency, with no
hold check. Because the word is stable for at least two destination edges
before its qualifier is seen, a bound below one period of the faster clock
keeps it inside that window.

The paths from a reset port to its domain's gated handshake outputs are
asynchronous too. They keep a bound of one period less the output delay (0.473
ns from ``rst_n`` to ``feed_tready`` and ``trig_valid``, 2.4 ns from
``reg_rst_n`` to ``reg_ack``), with no hold check, so that the output has
fallen at the receiver within one cycle of the assertion. These paths run
through the clear pin of each synchronizer's second stage to its output, which
the timer follows only with its preset and clear arcs enabled. Both functional
constraint files enable them, so sign-off, the layout's repairs and the
written timing views all carry these paths, and ``make check-reset-outputs``
reports them at SS and FF.

In the shift mode the bypass passes ``rst_n`` (``test_mode`` at 1), and the
core reset synchronizer's two flops reach nothing but each other. Their
removal check from ``rst_n`` is therefore dropped there, as are the layout's
repairs of it, which would otherwise put hold delay in front of the second
stage's clear pin and so on the bound above. ``make check-reset-bypass``
shows under the shift constraints that the timer finds no other path out of
the two flops. Every other timing exception has its reason written beside it
in the constraint file.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice boundary signal but ``clk``, ``scan_en``, ``test_mode`` and the
scan ports is registered on both sides, with no logic between the pin and the
register. The slice is timed in func with these budgets, which are the
project's own:

============= ========= =========
Delay         max       min
============= ========= =========
input         0.40 ns   0.03 ns
output        0.40 ns   0.0 ns
============= ========= =========

In shift the scan ports take 40% of 10 ns, like the top's.

The top's boundary registers for a slice's operation and configuration pins
stand in the dispatcher column, and those for its trigger pins beside the
merge. The longest wire from one of them to a slice pin crosses a whole slice
of the 2x2 array, from the dispatcher to an east slice's west pins or from the
merge to a west slice's east pins. That is about 150 um across and up to 50 um
along the edge, about 200 um on M6 and M7 in all (12 ohm and 0.16 fF a
micron), with one repeater halfway. The top's boundary registers are clocked 0
to 40 ps after the slice's mean clock arrival at SS (0 to 20 ps at FF).

================================================================ ==========
Input, top side at SS                                            ps
================================================================ ==========
clock to output, ``SDFHx1`` RVT into a repeater                  80
two segments of 100 um, each ``BUFx4`` into 17 fF and its wire   140
5% late derate                                                   11
clock divergence, 5% of about 250 ps on each branch              25
launch register up to 40 ps after the slice's mean               40
top side needs                                                   296
================================================================ ==========

The top needs about 0.30 ns of the 0.40 ns budget. The slice then has 0.943 -
0.028 - 0.40 = 0.515 ns from its pin to its first register, which takes a
buffer and 20 um of wire (about 40 ps), the register's setup (35 ps) and its
offset from the mean (up to 30 ps), about 105 ps. Both sides keep a margin of
more than 100 ps.

The output budget is the same in reverse. The slice's last register, its
output buffer and its offset take about 150 ps of the 0.515 ns that the slice
has. The top's 0.40 ns must hold the 200 um wire (140 ps), the setup of its
register (35 ps), the derate and the clock divergence (35 ps), about 210 ps. A
top capture register clocked after the slice's mean only helps.

For hold, the top must not change a slice input earlier than 30 ps after the
slice's mean clock at FF. Its boundary register gives 23 ps (SLVT) to 33 ps
(RVT) of clock to output at FF, and any repeater adds about 18 ps. A short
path with no repeater from a fast register can fall below 30 ps, and the top's
hold repair, which sees the slice's own hold arcs, buffers it. A minimum input
delay of 0.03 ns then asks the slice for no hold buffers of its own, because
its first register's hold at FF is negative. The minimum output delay of 0
asks the slice only to keep its outputs stable for the hold uncertainty after
its mean clock, which its 23 ps or more of clock to output does, and the top
buffers the rest against the slice's real minimum delays in its timing view.

Cells and layers
~~~~~~~~~~~~~~~~

At most 32% of the cells of each level are SLVT, and LVT is unrestricted.
Logic is RVT wherever its paths allow, and the layout steps move a cell to
LVT or SLVT only where a path needs it, to keep leakage low. The clock trees
are LVT, because the insertion budget leaves no room for slower buffers.
Hold is repaired with the margin that sign-off was measured to take from the
global route step (6 ps in the slice, 5 ps at the top) and, at the top's
inputs on the core clock, 19 ps more for the difference between flat timing
and the top alone (run record "Power and area recovery"). The slices route signals on M1 to M5. The top routes on M1 to M7, over the slices
on M6 and M7. M8 and M9 carry only power.

Power and IR drop
-----------------

Macro power
~~~~~~~~~~~

The specification assumes 4 mW for each ``fakeregfile_128x64`` and 6 mW for
each ``fakeram7_2048x39``. The macros' Liberty views are typical only and give
an energy of 1.345 pJ for each edge of each clock pin. With two clock pins
(``rclk`` and ``wclk``) the register file draws, at 1.06 GHz, 4 x 1.345 pJ x
1.06 GHz = 5.70 mW, and the 2048x39 with one clock pin draws 2.85 mW. The IR
analysis adds the assumed power to the Liberty's, which errs on the safe side,
and we plan with the sums.

=================================== ============ ========== =========== ==========
Macro                               Liberty mW   assumed mW sum mW      count
=================================== ============ ========== =========== ==========
``fakeregfile_128x64``              5.70         4.0        9.70        32
``fakeram7_2048x39``                2.85         6.0        8.85        4
=================================== ============ ========== =========== ==========

A slice draws 8 x 9.70 = 77.6 mW in its macros and about 12 mW in its logic,
so about 90 mW. The block draws 4 x 90 + 4 x 8.85 + about 10 for the top's
logic, about 405 mW, or 643 mA a rail at 0.63 V. These are estimates, because
the macro figures rest on the typical view and the logic figure waits for the
workload's power report, whose macro figures the IR run record quotes.

Budget split
~~~~~~~~~~~~

The static drop is at most 3% of 0.63 V on each rail. The drops of the two
levels add, and we share the limit between them at SS.

================================ ======= ======== ===========================
Level                            Share   mV       Our estimate
================================ ======= ======== ===========================
slice, landings to its cells     1%      6.3      3.5 mV
top, bumps to the landings and   2%      12.6     7.1 mV
to its own cells
================================ ======= ======== ===========================

The estimates below treat straps as uniformly loaded lines and the mesh as a
continuous sheet, with the kit's flow resistances: 0.463 ohm a square on M5,
and 0.401 ohm on M8 and M9, which have none of their own and are taken as
M7's, as the IR analysis does.

Slice grid and landings
~~~~~~~~~~~~~~~~~~~~~~~

The slice's grid is M1 and M2 rails with vertical M5 straps that cross the
macros' M4 supply bars. Its supply pins are the M5 straps. The top lands on
those straps with stacked vias from its M8 straps, and the slice's own IR run
is fed only at those landings (its power sources), so that the drop along the
M5 straps between landings is measured in the slice.

The macros dominate. A register file draws 9.70 / 0.63 = 15.4 mA over its 33.6
um height, and that current flows down the VDD M5 straps that cross it. For a
total VDD strap width W across the macro and landings a distance s apart, the
worst drop halfway between two landings is 0.463 / W x (15.4 mA / 33.6 um) x
s\ :sup:`2` / 8.

======================================== =============== =============
VDD strap width W over one macro         Landings s      Drop
======================================== =============== =============
2 x 0.12 um                              20 um           44 mV (7.0%)
3 x 0.12 um                              20 um           29 mV (4.7%)
3 x 0.12 um                              10 um           7.4 mV (1.2%)
3 x 0.12 um                              6.4 um          3.0 mV (0.48%)
======================================== =============== =============

So every register file must have at least 0.36 um of VDD M5 across it (three
0.12 um straps, or two of 0.216 um), and the landings along each strap must
stand at most 6.4 um apart. The design review's limit of 20 um between the
top's straps is not enough once the macros draw 9.70 mW each. The logic
between the macros draws about 1.9 uA a square micron and adds well under 1
mV. The rails, the vias down to them and the macro's own bars make up the rest
of the 3.5 mV.

A landing over a macro carries about 1 mA. Its via stack from M8 to M5 must
stay below about 1 ohm, which takes some 30 cuts at each via level. The stacks
block some M6 and M7 tracks over the slices, which the top's routing must
allow for.

Every copy of the slice must see the same landings in its own frame, because
one run of the slice serves all four. The M8 pitch therefore divides the
period of a slice row and its channel (105 um) evenly, and the pattern is
symmetric about each slice's middle, so that mirrored and upright copies
match.

Top mesh and bumps
~~~~~~~~~~~~~~~~~~

The top's grid is an M8 and M9 mesh over M1 and M2 rails and M5 straps for its
own cells, with stacked vias down to the slices' straps and the table macros'
straps. We assume that the chip's supply reaches the block through a regular
bump array.

* Bumps stand on a 20 um pitch in both directions, the first 10 um from the
  west and south edges. VDD and VSS alternate in both directions, and a bump
  at column i and row j is VDD when i + j is even. On 440 by 220 um that gives
  22 columns and 11 rows, 121 bumps of each net, about 5.3 mA each.
* M9 straps are vertical, 2.0 um wide, in VDD and VSS pairs 3 um apart. A pair
  is centred under every bump column and another halfway between, which gives
  each net a strap every 10 um (20% of M9).
* M8 straps are horizontal, 2.0 um wide, VDD and VSS alternating, with each
  net at a pitch of at most 6.4 um (about 31% of M8 per net). This pitch sets
  the landings on the slices.
* Each bump feeds the M9 strap of its own net beside it. Its source point is
  on that strap's centre line at the bump's y, 1.5 um west of a VDD bump's
  centre or 1.5 um east of a VSS bump's centre.

With the power map above (the slices at 90 mW each, the table macros and the
top's logic spread over their areas), the sheet estimate gives 6.1 mV at the
worst point of the mesh. With up to 1 mV in the landing stacks, the top uses
about 7.1 mV of its 12.6 mV. The bump pitch matters most. With the same mesh,
bumps on a 40 um pitch would give about 40 mV, and even M8 and M9 fully
covered would leave 20 mV. The chip must feed this block at 25 um or finer.

Hierarchy
~~~~~~~~~

The top's IR run takes each slice's power from that slice's own sign-off run,
which is the sign-off command's default for a hardened block, and draws it at
the slice's supply landings. The top's run fails if the slice's run is
missing. This keeps the top's figure tied to the slice's measured power rather
than to a figure typed into the configuration.

Design for test
---------------

Scan is full. Every flip-flop but those of the reset synchronizers is replaced
by an ``SDFHx*`` cell after the floorplan, and the chains are stitched by
location after the first global placement. Each chain has one clock, and no
chain ends on a synchronizer's first stage.

=================== ============================== ========================
Chains              Registers                      Length (planning)
=================== ============================== ========================
0 to 15             slice s chain k is chain 4s+k  about 2,600
16 to 22            top, ``clk``                   about 500
23                  top, ``reg_clk``               about 200
=================== ============================== ========================

The slice chains set the shift length, about 26 us a load at 10 ns.
``scan_in`` and ``scan_out`` of a slice chain pass the top with buffers only.

``scan_en`` and ``test_mode`` are buffered only at the slice boundary. A
boundary flip-flop on ``scan_en`` would itself be a scan flip-flop, loading
chain data in shift, and the slice's chains would break (the design review,
R8). Inside each level ``scan_en`` gets its own buffer tree, since it reaches
every scan flip-flop and clock gate. The clock gates are ``ICGx*`` cells
behind ``obe_clock_gate``, with their test enable on ``scan_en``, which opens
them in shift. They gate the sorted lists of each instrument, the threshold
registers and the FIFO entries. The scan shift simulation runs every chain at
both levels.

RTL freeze
----------

The base revision's RTL is frozen as committed in ``5be5803`` (``rtl/`` and
the macro models in ``sim/``). The first full pass called for no further RTL
change: both levels reached GDS, the slice signs off, and the scan shift and
four-state simulations pass on the RTL and the routed netlists. A later
change to the frozen RTL needs a reason from a report, a review finding or a
failing test, and is recorded in ``runs/`` with that reason.

The slice's outline is frozen with the RTL. Chip integration and the top's
floorplan rely on these figures.

=============================================== ==============
Item                                            Value
=============================================== ==============
die                                             140.72 x 97.47 um
core, 1.08 um inside the die                    138.56 x 95.31 um
core area                                       13,206 um2
utilization at the floorplan, counting macros   54% planned, 55.8% placed
register files                                  8, in two rows of four
pins                                            208, on the west, south and east edges
routing and pin layers                          M2 to M5
=============================================== ==============

ECO revision
------------

The base revision lets an execution larger than a level's quantity wrap the
quantity, and counts it. The changed revision clamps. Any level operation
whose quantity sum would fall below zero writes the quantity as zero instead,
and an execute that does so also sets ``CLAMPED`` (``SLICE_STATUS`` bit 0) in
its slice. The flag stays set until the core reset, and reading it does not
clear it. The count, the zero-level rule and ``OVERFLOW_COUNT`` behave as in
the base revision, and a clamped operation is still counted as a carry.

The clamp must act on every operation and not only on executes. Take three
orders of 10, 5 and 5 at one level {20, 3}. An execute of 25 on the first
removes it and clamps the level to {0, 2} with the flag set. A delete of the
second order then subtracts 5 from zero. If only executes clamped, the level
would wrap to 16,777,211 with one order left. The delete clamps it to {0, 1}
and leaves the flag as it was. The last delete empties the level.

The change lands on the accumulate loop beside the macros, in every slice. The
sign of the quantity sum is already computed for the overflow count, so the
clamp is an extra term in the zero-level selection and the flag's set logic,
and the status read takes the flag instead of a constant. The flag must know
which operations are executes, and the base netlist carries no bit of the
operation kind, because synthesis drops the registers that nothing reads. The
changed revision therefore gains nine flip-flops in each slice: the kind at
the pin register (2) and in the two ingress entries (4), the execute bit at
lookup and at accumulate, and the flag. Each joins an existing clock leaf and
an existing scan chain. The ECO stage adds 131 cells in each slice, with the
buffers of its own repair, within the limit of 200 added or moved cells, and
moves none (run record "ECO revision"). The macros, the clock tree and the
placement outside the change stay frozen. The base floorplan leaves room for
the change beside the accumulate registers (the middle band's 40 um2).

The base revision must also reserve time for the clamp in the one-cycle loop.
The reserve was first taken from a trial netlist of the changed loop, which
synthesis maps afresh, and a synthesized loop and a routed one differ by more
than the clamp costs. The routed ECO measures it instead: the clamp adds the
drop in worst setup slack into the accumulate result registers, at SS in func,
from the base layout to the ECO layout, and the base must keep at least that
much there (``make check-clamp-eco``). The changed revision has its own
sign-off configuration with the same limits and a table of the frozen
objects.

1.15 GHz grade
--------------

The grade is the same block offered in a faster bin. Its core clock ``clk``
runs at 0.869 ns (1.151 GHz) in ``func``, and everything else is as stated
above: the uncertainties, the 5% derate, the corners, the port delays of
425 and 470 ps, the register port at 40% of ``reg_clk``, scan shift at
10 ns, the SLVT, insertion, skew, utilization, channel and layer limits, and
one message a cycle. Its function is the second ECO revision's (the clamp,
the sticky ``CLAMPED`` and its write-one-to-clear), built in from synthesis
with no ECO stage. The sources are the base's with the clamp and clear
patches applied to a copy (``make fast-tree``). The grade needs no RTL
change of its own, so its sources equal the second revision's file for file.
The levels are ``obe_slice_fast`` and ``aboyne_obe_fast``, with the base's
die, pin sides and pin positions at the top and the base's die at the slice.

Slice port budgets at 0.869 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period falls by 74 ps, and we take all of it from the slice's side of
its ports. The slice keeps its budgets of 0.40 ns outside on both sides:

- Inputs. The slice now has 0.869 - 0.028 - 0.40 = 0.441 ns from its pin to
  its first register, against about 105 ps that it needs (buffer, 20 um of
  wire, setup and its offset from the mean). The grade's routed slice alone
  reads its worst functional input pin (``op_data[42]``) at +172 ps. The
  top keeps its 0.40 ns, of which its wire and repeater take about 300 ps
  as planned.
- Outputs. The same holds in reverse: the slice's last register and output
  buffer take about 150 ps of its 0.441 ns (its worst output pin,
  ``cfg_rdata[6]``, reads +127 ps alone), and the top keeps 0.40 ns for its
  200 um wire, setup, derate and clock divergence (about 210 ps).
- Scan outputs. ``scan_out[15:0]`` of the top are a slice's chain ends with
  only the top's wire between. Their budget outside the slice is the top's
  470 ps, plus the top's wire and buffer after its repair, plus the offset
  of flat timing's reference register, which sits earlier than the slice's
  own. None of these shortens with the clock, so the slice keeps 550 ps. It
  then has 0.869 - 0.028 - 0.55 = 0.291 ns from its mean clock to the pin,
  and the grade's chain ends (each on the flop nearest its port) read at
  least +119 ps there. The top's wires to these ports measure 55 to 69 ps
  at SS on the grade's layout, and flat timing reads the worst of them at
  +88 ps. The scan outputs stay timed in ``func`` with no exception.

On the grade's first layout flat timing read the top's own core-clock
outputs 28 ps worse than the layout steps' top alone, because the budgets
count from the mean clock arrival over every register and the slices'
registers arrived about 30 ps before the top's (455 and 487 ps at SS). The
top's layout steps therefore time
``feed_tready``, ``trig_valid`` and ``trig_data`` with 40 ps more, on top of
the margins of the base. The bound from ``rst_n`` to ``feed_tready`` and
``trig_valid`` is 0.869 - 0.470 = 0.399 ns in the grade, and the layout steps
time it with the same 40 ps more. The slice's
internal paths read the same flat as alone, once both extractions carry the
layers' resistances, so the slice's layout steps keep the base's repair
targets (run record "Timing gaps between sign-off and the own sessions").

Latency of the grade
~~~~~~~~~~~~~~~~~~~~

The pipeline is the base's, edge for edge, so the grade keeps 16 cycles
and gains in time.

============================================== ======== ========= =========
Stage group                                    Cycles   0.943 ns  0.869 ns
============================================== ======== ========= =========
feed register                                  0        0         0
parse, bank check and issue                    2        1.886     1.738
table read, read data, operation forming       3        2.829     2.607
dispatcher queue bypass                        1        0.943     0.869
slice, ingress register to trigger port        8        7.544     6.952
top boundary register, merge, output register  2        1.886     1.738
total                                          16       15.088    13.904
limit                                          18       16.974    15.642
============================================== ======== ========= =========

IR drop of the grade
~~~~~~~~~~~~~~~~~~~~

The macros' power scales with the clock: 4.34 mW a register file and
6.51 mW a table macro are added to the Liberty's figures. At 1.06 GHz the
drop measured 0.68% in the slice and 1.80% at the top. Scaled by the clock
ratio of 1.085 that gives 0.74% and 1.95%, so the grade shares its 3% as
0.82% in the slice and 2.18% at the top, about 11% of room at each level.
That scaling treats all power as switching, and the SLVT cells that the
grade adds raise leakage, so the grade's drop is measured with its
thresholds as built and its leakage at SS is reported beside it (README).

Slice floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's slice keeps the base's die, rows, grid and pin sides. Its macro
columns stand flush with the east edge of the core, so that the occupancy
map fills one region west of them and its wires no longer cross the
columns through the band (run record "Grade slice, global route overflow
at its cause"). The level pipe, the trigger logic and the configuration
registers take the pin channels and the band between the columns. The
register files' clock pins hang on the register tree at the registers'
median arrival, as in the base, because the read side and the write side
of the register files read within 1 ps of each other at SS (+24.8 and
+24.3 ps, ``make report-macro-sides-fast``), so a shift of their clock
would gain nothing. Their hold at FF reads +217.0 ps on the read side and
+15.3 ps on the write side.
