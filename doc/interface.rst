Aboyne-OBE interface
====================

Aboyne-OBE keeps the order books of one exchange feed. It takes one normalized
message per feed word, keeps an order table of 8,192 live orders and the price
ladders of 32 instruments, and sends a 64-bit trigger record whenever a
programmed spread, imbalance or crossing condition becomes true for an
instrument. This document gives everything that can be seen at the ports and
registers of ``aboyne_obe``, and at the ports of the hardened slice
``obe_slice``. The testbench and the reference model are written from it.

All core-clock signals are sampled on the rising edge of ``clk``. A transfer
on a valid/ready port happens on an edge where both valid and ready are high.

Top-level ports
---------------

=================== ===== ======= =================================================
Port                Dir   Width   Description
=================== ===== ======= =================================================
``clk``             in    1       core clock, 0.943 ns
``rst_n``           in    1       core reset, active low, asynchronous assertion
``feed_tvalid``     in    1       feed word valid
``feed_tready``     out   1       feed word accepted
``feed_tdata``      in    256     feed word
``trig_valid``      out   1       trigger record valid
``trig_ready``      in    1       trigger record accepted
``trig_data``       out   64      trigger record
``reg_clk``         in    1       register port clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``       in    1       register port reset, active low
``reg_req``         in    1       request, four-phase
``reg_we``          in    1       1 for a write
``reg_addr``        in    12      word address
``reg_wdata``       in    32      write data
``reg_ack``         out   1       acknowledge, four-phase
``reg_rdata``       out   32      read data, valid while ``reg_ack`` is high
``scan_en``         in    1       scan shift enable, 0 in functional mode
``test_mode``       in    1       test mode, 0 in functional mode
``scan_in``         in    24      scan chain inputs
``scan_out``        out   24      scan chain outputs
=================== ===== ======= =================================================

``scan_en`` and ``test_mode`` must be held at 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and
``reg_rst_n`` act directly. Scan chains 0 to 15 run through the slices (chain
``4s+k`` is chain ``k`` of slice ``s``), chains 16 to 22 through the top's
core-clock registers and chain 23 through the ``reg_clk`` registers.

Feed word
---------

Each feed word holds one message. Bits not listed are ignored.

=========== ========== ====================================================
Bits        Field      Use
=========== ========== ====================================================
[7:0]       type       1 add, 2 modify, 3 execute, 4 delete, others ignored
[15:8]      side       0 bid, 1 ask (add only)
[23:16]     instrument 0 to 31 (add only)
[63:32]     reference  order slot, 0 to 8,191
[79:64]     tick       price tick, 0 to 127 (add only)
[127:96]    quantity   add and execute quantity, new quantity of a modify
[191:128]   sequence   message sequence number, bits [12:0] are returned
=========== ========== ====================================================

A message whose type is not 1 to 4 is consumed with no effect and is not
counted. A message of type 1 to 4 is checked against the ranges below, and a
message with any field out of range is dropped and counts once in
``RANGE_ERRORS``. Only the fields that its type uses are checked.

========= =============================================================
Type      Fields checked
========= =============================================================
add       reference below 8,192, side 0 or 1, instrument below 32,
          tick below 128, quantity 1 to 16,777,215
modify    reference below 8,192, quantity 1 to 16,777,215
execute   reference below 8,192, quantity 1 to 16,777,215
delete    reference below 8,192
========= =============================================================

Orders
------

The order table holds one entry per reference: whether it is live, its
instrument, side, tick and remaining quantity. A message that passes the range
check acts on its entry as below. A message that fails the table check is
dropped, counted, and changes nothing.

=========== ================== ===============================================================
Type        Table check        Effect on the entry, and the level operation sent to the book
=========== ================== ===============================================================
add         entry not live     entry becomes live with the message's instrument, side, tick
                               and quantity; level change +quantity, count +1.
                               A live entry counts in ``LIVE_ADD_ERRORS``.
modify      entry live         remaining quantity becomes the new quantity; level change
                               new minus old, count 0
execute     entry live         remaining quantity minus the executed quantity. If that is
                               zero or below, the entry is removed and the count changes by
                               -1, else count 0. The level change is minus the executed
                               quantity in both cases, even where it exceeds the remaining
                               quantity.
delete      entry live         entry removed; level change minus the remaining quantity,
                               count -1
=========== ================== ===============================================================

Modify, execute and delete on an entry that is not live count in
``EMPTY_SLOT_ERRORS``. Each accepted message gives exactly one level operation
on the instrument, side and tick held in its entry (for an add, those of the
message).

