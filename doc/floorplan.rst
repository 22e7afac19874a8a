Aboyne-OBE floorplan
====================

Both floorplans follow the data flow from west to east. Operations and
configuration enter each slice on its west edge and records leave on its east
edge. At the top the feed enters on the west edge, passes the parser, the
order table and the dispatcher, and crosses the slice array to the trigger
merge on the east edge. The layout scripts in ``flow/obe_slice`` and
``flow/aboyne_obe`` find every macro by its master and every pin by its name,
and derive all positions from the netlist and the settings of their level.
The figures below are those of the current netlists at global placement with
scan stitched. The slice outline follows the synthesized cell area, so its
width moves a little with each netlist.

Book slice
----------

Outline
~~~~~~~

The two macro rows and the band between them set the height, and the width
follows the cell area at the specification's 54% utilization, counting macros.
Each flip-flop is counted at the area of its scan twin, because the swap comes
after the floorplan.

=============================================== ==============
Item                                            Value
=============================================== ==============
standard cells, flip-flops at scan area         4,883 um2
eight ``fakeregfile_128x64`` (8.36 x 33.6 um)   2,247 um2
core area, (4,883 + 2,247) / 0.54               13,204 um2
core height, 2 x 33.6 + 28, on whole rows       95.31 um
core width, 13,204 / 95.31, on whole sites      138.56 um
die, with 1.08 um around the core               140.72 x 97.47 um
aspect ratio                                    1.44
=============================================== ==============

Taps and the buffers of placement and repair bring the placed utilization to
55.9%. The band between the rows is 28.1 um tall.

Macros and channels
~~~~~~~~~~~~~~~~~~~

Macro ``i`` of ``u_level_pipe`` holds instrument ``i``. Instruments 0 to 3
form the south row and 4 to 7 the north row, from west to east. All macros
keep their pins on the west edge, so each pin edge faces a channel of its own.
The south row is mirrored about the x axis (MX), which turns its read data
pins to the band, where the north row's read data pins already face. The
accumulate loop then meets the read data of all eight macros in the band.

======== ======== ============= ================================ ========
Row      Orient   Instruments   x (um)                           y (um)
======== ======== ============= ================================ ========
north    R0       4, 5, 6, 7    39.04, 60.64, 82.24, 103.84      62.784
south    MX       0, 1, 2, 3    39.04, 60.64, 82.24, 103.84      1.08
======== ======== ============= ================================ ========

The router reaches a macro pin only on a track of its layer. Flush with the
core's top edge, the north row's M4 pins would lie 6 nm off the M4 tracks
(48 nm pitch), so the floorplan moves that row down by 6 nm. The south row's
pins are on the tracks as placed.

The column pitch is 21.6 um, four pitches of the M5 straps, so every macro sees
the same straps. Each channel in front of a pin edge is 13.24 um wide, above
the 12 um minimum, and no channel holds two pin edges. West of the first
column lies 38 um of rows (the first channel included) and east of the last
column 27.4 um. A halo of 2 um around each macro is kept free of rows.

The placement puts the occupancy map and the count state in the west region
and the two west channels, beside the macro rows. The visible lists, the
accumulate registers and the ingress fill the band, and the trigger
evaluation, the trigger FIFO and the configuration registers take the east
region, as the map below shows with each register coloured by its module.

.. image:: ../runs/img/obe_slice_modules.png
   :width: 70%

The occupancy map is purple, the visible lists orange, the accumulate
registers yellow, the ingress green, the trigger evaluation cyan, the trigger
FIFO magenta and the configuration registers red.

We keep room for the ECO beside the accumulate loop. Within 10 um of the
accumulate registers' centre, in x and in y, 198 um2 are free, where the ECO's
200 cells need about 30 um2 (0.15 um2 a cell) and the check asks for twice
that.

In the 1.15 GHz grade the macro columns stand flush with the core's east
edge, with the same pitch, rows and orientations:

