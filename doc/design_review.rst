Aboyne-OBE design review
========================

Before design work the plan was reviewed with only the requirements and the
plan at hand, by working concrete cases through it to break it. Each row gives
a fault with the case that shows it, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are those of the
top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``trig_ready`` is held low while slice 0 takes one operation a cycle,
       each raising a record. Five operations between lookup and the FIFO
       can't stall and ``op_ready`` reaches the dispatcher two cycles late, so
       a two-entry skid overflows, and the table stages and the top's single
       capture register lose data the same way.
     - serious
     - Every threshold counts the stages that can't stop and the link's
       four-register round trip. The ingress holds four operations,
       ``op_ready`` falls early enough for the FIFO to take every record in
       flight, the parser is held at four free queue entries, and the top
       keeps four records per slice.
     - bench run backpressure
   * - R2
     - Adds of 100 at tick 40, 5 at tick 41 and 100 at tick 40 reach
       instrument 3 (bid) in consecutive cycles. The third reads tick 40 on
       the edge where the first is written and gets the old word, so the
       level ends at 1,100 instead of 1,200.
     - serious
     - Results are forwarded from both the accumulate and the write-back
       register, with the tick matches made at lookup, into the accumulate
       and into the prefetched level.
     - bench run forwarding, make model (slice pipeline)
   * - R3
     - Bids are occupied at 93 to 100 with [100 99 98 97 | 96 95] held. An add
       at 101 and then a delete of the last order at 100 prefetch 94, because
       the list still shows 95 as deepest, and two more best-level deletes
       show [98 97 96 94] against the true [98 97 96 95].
     - serious
     - Lookup treats the two operations ahead as done, and a removal fetches
       its own replacement in its cycle, so no reserve or victim register is
       needed (the pipeline model checks this).
     - make model (slice pipeline), bench run sequences
   * - R4
     - Instrument 12 has crossing enabled and ``rst_n`` is held for 32 cycles
       in mid-traffic. The threshold and list registers sit behind clock gates
       that stay closed, so the old threshold fires after initialization and a
       stale held level is written back into the cleared ladder.
     - serious
     - Each clock gate's enable includes its domain's reset and the
       initialization pass, and reset clears the held lists and the
       occupancy map.
     - bench run reset_core
   * - R5
     - Two adds of 8,388,608 at one level give a quantity of 0, and 256 adds
       of 65,536 give count 0, so a level with 256 resting orders leaves the
       book.
     - serious
     - The 64-bit ladder word can't hold wider fields. The specification
       states the feed's limits of 255 orders and 16,777,215 a level, and a
       carry out of either field counts in ``OVERFLOW_COUNT``.
     - bench run limits
   * - R6
     - Bid tick 50 holds orders of 100 and 200. An execute of 150 on the first
       leaves {150, 1}, and deleting the second wraps the level to 16,777,166
       with no order behind it. The operation carried no kind, so the ECO
       could not tell an execute from a delete.
     - serious
     - A level whose count reaches zero is written as zero, occupancy follows
       the count alone, and every operation carries its kind.
     - bench run sequences, the ECO revision's bench (not built yet)
   * - R7
     - ``rst_n`` falls 300 ps after edge k. ``feed_tready`` is a synchronously
       reset flip-flop and stays high until k+1, where the source completes a
       transfer that the same edge throws away.
     - serious
     - ``feed_tready``, ``trig_valid`` and ``reg_ack`` are gated by their
       domain's reset after their last flip-flop.
     - bench run reset_core
   * - R8
     - With every slice boundary signal registered, the top's flip-flop on
       ``scan_en`` is itself a scan flip-flop. In shift it loads chain data,
       so the slice's ``scan_en`` toggles with the pattern and its chains
       break.
     - serious
     - ``clk``, ``scan_en``, ``test_mode`` and the scan ports are buffered
       only at the slice boundary.
     - the scan shift simulation (both levels)
   * - R9
     - The slice's supply pins are its whole M5 straps, so its own run feeds
       every strap as an ideal source while the top's run draws the slice's
       current at those pins. The drop along the straps between the top's
       vias, about 6 mV at 50 mW with vias 30 um apart, is seen by neither.
     - serious
     - The slice's sign-off is fed at the top's via landings (its power
       sources), and the top's straps over each slice stand at most 20 um
       apart. With the macros' full power the specification tightens this to
       6.4 um and at least 0.36 um of VDD strap across each register file.
     - the slice's IR run with sources at the via landings, the top's IR run
   * - R10
     - The register file's Liberty gives 1.345 pJ for each edge of each of its
       two clock pins, about 5.7 mW at 1.06 GHz, and the 2048x39 about 2.9 mW,
       against the assumed 4 and 6 mW.
     - minor
     - None to the requirement. The IR analysis adds the assumed power to the
       Liberty's, which errs on the safe side, and the specification plans
       with the sums.
     - the power report's macro figures, quoted in the IR run record
   * - R11
     - The 28 um band between the slice's macro rows (about 3,600 um2) would
       hold the lists, the map, the accumulate and the trigger logic, about
       2,700 um2 before tree, hold and repair cells, where 1,680 macro nets
       arrive.
     - minor
     - The occupancy map and the count state go beside
       the macro rows, which leaves the band about 55% full.
     - the first placement's density and congestion maps
   * - R12
     - Every register request waited for initialization to end, so
       ``STATUS.INIT_BUSY`` could only be read as 0.
     - minor
     - Register accesses are served during initialization, and only the feed
       waits.
     - bench run registers
   * - R13
     - ``trig_ready`` is held low while the dispatcher sends to slice 0 in
       every cycle. The FIFO reserves all ten entries and the ingress stops
       at two operations, because the stop rule counted six transfers on the
       link where the four-register loop carries four. Ingress entries 2 and 3
       never hold an operation, and their mutants survive.
     - minor
     - The link window is four and the ingress holds two. ``op_ready`` is
       unchanged cycle for cycle, and the 12 places of the budget are all
       used, so a longer link needs a deeper ingress.
     - bench run backpressure, run record "Ingress queue depth"

