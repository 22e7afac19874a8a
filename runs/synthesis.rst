First synthesis
===============

Both levels were synthesized with ``make synth`` at the slow corner (SS),
with LVT cells first and SLVT cells allowed where timing needs them. The
slice is built on its own and the top is built with ``obe_slice`` as a
black box, so the totals below add the top to four slices. Registers keep
their RTL names and polarity, and the instantiated clock gates stay.
Synthesis aims at a 10% late derate, 5% beyond the constraints', and the
slack figures below are timed afterwards with the constraints' own 5%.

Cell counts
-----------

Logic cells leave out buffers and tie cells. Macros are not counted. The
slice figures agree with the sign-off size check on the same netlist.

========================  ===========  ===========  ==========  =========
Level                     Cells        Logic cells  Registers   SLVT
========================  ===========  ===========  ==========  =========
``obe_slice``             24,904       24,899       8,691       7.2%
``aboyne_obe`` own logic  9,592        9,582        4,327       0.9%
whole block               109,208      109,178      39,091      6.6%
========================  ===========  ===========  ==========  =========

The SLVT share stays far below the specification's 32%.

Sorted depth
------------

The slice was also built at three other values of ``BOOK_DEPTH``, each
from a copy of the package in the build area with
``make synth-slice-depth``. The top does not depend on the depth.

==============  ============  =========  ============  ===========
``BOOK_DEPTH``  Slice cells   Registers  Slice area    Whole block
==============  ============  =========  ============  ===========
3               23,824        8,144      6,220 um2     104,888
4               24,904        8,691      6,451 um2     109,208
5               26,189        9,240      6,757 um2     114,348
6               27,688        9,787      7,038 um2     120,344
==============  ============  =========  ============  ===========

Each step of depth adds about 550 registers and 1,300 cells to a slice.
Depth 3 comes closest to the planned 24,000 cells a slice but leaves the
block 6.4% under its 112,000, and depth 5 comes closest to the block's
figure but puts the slice 9.1% over. Depth 4 is 3.8% over per slice and
2.5% under in all, the nearest on both counts together, so we keep the
planned value of 4.

Worst paths
-----------

By the layout estimate that synthesis builds for, at its 10% derate, every
path meets the 0.943 ns clock with 7 ps or more to spare. Timed with ideal
clocks, the constraints' 5% derate and wires by fan-out alone, before any
repair, the worst endpoints are these.

=====  ================================  ===================================  =============
Level  From                              To                                   Slack
=====  ================================  ===================================  =============
slice  ``u_level_pipe.acc_row[1]``       read address of all eight ladders    -78 ps
slice  ``u_level_pipe.acc_row[1]``       ``u_level_pipe.look_forward_one``    +11 ps (est.)
slice  ``u_level_pipe.eval_held[2]``     ``u_trigger_eval.compare_*_sum``     +12 ps (est.)
slice  ``rst_n_q``                       ``u_map.head_class[0]``              +13 ps (est.)
top    ``u_table.empty_slot_errors[*]``  ``u_table.empty_slot_errors[31]``    -1 ps
top    ``u_table.current[14]``           ``u_table.op[37]``                   +7 ps (est.)
top    ``u_core_reset.stage2``           ``feed_tready``, ``trig_valid``      +16 ps (est.)
=====  ================================  ===================================  =============

In the slice, the read address is formed from the accumulate stage's row
through about 19 levels of logic, and its last gate drives the address pins
of all eight macros (42 fF, 262 ps here). Layout will buffer that net across
the slice and add the distance to the macros' crowded pins, so this path is
the first to fix in the RTL, for example with a copy of the address register
for each macro row. At the top, the error counters carry over 32 bits in one
cycle, and the two handshake outputs are forced low by the synchronized core
reset after their last flop, so their port paths run through the whole core
reset net. All of these go back to the RTL, and none gets a timing exception.

Checks
------

Both synthesized netlists, and both placed netlists with their scan chains
stitched, were proved equal to the RTL with ``scan_en`` and
``test_mode`` held at 0 (``make equiv-slice``, ``make equiv-top``).
The proof was seen to fail on a copy of the slice netlist with one AND gate
changed to an OR gate.

The early sign-off run, which holds the constraints to the specification's
limits in both modes and every corner, passed on both synthesized netlists
and on both placed DEFs. On the placed DEFs it reads::

  SIGNOFF PARTIAL obe_slice (not signed off): 5 passed; not run: ...
  SIGNOFF PARTIAL aboyne_obe (not signed off): 5 passed; not run: ...

Crossings and structure were also judged on the placed DEF of each level
(``-D stage=stitch --only crossings,structure``). The slice passed both.
At the top, structure, both synchronizers and both qualified words of the
register port passed, and the reset scheme failed::

  FAIL  crossings    7 of 8 items passed
        fail reset/rst_n: reg_rst_n to u_regif.acknowledge_q: stage 1 of 2 (u_regif.acknowledge_q) must
        feed one flip-flop of its own clock and nothing else, ... rst_n reaches
        u_dispatch.g_slice[0].g_entry[0].u_gate.u_cell.ENA, which is no flip-flop and 276 more

The cause is the test bypass in ``obe_reset_sync``. Because the raw reset
is an asynchronous input, synthesis builds ``test_mode ? rst_n : stage2`` as
a hazard-free multiplexer with a consensus term on ``rst_n`` and ``stage2``,
which ``test_mode`` = 0 does not cut, so the raw reset reaches every
synchronous reset of its domain. A trial build with the bypass written as
one instantiated AND-OR cell and an inverter on ``test_mode`` keeps that
shape in the netlist, where ``test_mode`` = 0 blocks ``rst_n``. The change
belongs to the RTL and is not made yet. Until it is, the timing bound on
``rst_n`` also covers some 900 synchronous reset endpoints of the top.

The tools' own summary lines are kept in ``tools/logs/synthesis.txt``.

Not run here: slack with a clock tree and parasitics, crossings and
structure on a routed netlist, and the gate-level simulation. The counts are
those of the RTL at this synthesis, and will move as the RTL does.