======== ======== ============= ================================ ========
Row      Orient   Instruments   x (um)                           y (um)
======== ======== ============= ================================ ========
north    R0       4, 5, 6, 7    66.044, 87.644, 109.244, 130.844 62.784
south    MX       0, 1, 2, 3    66.044, 87.644, 109.244, 130.844 1.08
======== ======== ============= ================================ ========

West of the first column then lies 65 um of rows, which the occupancy map
fills alone, and the last column ends 0.44 um inside the core. The level
pipe, the trigger logic and the configuration registers take the channels
between the columns and the band. The base's layout put the map in the
west region and the first two channels, so that its own wires crossed the
columns through the band, and that was most of the global route overflow
there (run record "Grade slice, global route overflow at its cause").

Pins
~~~~

======================================== ======== ===================================
Ports                                    Edge     Place
======================================== ======== ===================================
``op_*``, ``cfg_*``                      west     along the band, M4
``trig_*``                               east     along the band, M4
``clk``, ``rst_n``, ``scan_en``,         south    12 um around the middle of the edge, M5
``test_mode``, ``scan_in``, ``scan_out``
======================================== ======== ===================================

Pins are placed twice. The floorplan places them by wire length within their
ranges, and they are placed again after the scan chains are stitched, so that
each scan port moves to its chain's end and every pin to its cells.

Power grid
~~~~~~~~~~

The grid is M1 and M2 rails on every row pair and vertical M5 straps 0.216 um
wide, VSS and VDD 0.072 um apart, at a pitch of 5.4 um. Each macro is shifted
onto the strap lattice so that two pairs cross it 1.23 um clear of its edges,
which gives 0.43 um of VDD M5 over every macro against the specification's
0.36 um. The straps are joined to the macros' M4 supply bars under them and to
the rails by stacked vias. The straps are the slice's supply pins. The top
lands on them from M8 at the points listed under the top's grid below.

Scan
~~~~

Every flip-flop is swapped for its ``SDFHx*`` twin after the floorplan (8,691
flops, none left plain). The slice has no synchronizer. After global placement
the flops are cut into four stripes of equal count from west to east, one for
each chain. Inside a stripe the chain runs north through the west half and
back south through the east half, so that both ends lie near the scan ports on
the south edge. The chains hold 2,172 and 2,173 flops, all on ``clk``. Once
the clock tree stands, the chains are stitched again leaf by leaf, and each
chain ends on the flop nearest its own ``scan_out`` pin, whichever stripe
holds it. A flop taken from another chain is replaced there by this chain's
flop nearest to it, so the lengths stay as they were (2,145 to 2,167). Each
``scan_out`` is driven by a buffer at its chain's last flop, and ``scan_en``
reaches every scan flop and clock gate through its own buffer tree.

The chain ends pass straight to top ports, so the slice budgets them at
550 ps outside in the functional mode, where every other output has 400 ps.
The top's budget of 470 ps comes after the top's wire and buffers (52 ps on
the release 1.2.1 top) and counts from the mean clock arrival over every
register of the block, about 28 ps before the slice's own mean.

Top level
---------

Outline
~~~~~~~

The columns from west to east follow the specification's plan. The slices set
the height.

================================================================ ==========
West to east                                                     Width um
================================================================ ==========
parser, against the west edge                                    20
table, two mirrored pairs 2 x (2 x 20.33 + 14), 4 um between     113.3
dispatcher, west edge of the slice array                         20
slice array, 2 x 140.72 + 10                                     291.4
trigger merge, east edge                                         15
core width, on whole sites                                       459.81
================================================================ ==========

The core is 220.05 um tall: the 15 um south strip and two slice rows of 97.47
um with a 10 um channel, rounded up to whole rows. With 1.08 um around the core
the die is 461.97 by 222.21 um, an aspect ratio of 2.08.

Macros and slices
~~~~~~~~~~~~~~~~~

