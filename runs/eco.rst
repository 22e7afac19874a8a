ECO revision
============

The clamp revision was put into the routed base slice of the fifth whole
sign-off runs by ``make eco-slice``, and the top took the ECO slice's GDS and
views with its own layout unchanged (``make eco-top``). ``make signoff-eco
SIGNOFF_FLAGS=--record`` then ran both ECO configurations and the own checks
on the ECO layouts. The method is described in the ECO document (The ECO
layout).

Size and frozen objects
-----------------------

The netlist patch has 105 cells and nine new flip-flops, rewires 25 register
inputs and leaves one base gate unloaded, which the stage removes. With the
buffers of its repair the stage adds 132 cells and moves none::

  eco: 0 base cells took another master in repair, 2 were put back where they stood
  eco: 132 cells added, 1 removed, 40949 fill cells taken out, 243 nets routed again, 0 router violations
  figures: cells_added=132 cells_removed=1 cells_resized=0 cells_moved=0

The ``[frozen]`` table of ``signoff/obe_slice_eco.toml`` passes: the clock tree
gains only the nine new sinks, no base cell moved, and ports, pins and outline
are unchanged. The new flops joined leaves of the free core clock and the
chains ahead of their peers, and the scan shift check traces the longer
chains.

Function
--------

The first routed ECO failed three sign-off checks on the flag::

  FAIL  gatesim      22 of 24 items passed
  FAIL  rtl          5 of 6 items passed
  FAIL  equiv        5 of 6 items passed
  ERROR cycle 7224 ... clamp, executes that empty the best ask of a full list: SLICE_STATUS 400 reads 1, expected 0 to 0
  differs registers u_cfg.clamped

The patch had taken a base net of the overflow logic for a net of the flag's
set logic, because the two agreed on every simulated pattern. The ECO's net
has one more factor that is rarely 0, so the flag was also set on an exact
removal of a full list's best level. The equivalence checker's counter-example
did not show up in our own simulation either, with its register states set,
so the cut point rather than the simulator was changed: the set logic is now
copied gate for gate five levels deep. After that the routed slice passes
``equiv``, ``rtl`` and the gate-level runs.

Timing
------

The accumulate loop is one cycle by requirement, and the sign of the quantity
sum is the last bit of its ripple adder. The clamp needs that sign at all 24
quantity registers, so it adds a fan-out tree and at least one gate behind the
adder's weakest output. Three patches were laid out and routed, each timed
by the final stage's extraction at SS:

================================================== ============ ============
Patch                                              worst setup  total
================================================== ============ ============
cones copied from the ECO netlist                  -40.6 ps     -879.8 ps
one AND2 on each register's old next state         -34.2 ps     -810.3 ps
the sign's AOI21 taking the old state into its B   -13.7 ps     -19.4 ps
input, with repair of the new cells alone
================================================== ============ ============

The first two rows were laid out on an earlier base layout of the same RTL,
before the chains were cut at their stripes, the last on the base of the
fifth runs. Other
moves were read and dropped. A buffer of its own for the base net that the
new cells load many times made the adder's last carry output slower (-45.9
and -50.4 ps). Swapping base cells on the late paths to a faster threshold
voltage also slowed others down: repair's footprint-matched swap changed
1,149 base cells in both directions. Placing new flops at the middle of their
logic instead of beside their clock peers gave -38.8 ps.

Sign-off of the last layout reads -9.7 ps at SS in func, its only failing
check::

  FAIL  slack        35 of 36 items passed, 329 s
  SIGNOFF FAIL obe_slice_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passes: equivalence with the ECO netlist, the RTL runs,
all 24 gate-level runs, coverage 100% and 100%, mutants 29 of 30 and 20 of
20, DRC, LVS, IR (0.68%) and the ECO size goals (132 cells added, none moved).

The base routed slice keeps 26.9 ps at the accumulate result registers
(``make check-clamp-reserve``), and the clamp costs more than that in layout. The trial netlist that the base's
reserve came from had been synthesized as a whole and read the clamp as
34.2 ps faster than the base, so that reserve measured synthesis, not the
clamp. The miss stands in ``signoff/pending`` as ``obe_slice_eco:slack``
with ``clamp_eco``, and the ECO's top is open behind its slice.

The top
-------

The ECO top is the base top's database, DEF and netlist with the ECO slice's
GDS merged in, and its views are written against the ECO slice's views. Its
``[frozen]`` table, which keeps every cell and wire of the top, passes. It
fails two checks that follow from the slice::

  FAIL  electrical   9 of 13 items passed
  FAIL  slack        44 of 45 items passed
  u_slice1/op_data[1]    0.210922    0.324171   -0.113249 (VIOLATED)   max slew, func SS
  u_slice0/clk           0.943000    0.957557   -0.014557 (VIOLATED)   min period, func SS

The slice's timing view carries its own setup miss as a minimum period at its
clock pin. The slew failures are at the slices' ``op_data[1:0]`` pins. The
base slice leaves those two bits of the operation unread, so in the base view
they have no load and no limit, and the top drives them with an INVx1 over
its own wire from the dispatcher. The ECO slice reads them, its view gives
the pins a transition limit, and the frozen top has no room to buffer them.
The review's case E1 foresaw this. Keeping the pin registers beside their
pins removed the load of the slice's wire, 27.8 fF a pin, but not the top's
own wire. A base top that budgets every slice input as read would have
avoided it.

Sign-off's frozen check stopped on the top with "frozen.start is the final
layout itself", because the ECO top's DEF is the base top's DEF, byte for
byte. That is a limit of the tool for a top whose layout is frozen whole, so
the row in ``signoff/pending`` starts with ``tool:`` and ``make
check-top-frozen`` compares the two DEFs and netlists instead (pass, with
its bad case).

Own checks on the ECO layouts
-----------------------------

============================ ================================================ =======
Check                        Result                                           Verdict
============================ ================================================ =======
flat timing                  setup -14.6 ps inside a slice (``acc_result[19]``), FAIL
                             hold +0.9 ps
scan shift                   4 slice and 24 top chains, with the new flops    pass
four-state reset             both routed ECO netlists                         pass
clamp in the routed ECO      adds 41.5 ps against the base's 26.9 ps          FAIL
top frozen, own              DEF and netlist equal to the base top's          pass
============================ ================================================ =======

``make signoff-eco`` runs the layout checks in one make call, which stops at
the flat timing failure, so flat clock, SLVT share, utilization, IR split and
the wires over the slices were not run on the ECO layouts. The ECO leaves
the floorplan, the top's wires and the clock tree as they are. The own
equivalence proof of the routed ECO netlist against the patched RTL (``make
equiv-slice-eco``) passed beside sign-off's. The base's own proof
(``make equiv-slice``) passes as before.
