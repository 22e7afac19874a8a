Aboyne-OBE integration
======================

The chip takes ``aboyne_obe`` as one hard block. The block holds the four
order-table macros and four placed copies of the hardened slice
``obe_slice``, which the chip never sees on its own. It runs on ``clk`` at
0.943 ns and ``reg_clk`` at 4.0 ns from one 0.63 V supply (VDD and VSS).
The 1.15 GHz grade runs ``clk`` at 0.869 ns (below).
``make handoff`` collects what the chip needs in ``build/handoff``, one
folder for each revision and the grade (``base``, ``eco``, ``eco2`` and
``fast``) and in it one for each level:
the GDS, DEF, routed database and netlist, the abstract LEF, Liberty and SPEF
at SS, TT and FF, the constraints of both modes, and the whole sign-off
run's report with its setup, hold, slew, capacitance and period reports for
every mode and corner and its IR logs and voltage maps. It refuses a report
that was not made on the files beside it, and ends with a checksum manifest
and the commit.

The ports are defined in the interface specification, and the budgets behind
the figures here are derived in the specification. Sign-off figures come from
the release 1.3.2 record runs (run record "Release 1.3.2: the core reset
and the register front's done copy") unless another run is named. The slices' figures are those
of release 1.3, whose layouts they keep.

Outline and layers
------------------

The table macros stand in the west part of the block, the slices form a two
by two array in the middle, and the trigger merge sits on the east edge. The
core is 1.08 um inside the die at both levels. The slice's outline is frozen
with the RTL and is the same in all three revisions.

================ ==================== ==================== ============= ===================
Level            Die                  Core                 Signals       Supply
================ ==================== ==================== ============= ===================
``aboyne_obe``   461.97 x 222.21 um   459.81 x 220.05 um   M1 to M7      M1, M2, M5, M8, M9
``obe_slice``    140.72 x 97.47 um    138.56 x 95.31 um    M1 to M5      M1, M2, M5
================ ==================== ==================== ============= ===================

The abstract LEF blocks every layer that the block uses over its whole
outline, M1 to M9, so the chip routes no signal across the block.

Pins
----

The block has 457 signal pins. They are on M4 on the west and east edges and
on M5 on the south edge, at least two tracks apart, and the north edge has
none. The pins were placed again after the scan chains were stitched, so
their exact positions are those of the hand-off LEF and DEF. The 139 bits of
``feed_tdata`` that no message field uses have pins but are not read.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``clk``
     - south
     - M5
     - within 6 um of the southwest corner
   * - ``rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - south
     - M5
     - from the clock pin to the east end of the slice array
   * - ``feed_tvalid``, ``feed_tready``
     - west
     - M4
     - within 6 um of the south end of the core
   * - ``feed_tdata``
     - west
     - M4
     - the rest of the west edge
   * - ``trig_valid``, ``trig_ready``, ``trig_data``
     - east
     - M4
     - 40 um centred on the channel between the east slices
   * - VDD, VSS
     - top
     - M9
     - the M9 straps, below

Supply and IR drop
------------------

The block's supply pins are its M9 straps. They run north to south, 2.0 um
wide, in VDD and VSS pairs 3 um apart with VDD to the west, one pair under
every bump column and one halfway between, so that each net has a strap every
10 um. Under them an M8 mesh runs east to west (2.0 um straps, each net every
6.322 um), and stacked vias take it down to the M5 straps of the top's cells,
of the table macros and of the slices. The chip reaches the slices only
through this mesh.

The sign-off assumes bumps on a 20 um pitch in both directions, the first 10
um inside the west and south edges of the die, 23 columns by 11 rows. The bump
in column ``i`` and row ``j`` is VDD when ``i + j`` is even, which gives 127
VDD and 126 VSS bumps. Each bump feeds the M9 strap of its net 1.5 um west of
a VDD bump's centre or 1.5 um east of a VSS bump's centre, and these 253
points are the power sources of the top's IR run. The chip's grid must land
at these points or on a finer pattern. The specification derives that a
pitch coarser than 25 um would exceed the top's share (Top mesh and bumps).

The static drop is at most 3% of 0.63 V on each rail at SS, counted from the
bumps, and the two levels share it. The drop up to the bumps belongs to the
chip. The measured figures are those of the IR split check on the layouts of
the fifth whole sign-off runs.

========= ======= ========= ============== ==============
Level     Share   Limit     VDD measured   VSS measured
========= ======= ========= ============== ==============
top       2%      12.6 mV   1.81%          1.79%
slice     1%      6.3 mV    0.68%          0.65%
block     3%      18.9 mV   2.49%          2.44%
========= ======= ========= ============== ==============

The workload draws 375.1 mW in the whole block at SS (about 596 mA a rail),
and 83.1 mW in each slice. Both figures are estimates, because the macros'
power rests on their typical-only views (see Macro views).

Clocks
------

``clk`` enters at the southwest corner, where we expect the chip's clock
spine to meet the block. Its tree runs east along the south strip, north up
the channel between the slice columns, and branches there to the four slices
and to the top's registers. The chip balances its own registers to the
block's registers with the insertion delays below, taken from the ``clk`` pin
to every register of both levels with propagated clocks. The insertion limit
is matched to the neighbouring blocks.

========= ============ ========== =========================================
Corner    Insertion    Skew       Run
========= ============ ========== =========================================
SS        537.1 ps     63.5 ps    flat clock check, release 1.2.1 run
FF        328.7 ps     40.4 ps    flat clock check, release 1.2.1 run
limit     595 ps       100 ps
========= ============ ========== =========================================

The insertion column gives the latest arrival. The skew counts every
register and the clock pins of every macro, the slices' register files
among them. At SS the registers arrive from 473.6 to 537.1 ps and the macro
clock pins from 479.7 to 526.0 ps; at FF from 288.3 to 328.7 ps and from
294.8 to 317.2 ps. Each register file's clock buffer is fed from the slice
tree's net that brings it nearest the registers' median arrival (run record
"Flat clock skew: the register files' clock feeds"). The ECO revisions'
figures differ by at most 4 ps (skew at SS 63.2 and 59.5 ps, at FF 40.2 and
36.3 ps, with the same insertion).

``reg_clk`` enters on the south edge and clocks only the register port's
front and its synchronizers, 85 flip-flops. It has no insertion target. The
two clocks are asynchronous, and every path between them passes a
synchronizer or a held word that one qualifies.

Port timing
-----------

Port delays are counted from the mean arrival of the port's clock at the
block's registers, so they hold when the chip's registers are balanced to
that arrival. In sign-off every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF. The hand-off Liberty views leave the driver out,
so that the chip's own driver is not counted twice. They are written from
the functional constraints, one corner a session. ``write_timing_model``
leaves out path exceptions written with ``-through`` or ``-to``; in the top's
constraints those are the four between ``clk`` and ``reg_clk``.
``make check-model-exceptions`` reads each of them back as a path query on
the routed top, with all four taken out of the constraints, and finds
46 setup and 46 hold paths from ``reg_clk`` to ``clk`` and 34 of each the
other way, all from register to register: none starts or ends at a port,
where the model's arcs lie, so the models lose nothing by leaving them out.
The committed copies of the top's LEF and Liberty views are in
``views/aboyne_obe/``, one folder for each revision, and sign-off's ``rebuilt``
check holds them equal to the views that the layout gives.

.. list-table::
   :header-rows: 1
   :widths: 46 12 26 16

   * - Ports
     - Clock
     - func, max and min
     - shift, max
   * - ``feed_tvalid``, ``feed_tdata``, ``trig_ready``, ``scan_in[22:0]``
     - ``clk``
     - input 425 ps, 0
     - 4.0 ns
   * - ``feed_tready``, ``trig_valid``, ``trig_data``, ``scan_out[22:0]``
     - ``clk``
     - output 470 ps, 0
     - 4.0 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 1.6 ns, 0
     - 4.0 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 1.6 ns, 0
     - 4.0 ns
   * - ``scan_in[23]``
     - ``reg_clk``
     - input 425 ps, 0
     - 4.0 ns
   * - ``scan_out[23]``
     - ``reg_clk``
     - output 470 ps, 0
     - 4.0 ns

``scan_en`` and ``test_mode`` are held constant in each mode. In func the
resets have no clocked budget. ``rst_n`` must reach its synchronizer within
0.943 ns and ``reg_rst_n`` within 4.0 ns, with no hold check, and the gated
outputs fall within one period of the assertion (0.473 ns from ``rst_n`` to
``feed_tready`` and ``trig_valid``, 2.4 ns from ``reg_rst_n`` to
``reg_ack``; 0.399 ns in the grade). The timing views carry these paths as
combinational arcs from ``rst_n`` to ``feed_tready`` and ``trig_valid`` and
from ``reg_rst_n`` to ``reg_ack``, so the chip can time the reset's wire to
the block and the outputs' wires beyond it against the same bounds. In shift
the synchronizers are bypassed, and ``rst_n`` and ``reg_rst_n`` are plain
inputs of their clocks with the 4.0 ns budget. There the core reset
synchronizer's own flops reach nothing, and their removal is not checked.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Both clocks must run while either
reset is asserted. ``feed_tready``, ``trig_valid`` and ``reg_ack`` fall in the
cycle that their domain's reset is asserted.

============= ========== ==================== ==============================================
Reset         Domain     Minimum assertion    After release
============= ========== ==================== ==============================================
``rst_n``     clk        16 ``clk`` cycles    the order table is cleared in 2,048 cycles,
                                              with ``feed_tready`` low and
                                              ``STATUS.INIT_BUSY`` at 1, and registers are
                                              served meanwhile
``reg_rst_n`` reg_clk    4 ``reg_clk`` cycles the port takes a request within three
                                              ``reg_clk`` cycles of the release and then
                                              serves it as usual
============= ========== ==================== ==============================================

The outcome of each reset on transfers in flight is given in the interface
specification (Resets, Accesses that meet).

Test
----

Scan is full. Every flip-flop but those of the reset synchronizers and the
register port's copy of the core's done flag, which ``rst_n`` clears
asynchronously, is a scan flip-flop, and each chain runs on one clock. In
functional operation ``scan_en`` and ``test_mode`` must be 0. In shift both are 1 and both clocks
run at 10 ns, and ``test_mode`` bypasses the reset synchronizers so that the
tester drives ``rst_n`` and ``reg_rst_n`` directly.

========= ================================ ========== ==============
Chains    Registers                        Clock      Length
========= ================================ ========== ==============
0 to 15   slice ``s`` chain ``k`` is 4s+k  clk        2,144 to 2,163
16 to 22  top                              clk        745 to 757
23        top, register port front         reg_clk    83
========= ================================ ========== ==============

Each slice has four chains and the top eight of its own. The top passes the
slices' chains to its ports with buffers only, so the block shows 24 chains
on ``scan_in[23:0]`` and ``scan_out[23:0]``. The longest chain sets a load at
2,163 shift cycles, about 21.6 us at 10 ns. The chains are stitched again by
clock leaf once the clock tree stands, so that few hops cross leaves. The
scan shift simulation shifted every chain of both levels on the routed
netlists of the release 1.3.2 record runs (base chain lengths above).

Registers
---------

Addresses are word addresses. ``S`` is the slice number
plus one (1 to 4), and ``i`` (0 to 7) selects instrument ``8s+i``. Every
register resets to 0 with ``rst_n``, the counters are 32 bits and wrap, and
unmapped addresses read 0. An access takes about six ``reg_clk`` cycles from
the rise of ``reg_req`` to the rise of ``reg_ack``.

========== ========================= ====== ================================= ===================
Address    Register                  Access Base revision                     ECO revision
========== ========================= ====== ================================= ===================
0x000      ``STATUS``                RO     [0] ``INIT_BUSY``                 as base
0x001      ``RANGE_ERRORS``          RO     messages with a field out of      as base
                                            range
0x002      ``LIVE_ADD_ERRORS``       RO     adds to a live reference          as base
0x003      ``EMPTY_SLOT_ERRORS``     RO     modify, execute or delete of an   as base
                                            empty reference
0xS00      ``SLICE_STATUS``          RO     reads 0                           [0] ``CLAMPED``
0xS01      ``OVERFLOW_COUNT``        RO     level operations that carried     as base
                                            out of a field
0xS10+4i   ``TRIG_ENABLE``           RW     [0] spread, [1] imbalance,        as base
                                            [2] crossing
0xS11+4i   ``SPREAD_THRESHOLD``      RW     [6:0] ticks                       as base
0xS12+4i   ``IMBALANCE_THRESHOLD``   RW     [25:0] quantity                   as base
========== ========================= ====== ================================= ===================

``CLAMPED`` is set by an execute whose quantity sum would fall below zero.
In the ECO revision it stays set until the core reset, and reading it does
not clear it. In the second ECO revision it is write-one-to-clear: a write
of bit 0 to ``0xS00`` clears it, a clamp in the same core-clock cycle wins,
and software reads the register before it repeats a clear that the register
reset cut short. The interface specification gives the whole rule.

Macro views
-----------

The table's ``fakeram7_2048x39`` and the slices' ``fakeregfile_128x64`` have
typical Liberty views only. Sign-off times them at SS and FF with a 10%
derate on their delays in both directions, and adds the specification's
assumed power (6 mW and 4 mW each) to their Liberty energy. Every figure that
passes through these macros is therefore an estimate. That includes the
timing of paths through them, the block's power and IR drop, and the
block's own SS, TT and FF Liberty views, which inherit them.

Revisions
---------

The ECO revisions change the slice's RTL only. The top's RTL, the ports and
the outlines are the same in all three revisions. Each revision is laid out
from the one before: the first ECO as a placed and routed change of the base
slice, the second in metal only on the first ECO slice.

======================================== ====================== ========================== ==========================
Item                                     Base revision          ECO revision               Second ECO revision
======================================== ====================== ========================== ==========================
level quantity sum below zero            wraps, counted in      written as zero, counted   as the ECO revision
                                         ``OVERFLOW_COUNT``     in ``OVERFLOW_COUNT``
execute that would go below zero         sets no flag           also sets ``CLAMPED``      as the ECO revision
``SLICE_STATUS``                         reads 0                [0] ``CLAMPED``, RO        [0] ``CLAMPED``, W1C
slice logic                              frozen RTL, 352        126 cells added, none      9 spare cells wired in,
                                         spare cells            moved, nine flip-flops     no cell added, moved or
                                                                among them; base cells     resized
                                                                take SLVT twins in place
scan                                     as in Test             the new flip-flops join    as the ECO revision
                                                                the chains ahead of their
                                                                peers
``op_data[1:0]`` at each slice           unread                 read by a register at the  as the ECO revision
                                                                pin
top layout, LEF and Liberty              as built, 224 spare    layout and LEF as in the   layout and LEF as in the
                                         cells                  base; Liberty with the     base; Liberty with the
                                                                ECO slice                  second ECO slice
======================================== ====================== ========================== ==========================

The specification gives the clamp's rule and its example (ECO revision) and
the clear's rule (second ECO revision). The base top drives each slice's
``op_data[1:0]``, which the base slice leaves unread, with a minimum
inverter. The ECO slice reads them through a register placed at the pins, so
the pins load under 1 fF at SS and their slew at the top stays within the
limit (run record "ECO closure: setup at the accumulate and slew at
op_data[1:0]"). Both levels keep spare cells for later metal-only fixes
(floorplan document, "Spare cells"), and the second ECO revision uses nine
of the slice's.

The 1.15 GHz grade
------------------

The grade ``aboyne_obe_fast`` is the same block in a faster bin, built
afresh from synthesis with the second ECO revision's function. The chip's
floorplan takes either grade: the die, the pin sides and every pin position
of the top are the base's, and so are the supply pins, the bumps and the
register map. Inside the block the slices' macros stand further east and
the slice's pins have moved along their edges, which the chip never sees.

============================== ============================ ============================
Item                           Second ECO revision          1.15 GHz grade
============================== ============================ ============================
``clk``                        0.943 ns (1.06 GHz)          0.869 ns (1.151 GHz)
``reg_clk``, scan shift        4.0 ns, 10 ns                as the revision
port delays outside the block  425 ps in, 470 ps out        as the revision
function and registers         clamp, ``CLAMPED`` W1C       as the revision
latency, feed word to record   16 cycles, 15.09 ns          16 cycles, 13.90 ns
macro power, each              4.0 and 6.0 mW               4.34 and 6.51 mW
IR drop share, slice and top   1% and 2%                    0.82% and 2.18%
hand-off folder                ``build/handoff/eco2``       ``build/handoff/fast``
============================== ============================ ============================

The grade's power, leakage and IR figures are given under "Sign-off
figures". Its timing views are written at its own clock, so the chip must
take the grade's Liberty for a 1.15 GHz part. The constraints of the
grade's function mode are ``constraints/aboyne_obe_fast_func.sdc``, and its
shift mode uses the base's.

Rebuilding
----------

Every revision and the grade are rebuilt from the repository with make. Synthesis and
layout steps run again only when their inputs change.

========================= ==========================================================
Target                    Result
========================= ==========================================================
``make synth``            both levels synthesized
``make signoff``          all three revisions and the grade laid out to GDS with
                          their views, the whole sign-off run of all eight levels
                          and the project's
                          own checks of each (``SIGNOFF_FLAGS=--record`` records
                          the figures, ``--release`` applies the release bars)
``make handoff``          the hand-off folders of the three revisions and the
                          grade, ``build/handoff/base``, ``eco``, ``eco2`` and
                          ``fast``, each with its
                          levels' files and the timing and IR reports of their
                          whole sign-off runs
``make handoff-eco``      the ECO revision's folder alone (``handoff-eco2`` the second's)
``make eco-tree``         a copy of the sources with the ECO's patches applied
``make synth-slice-eco``  the changed slice synthesized with the base's settings
``make equiv-slice-eco``  the changed slice's netlist proved equal to its RTL
``make eco-slice``        the changed slice laid out as an ECO of the base layout
``make eco-top``          the top with the changed slice, its own layout unchanged
``make signoff-eco``      the ECO revision's part of ``make signoff`` alone
``make eco2-tree``        a copy of the sources with the second ECO's patches too
``make eco2-slice``       the second ECO slice, in metal only on the first ECO slice
``make eco2-top``         the top with the second ECO slice, its own layout unchanged
``make fast-tree``        the grade's copy of the sources
``make fast-top``         both grade levels synthesized at 0.869 ns and laid out
``make signoff-fast``     the grade's part of ``make signoff`` alone
``make handoff-fast``     the grade's hand-off folder alone
========================= ==========================================================

Sign-off figures
----------------

The release 1.3.2 runs gave SIGNOFF PASS at all eight levels: the slices,
the base top and the ECO tops from one ``make signoff`` on a clean checkout
of ``4394c8b``, and the grade's two levels from ``make signoff-fast`` on
``a14b63c``, which changes only the grade's top. The ECO tops' frozen
checks compare their netlists with the previous revision's top, and ``make
check-top-frozen`` and ``check-top-frozen-eco2`` require their DEF to equal
that top's byte for byte.

=========================== ============ ============ ============ ============ ============ ============
Figure                      slice        top          ECO slice    ECO top      ECO2 slice   ECO2 top
=========================== ============ ============ ============ ============ ============ ============
die area                    13,716 um2   102,654 um2  13,716 um2   102,654 um2  13,716 um2   102,654 um2
cell area after routing     5,222 um2    3,024 um2    5,237 um2    3,024 um2    5,237 um2    3,024 um2
setup slack, func at SS     +29.3 ps     +59.6 ps     +17.8 ps     +59.6 ps     +16.6 ps     +59.6 ps
hold slack at FF            +3.9 ps      +2.5 ps      +3.1 ps      +2.5 ps      +3.0 ps      +2.5 ps
IR drop, VDD                0.68%        1.80%        0.68%        1.80%        0.68%        1.80%
power, workload at SS       82.6 mW      373.3 mW     82.6 mW      373.3 mW     82.5 mW      373.1 mW
=========================== ============ ============ ============ ============ ============ ============

Flat timing over both levels reads setup at SS of +18.7, +10.3 and +10.0 ps
and hold at FF of +4.2, +3.1 and +3.0 ps in the base, ECO and second ECO
revisions. The ports ``scan_out[15:0]`` carry a slice's chain end straight
to the block's edge, and flat timing reads them at +60.3 ps or more against
the 470 ps budget in every revision. ``make check-reset-outputs``, on
sign-off's extraction at SS, reads the reset bounds at +101.1 ps from
``rst_n`` to ``trig_valid`` and +169.2 ps to ``feed_tready`` (473 ps), and
+2,005.7 ps from ``reg_rst_n`` to ``reg_ack`` (2.4 ns).

The 1.15 GHz grade:

=========================== ==================== ====================
Figure                      grade slice          grade top
=========================== ==================== ====================
die area                    13,716 um2           102,654 um2
cell area after routing     5,258 um2            3,077 um2
setup slack, func at SS     +29.8 ps             +26.1 ps
hold slack at FF            +3.6 ps              +4.4 ps
IR drop, VDD                0.74%                1.95%
power, workload at SS       89.4 mW              404.3 mW
logic leakage, SS and FF    194.5 uW, 13.2 uW    173.3 uW, 14.9 uW
=========================== ==================== ====================

Flat timing of the grade reads setup at SS of +23.7 ps and hold at FF of
+6.4 ps at 0.869 ns, and its scan outputs at +93.6 ps or more. Sign-off
reads its reset bounds at SS at +78.1 ps to ``trig_valid`` and +147.3 ps
to ``feed_tready`` (399 ps). Its IR drop
adds to 2.68% of 0.63 V on VDD, within the 3% that the chip allows the
block, and its leakage at SS is given beside it because the grade's
thresholds raise the slices' current on the top's grid.

The top's cell area is that of its own cells, and its power includes the
slices. The power rests on the macros' typical views and is an estimate.
The testbench's latency run measured 16 cycles from feed word to record
against the limit of 18, and 1,000 messages accepted per 1,000 cycles, in
all three revisions and the grade.