Second review
-------------

A second reading of the revised plan worked five more cases through it.
Nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Operation A deletes the only order of the unheld level L just behind
       the held ones, and B then deletes the best level's only order. B must
       prefetch the next level M, not L, but learning that L empties takes the
       macro data, the forwarding mux, the count decrement, the zero test and
       the 128-bit search in one cycle.
     - serious
     - A registered count state saturated at 3 beside each level, with the
       exact result of the operation two ahead and the step of the one just
       ahead, tells lookup whether each level is occupied. The suggested
       three states fail in the pipeline model.
     - bench run sequences, make model (slice pipeline)
   * - 2
     - Orders of 10, 5 and 5 rest on one level. With the ECO, an execute of 25
       on the first clamps the level to {0, 2}, and deleting the second then
       computes 0 - 5, which wraps to about 16.7 million.
     - serious
     - The changed revision clamps every operation that would take the
       quantity below zero, and sets ``CLAMPED`` for executes only.
     - the ECO revision's bench (not built yet)
   * - 3
     - An operation on the level that the operation just ahead is prefetching
       has no accumulate source for it, since the prefetched value has not
       reached the list.
     - serious
     - Every operation reads its own level from the macro, with forwarding,
       so the operation behind a replacement fetch needs no fifth source.
     - bench run sequences, make model (slice pipeline)
   * - 4
     - The base revision reserves area for the ECO's clamp but no time in the
       one-cycle accumulate loop, so the clamp may miss setup on a frozen
       placement.
     - serious
     - The clamp's added delay is measured on a trial netlist and kept as
       extra setup slack on the accumulate result registers at base
       sign-off. The figure is pending that measurement.
     - a timing check of the accumulate endpoints (own script, not built yet)
   * - 5
     - The top's IR analysis has no stated power for the four slices, so it
       can pass while drawing too little current at their landings.
     - serious
     - The top's IR run takes each slice's power from the slice's own
       sign-off run, drawn at its supply landings, and fails if that run is
       missing.
     - the top's IR run

Closure findings
----------------