============================ ======== ============== ================
Instance                     Orient   x (um)         y (um)
============================ ======== ============== ================
table bank 0                 MY       21.08          35.28
table bank 1                 R0       55.41          35.28
table bank 2                 MY       79.74          35.28
table bank 3                 R0       114.07         35.28
``u_slice0``                 MX       154.37         16.07
``u_slice1``                 R0       154.37         123.50
``u_slice2``                 MX       305.09         16.07
``u_slice3``                 R0       305.09         123.50
============================ ======== ============== ================

Each pair of table banks faces its pins into a 14 um channel, where the two
banks' read, write and forming logic is placed. The banks are centred on the
height of the slice array, so the south strip stays free of macros. The slices
stand as a two by two array with 10 um channels. The south row is mirrored, so
the clock and scan pins of all four slices face the channel between the rows,
where the clock trunk branches.

The positions above come from the sizes, and each macro is then moved down
and west by less than one track pitch, so that its M4 pins lie on M4 tracks
and its M5 pins on M5 tracks. The router reaches a macro pin only on a track.

.. image:: ../runs/img/aboyne_obe_modules.png
   :width: 90%

In the placement the parser's registers (blue) stand along the west edge and
at its south end, the table's (cyan) in the pair channels and below the banks,
the dispatcher's (green) in its column west of the slices, and the trigger
merge's (yellow) on the east edge and in the channel between the east slices.
The register port (purple) takes the channel between the slice rows and the
south strip.

Pins
~~~~

============================================ ======== ========================================
Ports                                        Edge     Place
============================================ ======== ========================================
``clk``                                      south    within 6 um of the southwest corner
``feed_tvalid``, ``feed_tready``             west     the south end of the west edge
``feed_tdata``                               west     the rest of the west edge
``trig_*``                                   east     40 um around the channel between the
                                                      east slices
``rst_n``, ``reg_*``, ``scan_en``,           south    from the clock pin to the east end of
``test_mode``, ``scan_in``, ``scan_out``              the slice array
============================================ ======== ========================================

The feed handshake sits at the south end of the west edge because the core
reset, which enters on the south edge, forces ``feed_tready`` low through
logic alone (run record "Top, reset paths to the handshake outputs").

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The top's own cells have M1 and M2 rails and the same M5 straps as the slice.
The table banks' M4 supply bars are joined to the M5 straps that cross them.
Above that lies the mesh of the specification.

* M8 straps run east to west, 2.0 um wide, VDD and VSS alternating. Each net
  repeats every 6.322 um, which divides the period of a slice row and its
  channel (107.47 um) into 17 and stays under the 6.4 um that the slice's
  straps allow between landings. A VDD strap runs through the middle of every
  slice, so mirrored and upright slices see the same landings.
* M9 straps run north to south, 2.0 um wide, in VDD and VSS pairs 3 um apart
  (VDD to the west), one pair under every bump column and one halfway between.
* Stacked vias join M8 to M9, and M8 to the M5 straps of the top, the table
  banks and the slices. A landing on a slice strap has 75 cuts at each of V5
  and V6 and 78 at V7.
* Bumps stand on a 20 um pitch from 10 um inside the west and south edges, 23
  columns by 11 rows. The bump in column ``i`` and row ``j`` is VDD when
  ``i + j`` is even. It feeds the M9 strap of its net 1.5 um west of a VDD bump
  or east of a VSS bump.

The grid stage writes the sign-off feed points of both levels. The slice is
fed at the landings on its 26 VDD and 26 VSS M5 straps, 15 along each VDD
strap and 16 along each VSS strap, given in the frame of an upright slice
(``build/aboyne_obe/pdn/slice_sources.toml``). The top is fed at its 253
bumps (``build/aboyne_obe/pdn/bump_sources.toml``).

Scan
~~~~

Chains 0 to 15 pass through the slices, with buffers only at the boundary.
The layout steps time ``scan_out[15:0]`` with 70 ps more than the top's
constraints give, because flat timing counts their budget from a register in
a slice, so the top buffers the wire from each slice pin to its port.
The top's 5,345 flops, all but the four reset synchronizer flops and the two
that hold the register front's copy of the core's done flag (both cleared
asynchronously), are swapped and stitched as in the slice into seven chains
on ``clk`` (chains 16 to 22, 736 to 762 flops in the base and 746 to 756 in
the grade once restitched by clock leaf) and one chain of 83 flops on
``reg_clk`` (chain 23). No chain ends on the first stage of a synchronizer.

