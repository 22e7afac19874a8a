Aboyne-OBE ECO revision
=======================

In the ECO revision every slice clamps a level quantity that would fall below
zero to zero, where the base revision lets it wrap. An execute that clamps also
sets ``CLAMPED`` (``SLICE_STATUS`` bit 0), which stays set until the core reset.
The RTL in ``rtl/`` remains the base revision. The changed revision is the base
with ``eco/clamp_rtl.patch`` applied, and ``make eco-tree`` builds it in
``build/eco/tree`` together with the bench's patch ``eco/clamp_bench.patch``.
The same target writes ``build/eco/obe_slice.json`` and
``build/eco/aboyne_obe.json``, which name the patched copy and which the ECO
sign-off configurations (``signoff/obe_slice_eco.toml``,
``signoff/aboyne_obe_eco.toml``) use as their design.

The change
----------

The sign of the quantity sum is already there for the overflow count, so the
accumulate selects zero for the quantity field when that sign is set. The flag
needs to know which operations are executes. The kind travels with every
operation into the slice, but the base netlist has none of its bits, because
synthesis removed the registers that nothing read. The ECO revision reads the
kind at the lookup, so those registers come back. A prefetching removal reads
its replacement instead of its own level, so for it the sign is taken in the
update stage from the held quantity, as the base already does for the overflow
count.

=============================== ============== ===============================================
Register                        Status         Role
=============================== ============== ===============================================
``op_q[1:0]``                   new in netlist operation kind at the pin register
``u_ingress.entry[*][1:0]``     new in netlist operation kind in the ingress queue
``u_level_pipe.look_execute``   new            the operation in the accumulate is an execute
``u_level_pipe.acc_clamp``      new            an execute clamped, or a prefetching execute
                                               whose sign the update stage decides
``u_cfg.clamped``               new            ``CLAMPED``, set by ``clamp``, cleared by reset
``u_level_pipe.acc_result``     changed cone   bits 23 to 0 take zero when the sum is negative
``cfg_rdata[0]``                changed cone   the ``SLICE_STATUS`` read returns the flag
=============================== ============== ===============================================

The specification expects one new flip-flop. With the two ingress entries of
the present RTL the slice gains nine, because the kind bits have to be carried
as well. Every register of the base keeps its name.

Equivalence
-----------

``make synth-slice-eco`` synthesizes the patched slice with the base's script
and settings into ``build/obe_slice_eco/synth``, and ``make equiv-slice-eco``
proves that netlist against the patched RTL with the base's job script, run
from inside the copy so that the RTL it reads is the patched one. The setup
is the base's. A reference is elaborated from the RTL, ``scan_en`` and
``test_mode`` are held at 0, the scan output becomes an inner wire of a copy
of the netlist, and the register file macros are compared at their pins.
Registers are not paired one to one, and an unknown start value of the RTL may
take whichever value serves, so the claim is that every start state of the
netlist behaves like some start state of the RTL on every input sequence. The
routed netlist is proved the same way once the layout exists, with
``SLICE_ECO_EQ_NETLIST=build/obe_slice_eco/final/obe_slice.v``. Only exit 0
counts as a proof. A difference and a run that ends with no answer both fail.

The method joins the two designs into one miter whose output must be shown to
be constant 0, as described in "Introduction to Logic Synthesis" (section
"AIG-Based Solutions (Verification)"). "ABC: An Industrial-Strength Academic
Synthesis and Verification Tool" (sections "Formal Verification" and "Outcomes
of Verification") gives the three possible outcomes, a proof, a
counter-example and an undecided run. The last is the reason why a time-out
here is a failure.