The runs that brought the frozen base to sign-off found these faults in the
plan and the flow. Each was settled by a run or a test.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The chains were stitched by location before the tree. Of the slice's
       8,584 hops, 7,378 crossed clock leaves and 5,824 of those missed the
       10 ps hold margin at FF, while every hop within a leaf met it. The
       slice carried 7,016 hold buffers, the top 6,288.
     - serious
     - The clock tree stage stitches the chains again by leaf, each chain
       within its stripe from its scan input to its scan output. Hold
       buffers fall to 821 in the slice and 4,367 in the top.
     - run records "Scan hold repair by clock leaf" and "Fifth whole
       sign-off runs", ``make check-scan-slice``, ``make check-scan-top``
   * - C2
     - Flat timing extracts each level alone. The top routed about
       17,500 um of signal wire on M6 over the slices, one layer above their
       M5, with no coupling in either extraction.
     - serious
     - The top's global route obstructs M6 over every slice. The top's
       M7 over the slices (5,556 um) stays outside flat timing.
     - run record "Top wires over the slices",
       ``make check-wires-over-slices``
   * - C3
     - The top read flat hold at its scan inputs 13 ps worse than the top
       alone (-4.7 ps at FF), because port budgets count from the mean
       arrival of another set of registers.
     - minor
     - The top repairs hold with 16 ps to spare. 787 hops within a top leaf
       take buffers that a margin at the scan inputs alone would spare.
     - ``make check-flat-timing``
   * - C4
     - The bench counted latency one edge after the edge that raises
       ``trig_valid`` (17 cycles, against the interface's 16).
     - minor
     - The bench keeps the raising edge.
     - ``+test=latency`` in the bench
   * - C5
     - The plan sized the top at 16,000 cells. Synthesis gives 9,810, and
       the block 109,210 with four slices.
     - minor
     - The specification's size section corrects the plan to 10,000 by
       unit. Nothing was padded or cut.
     - the specification's Sizes and outline section
   * - C6
     - The register files' clock buffers are fed one level above the
       nearest leaf, and that level lies at different depths of the tree.
       Flat clock skew with their pins is 139.4 ps at SS, over the limit of
       100 ps, while sign-off's skew over registers passes.
     - serious
     - Each register file's buffer is fed from the tree net that brings its
       pins nearest the registers' median arrival, measured on the placed
       wires (``flow/common/macro_clock.tcl``). Flat skew is 54.9 ps at SS
       and 36.5 ps at FF in the sixth runs; the slice's hold margin rose to
       14 ps for the skew that routing then moved.
     - ``make check-clock-flat``, run record "Flat clock skew: the register
       files' clock feeds"
   * - C7
     - The clamp's reserve was taken from a trial netlist of the changed
       loop. Synthesis maps it afresh, and on the frozen netlist the trial
       was 34.2 ps faster than the base, so any routed slack passed.
     - serious
     - The check fails on a trial faster than the base, and the routed ECO
       measures the clamp against the base's routed slack.
     - ``make check-clamp-reserve``, ``make check-clamp-eco``
   * - C8
     - The ECO's netlist patch matched a net of the flag's set logic to a
       base net on random patterns alone. A term that is rarely 0 was
       missing, and the routed ECO set ``CLAMPED`` on an exact removal of a
       full list's best level (gate-level runs ``limits`` and
       ``sequences``, and the equivalence check with the ECO netlist).
     - serious
     - The set logic is copied gate for gate five levels deep, patterns
       include sparse and dense ones, and the routed netlist is proved
       equal to the ECO netlist.
     - sign-off of ``obe_slice_eco`` (equiv, gatesim, rtl),
       ``make equiv-slice-eco``

ECO revision review
-------------------