Spare cells
-----------

Both levels hold spare cells in the base layers, so that a later logic fix
can be made by changing metal and vias alone. The stage ``spares`` places
them after global placement, before scan stitching, and the spare flops then
join the chains and the clock tree like any other flop.

Each cluster holds 16 cells. We picked the kinds that a small fix usually
needs, with two of the cheapest ones because fixes most often need an extra
inversion or a two-input gate. The kit has no multiplexer, so AO22 (or AOI22)
with an inverter stands in for one.

============ ======================== ===== ==========================================
Kind         Cell                     Count Typical use
============ ======================== ===== ==========================================
inverter     ``INVx1_ASAP7_75t_R``    2     polarity, the select of a multiplexer
buffer       ``BUFx2_ASAP7_75t_R``    1     a split load, a longer wire
NAND2, NOR2  ``NAND2x1``, ``NOR2x1``  2 + 2 decode terms, enables
AOI21, OAI21 ``AOI21x1``, ``OAI21x1`` 1 + 1 set and clear terms of a flag
AOI22, AO22  ``AOI22x1``, ``AO22x1``  1 + 1 a two-way multiplexer
XOR2, XNOR2  ``XOR2x1``, ``XNOR2x1``  1 + 1 compares, parity
hold delay   ``HB1xp67_ASAP7_75t_R``  1     a hold fix without a new cell
scan flop    ``SDFHx1_ASAP7_75t_R``   1     a new state bit, on the nearest clock leaf
tie low      ``TIELOx1_ASAP7_75t_R``  1     holds every spare input of the cluster
============ ======================== ===== ==========================================

All spares are RVT, like most of the logic, because their leakage is paid
for as long as they stay unused. Every input of a cluster is tied to its own
tie cell (net ``spare_NN_low``) and every output is left open. Spares are
placed FIRM and marked dont_touch, so that no later repair moves, resizes or
removes them. The flops stay free until the tree is built, because the tree
builder stops on a dont_touch sink, and are held from then on.

The clusters stand on a grid over the core and beside the logic where fixes
are most likely. Each point moves to the nearest spot clear of the macros
and their halo. Instances are named ``spare_NN_kind_k``.

============== ===== =================================================================================== ======== =====
Level          Grid  Extra clusters                                                                      Clusters Cells
============== ===== =================================================================================== ======== =====
``obe_slice``  5 x 3 3 at the accumulate loop, 2 at the register block, 2 at trigger evaluation          22       352
``aboyne_obe`` 4 x 2 2 at the parser, 2 at the dispatcher, 2 at the register port (flops on ``reg_clk``) 14       224
============== ===== =================================================================================== ======== =====

That is 1.3% of the slice's placed cells and 1.8% of the top's, within the
1% to 2% that we aimed for. At the top the logic lies in strips between the
macros and the slices, so the grid is coarse, and a point that lands within
30 um of another cluster is dropped. In the slice the grid points keep 4 um
off the macros, whose west edges carry all the pins, and out of the band in
front of macro columns 0 and 1, where the global route overflows (run record
"Slice, global route overflow"). The cluster list with
coordinates is written to ``spares/clusters.txt`` of each level's build.

Checks
------

``flow/check_floorplan.tcl`` holds the placed database of a level and its
settings to these targets and runs in CI after the slice's placement. It
checks the utilization (54% within 3 points, slice only), that every macro is
fixed inside the core in its designed orientation, the halos, the pin
channels, the room for the ECO, the pin edges, the routing layers (M5 at most
in the slice, M7 at the top), the scan swap and the chains (count, balance,
every scan flop on exactly one chain, one clock for each chain, no chain
ending on a synchronizer's first stage). A deliberately bad floorplan in
``tests/cases`` and a chain broken on purpose show that it fails.