A proof shows that the netlist does what the patched RTL does in functional
mode, at the outputs and at the macros' pins. It does not show that the patched
RTL meets the specification, which the bench and its clamp cases do, and it
says nothing about scan shift, timing or glitches. It also does not show that
the change is small. That is the job of ``make compare-slice-eco``, which sets
the base netlist against the ECO netlist with registers paired by name and
lists the next-state functions that differ, and of the ``[frozen]`` table of
the ECO configuration. The comparison ends with no answer, because the new
registers have no partner in the base, so its list is a diagnosis of the cones
to copy and not a proof that the rest is equal. ``make equiv-slice-eco-bad``
proves the base netlist against the patched RTL and passes only if that ends
in a difference.

The ECO layout
--------------

The change is put into the signed-off, routed base slice by a scripted stage,
not a new layout. ``make eco-slice`` runs it in seven steps.

1. ``flow/obe_slice/eco_patch.py`` reads the base's routed netlist and the
   ECO netlist and simulates both from shared states: each register by name,
   each input port and each macro output gets the same random values in both,
   half of the patterns uniform, a quarter sparse and a quarter dense. The
   registers whose next state differs, and the new ones, are the endpoints.
   Each endpoint's cone in the ECO netlist is rebuilt from base nets whose
   signature it matches, and copied gate by gate where none matches. Where a
   changed register's new next state is its old one gated by one signal, the
   old net is kept and one cell gates it: for the accumulate registers the
   sign's AOI21 takes the old state into its B input through a NAND2, so the
   late sign passes one cell. The flag's set logic is copied five levels deep
   before any cut point (see below). The script checks its own patch on fresh
   patterns and writes it as JSON and as Tcl lists.
2. ``flow/obe_slice/eco.tcl`` takes all fill out, adds the cells, moves the
   changed registers' ``D`` pins, and gives each new flop the scan twin and
   the clock leaf of its nearest peer on the same clock, joining the peer's
   chain just ahead of it. New gates start at the mean of the middles of
   their nets, one pull for each net, so that a high-fanout net such as the
   clamp's sign does not draw a data gate off its path. Pin registers stand
   at their pins, on the nearest leaf of the free clock, so that the top's
   driver of a pin that the base slice left unread sees only a short wire.
   Repair sizes and buffers the new cells alone: base cells are dont_touch,
   and so is every net that joins base cells alone, because repair on
   placement-estimated wires would otherwise buffer routed base nets.
3. Setup that the new logic leaves short is taken back on the base side
   without moving anything: cells on paths under 25 ps of slack (estimated
   wires) take the SLVT master of their own LVT or RVT one, which has the
   same outline and pins, and the new cells are sized once more beside them.
   A base cell that a repair shifted by a site goes back where it stood,
   after each repair. The new cells are legalized with every base cell
   locked. The base slice's own leakage recovery has moved many cells to
   LVT, so the ECO takes more twins than before (225 in release 1.2.1). The stage then
   writes the patched, placed DEF (``route/patched.def``) and the nets whose
   pins differ from the base's (``route/eco_nets.txt``), each marked as new,
   as one that lost a pin, or as one that only gained pins. The first two
   kinds lose their wires, and a net that only gained pins keeps them.
4. ``flow/common/held_route.tcl`` routes those nets in a scratch session
   read from the DEF, because the database file does not load there. Every
   other net is made special with its wire shapes copied as special wires,
   so the router treats it as fixed. Where held wires shut in a pin of the
   new logic, the nearest held signal net is released and routed whole, and
   so is a held net that a violation names or that lies nearest to one, for
   up to eight rounds (``release_*`` in ``finish_settings.tcl``). The
   released nets are added to the list as ``released``. The layers come from
   ``held_route_layers``, and ``HELD_LAYERS`` can narrow them, for example to
   ``M2-M3`` for a metal-only change.
5. ``flow/common/def_splice.py`` puts the routed wires into the patched DEF.
   A net that gained pins keeps its old wires and takes the new branch, as
   long as the router left every old wire in place. Where it moved some of
   them the net takes its routed wiring whole, because another routed net
   can now lie where they were. The splice fails on a net that either DEF
   lacks and on a line that it cannot parse.