The clamp revision was read as built: the RTL and bench patches, the netlist
patch, the database stage and both ECO sign-off configurations. The
specification's example, a prefetching removal that clamps, a clamped result
forwarded to the next operation on its level, a modify below zero, an execute
below zero that empties its level, ``CLAMPED`` through each reset and in the
first read after it, and ``OVERFLOW_COUNT`` for clamped operations were worked
by hand through the patched RTL and the model. They behave as the
specification's ECO revision section states. The new flops join leaves of the
ungated core clock, as in the RTL, and the chains stay whole with one more
inversion for each new flop. ``[frozen]`` leaves fill out of its placement
count. The three faults below were found. The slack figures are estimates,
because the loop starts at a macro with a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The database stage puts the new pin registers ``op_q[1:0]`` beside
       their register-graph peer in the ingress queue, about 100 um from their
       west-edge pins, with no input buffer. The ECO slice's SS view then
       gives ``op_data[1:0]`` 27.8 fF each, against 0.77 fF for
       ``op_data[2]``. The top was built against a view in which these pins
       load nothing, so each is driven by an ``INVx1``. A timing session of
       the top's routed database with the ECO slice's SS view (run for this
       review only) shows 353 to 374 ps of slew at all eight pins, against
       their limit of 178 to 184 ps and the inverters' 320 ps. The frozen top
       can't be buffered.
     - major
     - The ECO places ``op_q[1:0]`` at their pins, on the nearest leaf of
       the free clock, so that each pin loads 0.89 to 0.95 fF at SS in the
       ECO slice's view. A first placement among their loads gave 22.2 fF
       and failed the ECO top's slew check (0.298 ns against 0.231 ns).
     - sign-off of ``aboyne_obe_eco`` (electrical passes), run record "ECO
       closure: setup at the accumulate and slew at op_data[1:0]"
   * - E2
     - ``make check-clamp-reserve`` takes the clamp's delay as the drop in
       worst accumulate slack from the base netlist to a separately
       synthesized trial. It measured -34.2 ps (134.5 ps base, 168.7 ps
       trial), so it passed on the routed base's 27.9 ps. In the layout the
       netlist patch gates every quantity bit behind its sum with a
       ``NAND2`` and an ``AOI21`` (31 ps on ``acc_result[19]``). The routed
       ECO slice of ``make eco-slice`` ends at -16.5 ps on
       ``acc_result[19]`` (47.7 ps in the base), with at least 20 quantity
       bits negative and -192.6 ps in all. ``acc_clamp``, which the check
       does not time, was the worst endpoint after the stage's repair
       (-17.8 ps).
     - major
     - A negative trial figure fails the check. The reserve is taken from the
       routed ECO (44 ps from the figures above), with ``acc_clamp`` among
       the endpoints, and the base is closed with that slack at the
       accumulate. Otherwise the ECO stage can swap the LVT carry cells of
       the loop to SLVT in place, which ``[frozen]`` placement allows. The
       stage now does the latter (30 base cells in the sixth runs), and the
       register files' clock feeds raised the base's slack there.
     - ``make check-clamp-eco``, sign-off of ``obe_slice_eco`` (slack passes
       in the sixth runs)
   * - E3
     - The ECO stage repairs timing while every fill cell is still placed.
       The repair finds 743 to 859 sites short and leaves its cells
       unlegalized. Fill is then cleared only 3 um to either side and
       one row up and down of each new cell, and legalization moves 30 cells
       over 12 rows (``eco_51``, the gate of ``acc_result[21]``, by 14.1 um).
       No repair follows that move.
     - minor
     - The stage removes all fill before it places the new cells (the final
       stage fills again), legalizes, repairs and legalizes again.
     - the ECO stage's log, sign-off of ``obe_slice_eco`` (slack)

Release 1.0.1 review
--------------------