Levels
------

Each instrument has a bid and an ask ladder of 128 ticks. A level holds an
aggregate quantity of 24 bits and an order count of 8 bits, and is occupied
while its count is not zero. A level operation computes

* count = count + count change, modulo 256
* quantity = quantity + quantity change, modulo 2\ :sup:`24`

and, where the new count is zero, writes the level as quantity 0 and count 0.
The feed keeps each level within 255 orders and 16,777,215 of quantity.
Traffic beyond these limits wraps the fields as above: an operation whose
count sum falls outside 0 to 255, or whose quantity sum falls outside 0 to
16,777,215, adds one to its slice's ``OVERFLOW_COUNT`` (once, even if both
fields carry). An execute larger than the level's quantity is such a case in
this revision: the level's quantity wraps and the operation is counted.
Quantity wraps are exact. A count that carries out of 255 empties the level
like any count that reaches zero, but the held levels of that side of the
instrument, and so its imbalance, best tick and triggers, are not specified
from then until the next core reset. Other instruments, the other side and
the counters are not affected.

Operations on one level take effect in message order, one per cycle, with no
stall for repeated ticks.

Books and triggers
------------------

After every level operation the slice evaluates the operation's instrument on
its updated book:

* the best bid is the highest occupied bid tick, the best ask the lowest
  occupied ask tick
* spread is best ask minus best bid, in ticks, signed; it exists only while
  both sides have an occupied level
* imbalance is the sum of the quantities of the best ``BOOK_DEPTH`` occupied
  bid levels minus that of the best ``BOOK_DEPTH`` ask levels (fewer where a
  side has fewer occupied levels), a signed 27-bit value
* crossing is true while both sides are occupied and the best bid is at or
  above the best ask

``BOOK_DEPTH`` is 4 in this revision.

Three conditions are computed for the instrument:

============== =================================================================
Condition      True when
============== =================================================================
spread         both sides occupied, and spread at or above ``SPREAD_THRESHOLD``
imbalance      imbalance at or above ``IMBALANCE_THRESHOLD``, or at or below
               minus ``IMBALANCE_THRESHOLD``
crossing       both sides occupied, and best bid at or above best ask
============== =================================================================

Each instrument remembers the three conditions as computed after its last
operation, all false after reset. A condition fires when its enable bit is set
and it is true after the operation and was false after the previous one. An
operation that fires at least one condition gives exactly one record, with a
bit for each condition that fired. Threshold and enable writes change no
remembered condition, and fire nothing until the instrument's next operation.

Trigger record
--------------

========= ================= ============================================
Bits      Field             Value
========= ================= ============================================
[0]       spread            fired
[1]       imbalance         fired
[2]       crossing          fired
[7:3]     instrument        0 to 31
[14:8]    best bid          tick, 0 where no bid is occupied
[15]      bid present       a bid level is occupied
[22:16]   best ask          tick, 0 where no ask is occupied
[23]      ask present       an ask level is occupied
[50:24]   imbalance         signed imbalance after the operation
[63:51]   sequence          bits [12:0] of the message's sequence number
========= ================= ============================================

The record describes the book after the operation that fired it. Once
``trig_valid`` is high, it and ``trig_data`` stay unchanged until the edge
that takes the record, unless ``rst_n`` is asserted. Records of
one slice (instruments ``8s`` to ``8s+7``) leave in the order of their
messages. Records of different slices may leave in any order relative to one
another. No record is lost or repeated while ``trig_ready`` is low, whatever
its pattern.

Flow control and throughput
---------------------------

The order table is held in four banks, selected by reference bits [1:0]. A
message of type 1 to 4 that passes the range check uses its bank in the cycle
that it is issued and again three cycles later. A message whose bank was used
by a message issued in one of the three cycles before is held until the bank
is free. The port keeps taking words behind the held message, and
``feed_tready`` falls once two words wait behind it. Messages that take no
bank (other types, range errors) are never held by this rule.

While ``trig_ready`` is high and no bank is hit by two of any four consecutive
messages, every feed word offered is accepted in its cycle: 1,000 messages per
1,000 cycles. Held records back up through the slices and the dispatcher, and
``feed_tready`` then falls; the book never drops an operation to keep the rate.

Latency, counted in cycles from the edge that accepts a feed word to the edge
that raises ``trig_valid`` with its record, is at most 18 cycles while the
trigger port is ready and no other record is waiting ahead of it. The design
reaches 16. Each cycle that the message waits in the parser behind a bank
hold adds one cycle.