6. ``flow/obe_slice/eco_spliced.tcl`` reads the spliced DEF into a fresh
   database and sets dont_touch on the spare cells again, since a DEF does
   not carry it. It checks the wires for opens and the whole layout against
   the routing rules, and on the extracted wires the cells and endpoint
   registers of paths still under 8 ps take their SLVT twins; no wire
   changes. It writes the twins to ``route/slvt_twins.txt``, the counts to
   ``route/summary.txt``, prints the chains as they now stand, and saves
   ``route/obe_slice.odb``.
7. The base's own final, GDS and view steps run on the result.

The steps of 2 and 3 and what each gained are recorded in the run record
"ECO closure: setup at the accumulate and slew at op_data[1:0]".

The first patch matched a net of the flag's set logic to a base net that
agreed on every random pattern but left out a term that is rarely 0. The
routed slice then set ``CLAMPED`` on an exact removal of a full list's best
level, and sign-off's gate-level runs, its ``rtl`` check and its equivalence
check with the ECO netlist all failed. Random simulation is evidence and not
proof, so the set logic is now copied gate for gate five levels deep
(``ECO_PATCH_OPTIONS`` in ``tools/eco.mk``) and the routed netlist must pass
sign-off's equivalence check with the ECO netlist, which it does.

Frozen objects
--------------

At the slice, sign-off's ``[frozen]`` table starts from the base slice's
routed DEF and keeps the clock tree, placement, ports, pins and outline. The
new flops are listed as exceptions by name, and so is the one base gate that
the patch removes. The table counts every net whose wires differ from the
base as rerouted but does not bound that number. With the held wires these
are the nets of the stage's list and the nets released for it, where the
router used to rewire several hundred base nets near the new cells (run
record "Rerouted nets of the ECO slice").

The top's own layout is the base top's, file for file, and only the slices'
GDS and views change under it. Sign-off's frozen check refuses a DEF start
that equals the layout that it judges, so the two checks share the work:

==================================== ============================================
Frozen item at the ECO top           Judged by
==================================== ============================================
ports, netlist, clock tree, logic    sign-off's ``[frozen]``, started from the
                                     base top's routed netlist
placement, wires on every layer,     ``make check-top-frozen``, which requires
pins, pin order, outline             the ECO top's DEF and netlist to equal the
                                     base top's byte for byte
==================================== ============================================

A byte-for-byte equal DEF holds every item that a DEF start would judge, so
no change that the DEF form would catch can pass both. The own check has a
bad case (``make check-top-frozen-bad``) in which a different DEF must be
told apart.

Results
-------

All runs below were made on the synthesized netlists of the RTL as it stood
when this revision was written, with ``INGRESS_DEPTH`` at 2.

=========================== ========================================= =====================================
Target                      Compared                                  Result
=========================== ========================================= =====================================
``equiv-slice``             base netlist, base RTL                    proved, 1,561 points, 6.4 s
``equiv-slice-eco``         ECO netlist, patched RTL                  proved, 1,561 points, 6.8 s
``equiv-slice-eco-bad``     base netlist, patched RTL                 difference at ``acc_result``, as
                                                                      required
``compare-slice-eco``       base netlist, ECO netlist, by name        24 points differ
                                                                      (``acc_result[23:0]``), 9 registers
                                                                      without partner, 1 point not compared
                                                                      in full, no answer
``synth-slice-eco``         cells against ``synth-slice``             24,700 against 24,850
=========================== ========================================= =====================================

The ECO netlist has 150 cells fewer than the base although its RTL has more
logic. Synthesis maps the whole slice afresh, and the timing-driven mapping
lands differently around the changed loop. That figure therefore says nothing
about the size of the change in the layout, where only the changed cones are
copied in. The layout's goals measure it there: ``cells_added`` and
``cells_moved`` at most 200 each, and their sum at most 200, as the
specification bounds the two together. ``cells_resized`` and
``cells_removed`` are recorded but not bounded.

Second ECO revision
-------------------