Release 1.0 was rebuilt from a clean checkout and compared with its README,
and the release was read against the requirements. The figures reproduced.
These faults were found, none of them in the RTL or the base layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The ECO top's DEF is the base top's, byte for byte, and sign-off's
       frozen check stops on a DEF start that equals the layout it judges
       ("frozen.start is the final layout itself"). The ECO top's release run
       therefore failed, so one level of the ECO revision was not signed off.
     - major
     - The frozen check starts from the base top's routed netlist and judges
       ports, netlist, clock tree and logic. ``make check-top-frozen``
       compares DEF and netlist byte for byte, which holds placement, wires,
       pins and outline. The ``tool:`` row is gone.
     - sign-off of ``aboyne_obe_eco`` (frozen), ``make check-top-frozen`` and
       its bad case, run record "Seventh whole sign-off runs"
   * - V2
     - ``make signoff`` from a clean checkout built and signed off the base
       levels only. The ECO levels needed ``make signoff-eco`` as a second
       target, where the requirements ask one target to rebuild every level,
       ECOs included.
     - minor
     - ``make signoff`` builds both revisions, runs the four levels in two
       lanes (each slice before its top) and the own checks of both, with
       one count. ``signoff-base`` and ``signoff-eco`` remain as its parts.
     - run record "Seventh whole sign-off runs"
   * - V3
     - The specification bounds the cells added and moved per slice together
       at 200. The ECO slice's goals bounded each alone, so 150 added and
       100 moved would have passed.
     - minor
     - A goal on ``cells_added + cells_moved`` (at most 200) joins the two
       single goals. The sixth runs gave 129 + 0.
     - sign-off of ``obe_slice_eco`` (goals)
   * - V4
     - The ingress depth record rested on a watch module and a directed
       testbench left in the build area, and no bench run filled a trigger
       FIFO, so the ECO slice kept a surviving mutant (FIFO entry 0's write
       enable stuck at 1) that only a full FIFO shows.
     - major
     - Checkers bound into every ingress queue and trigger FIFO check the
       queue limit, pushes into a full queue, writes into a full FIFO and the
       budget of 12 places, in every bench run of both revisions. The
       backpressure run fills each slice's FIFO, holds it full and drains it
       under random ``trig_ready``. Sign-off's design check refuses a bind in
       the bench, so the checkers run in a build of their own.
     - ``make check-flow-asserts``, ``check-flow-asserts-eco`` and
       ``check-flow-asserts-bad``, bench run backpressure, mutants of
       ``obe_slice_eco`` (30 of 30)
   * - V5
     - The routed pictures showed the M8 and M9 straps at the top and the M5
       straps in the slice, which hide the macros, the slice array, the
       channels and the pins.
     - minor
     - The pictures hide power and signal wires and fill, and a second view
       draws the clock wires.
     - ``make picture-routed-slice picture-routed-top``
   * - V6
     - Sign-off counts 902 rerouted nets in the ECO slice where the stage
       routed 230 again, and no record said which base nets the router
       rewired or why.
     - minor
     - ``make eco-rerouted`` compares the routed DEFs net by net: 234 nets of
       the change, and 668 base nets that the router's search and repair
       rewired near the new cells.
     - run record "Rerouted nets of the ECO slice"

Release 1.1 review
------------------