Initialization
--------------

When the core reset ends, an initialization pass clears the four order-table
banks (2,048 cycles) and every ladder (128 cycles). ``feed_tready`` is low
until it ends, and ``STATUS.INIT_BUSY`` reads 1 while it runs. Register
accesses are served during initialization.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master drives
``reg_addr``, ``reg_we`` and ``reg_wdata``, raises ``reg_req``, and holds all
four until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high
(it reads 0 after a write). The master then lowers ``reg_req``, and
``reg_ack`` falls after it. A new request may start once ``reg_ack`` is low.
Each access is carried out exactly once, between the rise of ``reg_req`` and
the rise of ``reg_ack``.

Addresses are word addresses. Unmapped addresses and unused bits read 0, and
writes to them and to read-only registers are ignored but acknowledged.

========== ========================= ====== ==========================================
Address    Register                  Access Contents
========== ========================= ====== ==========================================
0x000      ``STATUS``                RO     [0] ``INIT_BUSY``
0x001      ``RANGE_ERRORS``          RO     messages dropped for a field out of range
0x002      ``LIVE_ADD_ERRORS``       RO     adds to a live reference
0x003      ``EMPTY_SLOT_ERRORS``     RO     modify, execute or delete of an empty reference
0xS00      ``SLICE_STATUS``          RO/W1C [0] ``CLAMPED``: 0 in the base revision, RO in
                                            the first ECO revision, write-one-to-clear
                                            in the second
0xS01      ``OVERFLOW_COUNT``        RO     level operations that carried out of a field
0xS10+4i   ``TRIG_ENABLE``           RW     [0] spread, [1] imbalance, [2] crossing
0xS11+4i   ``SPREAD_THRESHOLD``      RW     [6:0] ticks
0xS12+4i   ``IMBALANCE_THRESHOLD``   RW     [25:0] quantity
========== ========================= ====== ==========================================

``S`` is the slice number plus one (1 to 4), and ``i`` (0 to 7) selects the
instrument ``8s+i``, so instrument 13 has its ``TRIG_ENABLE`` at 0x224. The
counters are 32 bits and wrap. Every register resets to 0, so every trigger is
disabled after reset.

In the ECO revision a level operation whose quantity sum would fall below zero
writes the quantity as zero, and an execute that does so sets ``CLAMPED`` of
its slice. The flag stays set until the core reset, which clears it, and a read
does not clear it. The register reset alone leaves it as it is. The counts,
the zero-level rule and ``OVERFLOW_COUNT`` are as in the base revision, and a
clamped operation still counts there.

In the second ECO revision ``CLAMPED`` is write-one-to-clear, and everything
else is as in the first ECO revision. A register write to ``0xS00`` with data
bit 0 set clears that slice's ``CLAMPED``; with bit 0 clear the write changes
nothing, and the other data bits are ignored. A read never clears the flag.
The core reset clears it, and the register reset alone leaves it. The clear
takes effect in one core-clock cycle, the clear's cycle. After a clear the
flag is set exactly when a clamping execute of that slice took effect in the
clear's cycle or later: where both fall in one cycle, the set wins. The base
and the first ECO revision keep the register read-only, and a write to it
there changes nothing.

Accesses that meet
------------------

* Two operations on one level, one bank, or one instrument: they take effect
  in message order.
* A register write and an operation on the same instrument: the register port
  is asynchronous to the feed, so the order is free. The operation uses either
  the old or the new value, never a mix of the two.
* A counter read in the cycle of an increment returns either value.
* A register access and ``rst_n``: the request waits, unacknowledged, while the
  core is in reset and completes after it, during initialization. A write that
  completed before the reset is then lost to the reset. An access whose
  acknowledge rose before the reset completes normally at the port.
* A register access and ``reg_rst_n``: ``reg_ack`` falls at once and the port
  returns to idle. A write in progress is carried out fully or not at all, and
  the master must repeat the access. A ``reg_req`` that is still high when the
  port leaves reset is served as the repeat.
* A ``CLAMPED`` clear (second ECO revision) and a clamping execute in flight:
  the register port is asynchronous to the feed, so seen from the ports their
  order is free, and the flag may read either 0 or 1 afterwards. An execute
  whose feed word is accepted after the clear's ``reg_ack`` has risen takes
  effect after the clear, so if it clamps the flag is left set.
* A ``CLAMPED`` clear and ``reg_rst_n``: the clear is carried out fully or
  not at all, like any write, and the master must repeat it. The repeat can
  clear a clamp that took effect in between, so software reads
  ``SLICE_STATUS`` before it repeats the clear.