In the second ECO revision ``CLAMPED`` is write-one-to-clear, as the
interface specification gives it. ``eco/clear_rtl.patch`` adds the clear to
``obe_slice_cfg`` on top of the clamp patches: a write to ``SLICE_STATUS``
with data bit 0 set clears the flag unless a clamp sets it in the same
cycle. ``eco/clear_bench.patch`` changes the reference model the same way
and adds the clear cases to the bench. ``make eco2-tree`` applies all four
patches to a copy in ``build/eco2/tree``, and the configurations
``signoff/obe_slice_eco2.toml`` and ``signoff/aboyne_obe_eco2.toml`` judge
the levels ``obe_slice_eco2`` and ``aboyne_obe_eco2``.

The change is made in metal only on the routed first ECO slice. No cell is
added, removed, moved or resized. The logic comes from the spare cells that
the base layout already holds (floorplan document, "Spare cells"), and only
their nets are routed.

1. ``make synth-slice-eco2`` synthesizes the patched slice with the base's
   script.
2. The change finder pairs the registers of the routed first ECO with those
   of the new netlist by name and proves every next state equal or not. A
   random-pattern comparison would miss this change, because it shows only
   with eleven input bits fixed (valid, write, the eight address bits and
   data bit 0) and the flag set. The run must decide every point and end in
   a difference. A run that finds none fails, which
   ``make find-slice-eco2-bad`` shows on the first revision's own two
   netlists. The only register that differs is ``u_cfg.clamped``.
3. ``flow/obe_slice/spare_patch.py`` writes the register's new next state
   as a table over base nets. It prefers wide nets near the register, such
   as the existing decode of valid, write and two address bits, and it
   avoids nets that arrive too late for another gate. The arrivals come from
   the routed first ECO at SS (``flow/obe_slice/eco2_arrivals.tcl``): a
   net with less than 100 ps before the flag's required time is avoided
   where others serve. The old ``D`` net arrives 20 ps before that time and
   the clamp term one gate earlier 73 ps before it, so the table is built
   from the terms that feed the clamp term. Synthesis maps the table onto the
   spare kinds alone, timed from each input's arrival, and each gate goes to
   the nearest free spare of its kind. The patched netlist text is proved
   equal to the second revision's RTL before any routing
   (``make equiv-spare-eco2``), and a patch with one input on the wrong net
   must fail that proof (``make equiv-spare-eco2-bad``).
4. ``flow/obe_slice/eco2.tcl`` unties the chosen spares and wires them into
   the database of the routed first ECO. A net left with its driver alone
   (the old ``D`` net) is removed, so its driver's output stays open like a
   spare's. The changed nets are routed beside the held wires of every other
   net, spliced into the DEF, and read into a fresh database by
   ``flow/obe_slice/eco2_final.tcl``. Fill stays where it was. The route
   keeps to the settings in ``flow/obe_slice/metal_settings.tcl``.
5. The top's layout is the first ECO top's, merged with the second ECO
   slice's GDS and views. ``make check-top-frozen-eco2`` requires its DEF
   and netlist to equal the first ECO top's byte for byte, and sign-off's
   ``[frozen]`` table starts from the first ECO top's routed netlist.

The patch uses 11 spares (3 inverters, 3 NAND2, 1 NOR2, 1 AOI21, 3 OAI21) in
three clusters beside the accumulate loop, with 7 levels of new logic
before the flag's ``D`` pin; the set terms enter at the last two levels.
The decode of the clear comes from the pin registers on the west edge,
so two of its nets cross the band in front of macro columns 0 and 1, where
global routing already overflows. We first kept the route to M2 to M4, so
that M5 and V4 would keep their masks. The band then had no free track, and
releasing neighbours in a wider margin closed the route, but the router
moved the old M5 vias of three nets that gained a pin, so sign-off's
``[frozen]`` check found V4 and M5 changed all the same. The route now uses
M2 to M5. Every base layer, cell and fill cell stays, and the masks that
change are M1 (via landings only) to M5 and V1 to V4. Figures of the
recorded run are in the run record "Second ECO in metal only".