Release 1.0.1 was read as a production block, cell by cell. Its function and
margins stood, but its layouts spent cells and leakage that no limit asked
for. The RTL, the constraints, the clock tree targets and the testbench are
unchanged in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Both levels were laid out in LVT with RVT barred, so logic off the
       critical paths leaked at LVT. Logic leakage read 487.9 uW (slice) and
       347.1 uW (top) at SS.
     - major
     - RVT is admitted. After the tree and on global routes the slack beyond
       a margin goes to leakage before hold repair, and setup repair moves a
       cell to LVT or SLVT only where a path needs it. The clock trees stay
       LVT.
     - ``make check-cell-origin`` (threshold mix and leakage at SS and FF),
       run record "Power and area recovery"
   * - P2
     - The top's global route repair buffered 2,732 nets into or over the
       slices against switching neighbours (3,518 ``load_slew`` buffers),
       which no sign-off check or limit asks for.
     - major
     - The layout hooks turn those cures off in every stage that repairs.
       Slew, capacitance and fanout repair stay.
     - ``make check-cell-origin``, sign-off's electrical check
   * - P3
     - Timing-driven placement kept the buffers that it put in on estimated
       wires (1,891 at the top, 1,203 in a slice).
     - minor
     - Placement keeps no resizing. The repairs after stitching and after
       the tree buffer what a limit or a path needs.
     - ``make check-cell-origin``
   * - P4
     - Hold repair also padded ends that met the margin. At the top's global
       route step one end missed and 1,208 buffers went in. The top carried
       3,451 hold buffers, the slice 855.
     - major
     - Hold repair treats only ends that miss the margin and may take the
       RVT delay cells, which the other repairs keep off.
     - ``make check-cell-origin`` (hold buffers), sign-off's slack check
   * - P5
     - The hold margins (16 ps at the top, 8 ps more at its scan inputs,
       14 ps in the slice) were not derived from a measurement of the layouts
       they protected.
     - minor
     - ``make check-port-hold`` compares flat timing with the top alone at
       every port (worst 4.3 ps, at ``scan_in[9]``). The margins are the
       measured loss from the global route step to sign-off plus an
       allowance (slice 6 ps, top 5 ps). The top's inputs on the core clock
       take 19 ps more, because flat timing read them 16.9 ps worse than the
       top alone on the first layout with RVT (flat hold -2.5 ps at
       ``feed_tvalid``).
     - ``make check-port-hold``, flat timing, run record "Power and area
       recovery"
   * - P6
     - With the smaller margin, a rerouted clock leaf left a slice scan hop
       at -15.8 ps after the global route step's hold repair.
     - major
     - The global route step repairs hold once more on the rerouted nets.
     - the slice's global route report, sign-off's slack check
   * - P7
     - The slice's timing model carries no leakage, so the top's sign-off
       power leaves the slices' leakage out.
     - minor
     - Not changed. The cell origin check's block table adds the slice's own
       leakage four times.
     - ``make check-cell-origin``
   * - S1
     - The first ECO's patch found its changed registers by random patterns.
       The second revision's change shows only with eleven input bits fixed
       (valid, write, eight address bits, data bit 0) and the flag set, so a
       random search would most likely report no change.
     - major
     - The second ECO's change finder pairs the registers by name and
       proves each next state equal or not. Every point must be decided, and
       a run that finds no difference fails.
     - ``make find-slice-eco2``, ``make find-slice-eco2-bad``
   * - S2
     - The first ECO's router ripped up and rerouted base nets beyond the
       change, clock nets among them (696 nets at release 1.1 for about 230
       of its own).
     - major
     - Both ECO stages route their changed nets beside the held wires of
       every other net. A held neighbour is released only where its wires
       shut in a new pin or a marker of the route names it, and a metal-only
       route releases none with shapes on M5 or V4. A net that gains a pin
       keeps its wires unless the router moved them, in which case it is
       taken whole.
     - sign-off's ``frozen`` check and ``nets_rerouted`` goal, run record
       "Rerouted nets of the ECO slice"
   * - S3
     - The ECO tops' own layouts equal their start, which sign-off's
       ``frozen`` check refuses as a DEF start.
     - minor
     - The frozen check starts from the previous revision's routed netlist,
       and the project's byte comparison holds the DEF and netlist equal.
     - ``make check-top-frozen``, ``make check-top-frozen-eco2``,
       ``make check-top-frozen-bad``
   * - S4
     - The kit has no multiplexer cell, so a spare set without one can't
       build a select.
     - minor
     - Each spare cluster holds an AO22 and an AOI22 with two inverters, and
       the mapping may use them as a multiplexer.
     - floorplan document, "Spare cells"; the spare patch's synthesis
   * - S5
     - The clear rule needed one exact statement: the cycle in which a clear
       takes effect, a set in the same cycle, a read, each reset, and a clear
       against a clamp in flight, whose order the asynchronous register port
       leaves free.
     - major
     - The interface specification gives the rule once, in the register
       table and under the accesses that meet. The model holds the exact
       rule, and the bench accepts either value only inside the window where
       the port order is free.
     - bench tests ``registers``, ``workload``, ``reset_core``,
       ``reset_reg``, ``reset_both`` of the second revision; mutants and
       coverage on its copy
   * - R1
     - A slice's scan chain end passes straight to a top port. The slice
       budgeted it at 400 ps outside, the top at 470 ps after its own wire,
       and flat timing counts the top's budget from a reference register in
       a slice. The slice alone and the top alone passed while flat timing
       missed by 10.8 and 13.8 ps in the ECO revisions.
     - major
     - The slice budgets its scan outputs at 550 ps in its constraints and
       sign-off configuration. The top's layout steps time scan outputs 0
       to 15 with 70 ps more, so the top buffers the wire to the port. Each
       chain ends on the flop nearest its scan output.
     - ``make check-port-setup`` (pass-through table), ``make
       check-flat-timing`` and ``make check-flat-excerpt`` of each revision
   * - R2
     - The top's hold margin was raised to 12 ps for every endpoint because
       the detailed router lengthened one register-port scan hop.
     - minor
     - The margin is 5 ps again, and a stage after detailed routing repairs
       hold on the extracted wires with 4 ps and routes only the new
       buffers' nets.
     - ``holdfix-top`` stage summary, sign-off's hold slack at FF of the top
   * - R3
     - The slice's SLVT share grew from 6.5% to 9.8% between releases 1.1
       and 1.2 while sign-off read 36.9 ps of setup slack.
     - minor
     - The tree stage's setup repair aims at the recovery margin, so its
       leakage recovery is no longer taken back. A recovery stage on the
       routed, extracted slice moves SLVT cells to LVT where 15 ps of setup
       slack remains.
     - ``recover-slice`` stage summary, ``make check-cell-origin``
   * - R4
     - The second revision's bench could not tell a clear that wins over a
       set in the same core cycle from one that loses, so the set-wins rule
       rested on the model and the proofs.
     - major
     - A checker on the flag's next state is bound into each slice's
       registers in the project's build of the bench, and sweeps put a
       clamping execute in the cycle before, in and after the clear's cycle.
       Each case must be hit in every slice.
     - ``make check-clear-asserts-eco2`` and its bad case (in CI)