* A ``CLAMPED`` clear and ``rst_n``: a clear that waits through the core
  reset is served during initialization and clears a flag that the reset has
  already cleared.

Resets
------

``rst_n`` resets the core clock domain: the feed, the order table, the
slices, the trigger port, the counters and every threshold. ``reg_rst_n``
resets only the register port's ``reg_clk`` logic. Each is asserted
asynchronously and released through a synchronizer in its own domain, and
both clocks must run while a reset is asserted. Otherwise ``reg_clk`` may stop
while no register access is in progress.

============= ================================ ===================================================
Reset         Minimum assertion                Outcome
============= ================================ ===================================================
``rst_n``     16 cycles of ``clk``             ``feed_tready`` and ``trig_valid`` fall as the reset
                                               is asserted, in the same cycle. Every book,
                                               order, record in flight, counter and threshold is
                                               cleared, then initialization runs. A register
                                               request waits until the core is out of reset.
``reg_rst_n`` 4 cycles of ``reg_clk``          ``reg_ack`` falls as the reset is asserted. The
                                               core finishes any access that it started. The
                                               book, the feed and the triggers are not affected.
both          both of the above                as each alone
============= ================================ ===================================================

No port completes a transfer while the logic behind it is in reset: feed words
offered during the core reset and initialization are not accepted, and no
trigger record is offered until the first operation after initialization. In
the first cycle after ``rst_n`` rises, ``feed_tready`` is still low (it stays
low for the synchronizer and the initialization pass), and a register request
raised then is served during initialization. In the first cycle after
``reg_rst_n`` rises, a register request is accepted and served normally once
the synchronizer releases the port, within three ``reg_clk`` cycles.

Slice interface
---------------

The slice ``obe_slice`` keeps instruments ``8s`` to ``8s+7``. Every port but
``clk``, ``scan_en``, ``test_mode`` and the scan ports is registered on both
sides of the boundary. On the top's side, ``rst_n`` comes from the last stage
of the core reset synchronizer, which test mode bypasses.

=================== ===== ======= ===============================================
Port                Dir   Width   Description
=================== ===== ======= ===============================================
``clk``             in    1       core clock
``rst_n``           in    1       synchronized core reset, active low, synchronous
``op_valid``        in    1       level operation valid
``op_ready``        out   1       registered stop signal
``op_data``         in    53      level operation
``trig_valid``      out   1       record valid
``trig_ready``      in    1       record accepted
``trig_data``       out   64      trigger record, bits [7:6] zero
``cfg_valid``       in    1       one-cycle register access
``cfg_we``          in    1       1 for a write
``cfg_addr``        in    8       slice register offset
``cfg_wdata``       in    32      write data
``cfg_rvalid``      out   1       one-cycle completion of every access
``cfg_rdata``       out   32      read data with ``cfg_rvalid``
``scan_en``         in    1       scan shift enable
``test_mode``       in    1       test mode
``scan_in``         in    4       scan chain inputs
``scan_out``        out   4       scan chain outputs
=================== ===== ======= ===============================================

A level operation (``op_data``) is laid out as follows.

========= =============== ===========================================
Bits      Field           Value
========= =============== ===========================================
[1:0]     kind            0 add, 1 modify, 2 execute, 3 delete
[4:2]     instrument      instrument within the slice
[5]       side            0 bid, 1 ask
[12:6]    tick            0 to 127
[37:13]   quantity change signed, two's complement
[39:38]   count change    signed: 1, 0 or 3 (-1)
[52:40]   sequence        bits [12:0] of the message's sequence number
========= =============== ===========================================

A slice sends its records with instrument bits [7:6] at zero, and the
top's trigger merge fills in the slice number there.

The links between the top and a slice carry a transfer in every cycle where
valid is high, whatever ready shows. Ready is a registered stop signal: the
sender launches nothing while its own registered copy of ready is low, and the
receiver takes every transfer that arrives up to four cycles after it lowered
ready, which covers the two registers on each side of the boundary. The slice
holds ``op_ready`` low while it clears its ladders after reset, and lowers it
early enough that no operation already past its lookup stage can meet a full
trigger FIFO. The top keeps four records for each slice behind its boundary
register and lowers the slice's ``trig_ready`` by the same rule.

The configuration bus carries one access at a time: the top raises
``cfg_valid`` for one cycle and waits for ``cfg_rvalid`` before the next. The
slice answers every access, read or write, with one ``cfg_rvalid`` cycle.