1.15 GHz grade review
---------------------

The plan for the 1.15 GHz grade was read before its layout, with the
specification and the measured paths of release 1.2.1 at hand. These rows
keep the identifiers of the plan's review, and each names the case and the
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The second revision's accumulate loop with the clamp read +1.1 ps
       flat at 1.06 GHz, so -72.9 ps at 0.869 ns, while the plan listed its
       slice-alone figure of +16.6 ps. A slice that meets its own limits
       exactly reads about 15.5 ps less flat.
     - major
     - The path classes are judged flat. The 15.5 ps were measured first:
       8.9 ps came from the own checks' extraction of a database without
       layer resistances, which now takes the platform's values, and 6.0
       ps from the layout tool's extraction reading worse than sign-off's.
       Flat and alone then read the slice's internal paths alike, so the
       slice's layout steps carry no difference of their own. The grade's
       floorplan removes most of the band's overflow before thresholds are
       spent. A restructure of the loop stays the fallback and was not
       needed.
     - run records "Timing gaps" and "Release 1.3"; ``make
       check-path-classes`` (flat, at placement and at global route);
       ``make check-flat-timing`` of the grade
   * - R19
     - 0.74% against 0.9% left the slice 18% of room and 1.95% against
       2.1% left the top 7%. Scaling by the clock treats all power as
       switching, while SLVT raises leakage.
     - minor
     - The split is 0.82% and 2.18%. The grade's drop is measured with its
       thresholds as built, and its leakage at SS is reported beside it.
     - sign-off's ``ir`` check of both grade levels, ``make
       check-ir-split`` with the grade's shares, ``make
       check-cell-origin-fast``
   * - R20
     - In ``func`` the scan outputs carry nothing, yet the chain ends to
       ``scan_out`` had to gain 39 ps at 0.869 ns.
     - minor
     - None to the plan. The top's port budget covers every core-clock
       port in ``func``, scan ports included, and the scan outputs stay
       timed with no exception. The chain ends stand on the flop nearest
       each port, and the top buffers its wire.
     - ``make check-port-setup`` (pass-through table) and ``make
       check-flat-timing`` of the grade on ``scan_out[15:0]``
   * - R21
     - The plan's pipeline section describes an occupancy map of one bit a
       level, while the lever's reason speaks of two saturated bits.
     - minor
     - The reason cites the specification's count map: two saturated bits
       for each of the 2,048 levels cover the two operations in flight
       between lookup and update. A third would need a third bit for every
       level, about 2,000 flops a slice. The grade adds no stage.
     - no RTL change in the grade (``make ci-function-fast`` compares its
       sources with the second revision's)
