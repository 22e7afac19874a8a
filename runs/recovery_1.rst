Power and area recovery
=======================

Release 1.0.1 signed off all four levels, but its cells were spent loosely.
Both levels were laid out in LVT with RVT barred, the top repaired hold with
16 ps to spare and 8 ps more at its scan inputs, and sign-off counted
131,527 placed cells against the specification's estimate of about 112,000.
This record divides those cells by origin, finds the cause of each large
class and gives the layouts of release 1.1, which change no RTL, no
constraint, no clock tree target and no testbench file.

Where the cells went in release 1.0.1
-------------------------------------

``make check-cell-origin`` reads each level's stage databases, gives every
added cell to the stage whose database first holds it and to the kind that
its name tells, and fails unless its total equals sign-off's
``placed_cells``. Its bad case (a count one too high, and a cell of no known
kind) fails as it must. On the routed layouts of release 1.0.1 (the build of
the seventh sign-off runs, ``6fe15d4``) it gave:

===================================================== ========= ========= =========
Origin                                                obe_slice aboyne_obe whole block
===================================================== ========= ========= =========
synthesized, as mapped or resized by repair             15,794     4,899    68,075
scan-replaced flops                                      8,588     4,323    38,675
clock gates                                                 98        53       445
clock tree buffers                                         829       597     3,913
port buffers                                               198       295     1,087
scan output buffers                                          4         7        23
hold buffers                                               855     3,451     6,871
setup repair buffers                                       175        71       771
placement's repair buffers (``rebuffer*``)               1,203     1,891     6,703
slew and load repair buffers (``load_slew*``)               17     3,518     3,586
long-wire repeaters                                          0        37        37
rebuilt logic (``remap*``)                                 212       417     1,265
tie cells                                                   18         4        76
total (sign-off's placed_cells)                         27,991    19,563   131,527
===================================================== ========= ========= =========

Every cell was LVT or SLVT (98.1% LVT in the slice, 95.0% at the top). Logic
leakage, standard cells without macros, read 487.9 uW (slice) and 347.1 uW
(top) at SS, and 29.2 uW and 23.9 uW at FF. The FF libraries are
characterized at a lower temperature than SS, so FF leaks less. The check
takes the timer's default activity, and its SS totals lie 4 to 5% below
sign-off's, which uses the workload's. The slice's timing model carries no
leakage, so the top's figures leave the slices out.

Causes and fixes
----------------

Three classes stood out at the top. The 3,518 ``load_slew`` buffers came
from the global route step's repair, which reported 2,732 nets "into or over
blocks that need sharper edges". This is the router tool's cure against
noise from switching neighbours. No sign-off check and no limit of the
specification asks for it, so the layout hooks turn it off in every stage
that repairs (``repair_limits_only`` in ``tools/pnr_hooks.tcl``). Slew,
capacitance and fanout repair stay.

The 1,891 ``rebuffer`` cells at the top, and 1,203 in the slice, came from
timing-driven global placement, which buffers on estimated wires before the
tree and keeps the buffers. Placement now keeps no resizing
(``-keep_resize_below_overflow 0``), and the repairs after stitching and
after the tree buffer only what a limit or a path needs.

Hold repair padded ends that met the margin as well as those that missed
it. At the top's global route step one end was under the margin and 1,208
buffers went in. Hold repair now treats only the ends that miss the margin,
and it may take the RVT delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform's ``*xp*`` pattern bars from every other repair. One delay cell
then does what two or three BUFx2 did.

The margins follow measurements. ``make check-port-hold`` times every top
port and slice pin at FF in the top alone and in flat timing. On the 1.0.1
layouts flat timing read no pin more than 4.3 ps worse than the top alone
(``scan_in[9]``, through the slice's ``scan_in[1]``, whose FF view reads its
check optimistic), and every other port within 0.6 ps. The 15 ps that set
the old 8 ps scan margin came from an earlier layout and did not reproduce.
Inside each level flat timing read the same hold as the level alone. The
remaining difference is between the global route step and sign-off:

=============== ======================== ========================= ==========
Level           Release 1.0.1            First layout with RVT     Margin now
=============== ======================== ========================= ==========
slice           14.0 to 12.6 ps (1.4)    5.4 to 2.0 ps (3.4)       6 ps
top             16.0 to 14.9 ps (1.1)    5.3 to 1.0 ps (4.3)       5 ps
top core inputs 4.3 ps flat difference   16.9 ps flat difference   +19 ps
=============== ======================== ========================= ==========

Leakage recovery comes before hold repair. After the tree and setup repair,
``repair_timing -recover_power 100`` gives the slack beyond a margin to
leakage, mostly by moving cells to RVT and to smaller sizes. Short paths are
thus first slowed by RVT cells, and hold repair then treats what is left.
The global route step does the same after its setup repair. The margins are
30 ps on placed wires (global routing cost the slice up to 57 ps before
repair) and 10 ps (slice) and 15 ps (top) on global routes. They come from
release 1.0.1, where sign-off read setup about 12 ps (slice) and 10 ps (top)
better than the global route step, and flat timing read the slice's paths
13.4 ps worse than the slice alone. The clock trees stay LVT, since the
insertion limit of 595 ps leaves no room for slower buffers.

Trial layouts
-------------

Each idea was judged at global route on both levels before the next. The
top's global route step gave, in placed cells and hold buffers (the scan
inputs took 14 ps more hold in the first three rows, 6 ps in the last):

=================================================== ============ ============
Layout                                              top cells    top hold
=================================================== ============ ============
release 1.0.1 (routed)                              19,563       3,451
RVT, recovery, noise cures off, margin 5 ps         14,918       2,096
and hold repair of missed ends only                 13,648       817
and no placement buffering                          12,998       828
and delay cells for hold, scan margin 6 ps          12,545       473
=================================================== ============ ============

The slice came to 27,515 placed cells, 524 fewer than before, with 108 hold
buffers. Its buffering by the repairs after stitching (``load_slew``,
``max_cap``, ``rebuffer``, about 1,600 cells) took over most of what
placement's had done, because the slice's many wide selects and enables
need buffer trees for slew and load whichever step builds them.

The first layout with RVT and margins of 5 ps showed a slice hold miss at
global route (-15.8 ps on a scan hop whose capture leaf was rerouted after
hold repair). The global route step now repairs hold once more on the
rerouted nets.

The first whole run of these layouts (clean clone of ``81f2f10``) passed
every check of the slices and every check of the tops but ``rebuilt`` (the
committed views were those of release 1.0.1), and flat timing read hold at
FF -2.5 ps from ``feed_tvalid``. The port hold check on that run read every
input on the core clock 16.7 to 16.9 ps worse in flat timing than in the top
alone: flat timing counts their budgets from the mean arrival over the
slices' registers too, and the new top's tree sat further from that mean.
Those inputs now take 19 ps more hold in the layout steps, in place of the
6 ps at the scan inputs alone, and the views were renewed.

Release runs
------------

A clean clone of ``8432e61``, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` in about 45 minutes::

  SIGNOFF PASS obe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aboyne_obe: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS obe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aboyne_obe_eco: 31 passed; not applicable: antenna, faults, record
  signoff: 26 passed, 1 failed

The failed step is ``check-clamp-reserve``, the listed miss. ``make signoff
SIGNOFF_FLAGS=--release`` on the same layouts (``fb3bf24``, documents only
since ``8432e61``) gave SIGNOFF PASS at all four levels with the release bars
(obe_slice 29, aboyne_obe 31, obe_slice_eco 30, aboyne_obe_eco 32 passed).

=============================== ============= ============= ============= =============
Figure                          slice         top           ECO slice     ECO top
=============================== ============= ============= ============= =============
setup slack, SS                 +35.8 ps      +18.1 ps      +27.3 ps      +18.1 ps
hold slack, FF                  +2.0 ps       +3.9 ps       +2.7 ps       +3.9 ps
placed cells                    27,507        12,697        27,630        12,697
cell area                       5,188 um2     2,433 um2     5,203 um2     2,433 um2
workload power, SS (estimate)   82.58 mW      372.10 mW     82.56 mW      371.98 mW
mutants                         30/30, 20/20  29/30, 20/20  30/30, 20/20  29/30, 20/20
=============================== ============= ============= ============= =============

Flat timing read setup +26.3 ps and hold +5.0 ps (ECO +18.5 ps and
+5.0 ps), clock insertion 529.9 ps at SS with 66.8 ps of skew, SLVT 6.0%
(ECO 6.3%) and IR drop 1.80% + 0.68% on VDD. The ECO stage ran unchanged on
the new base slice. It added 124 cells and moved none, removed one, and gave
23 base cells their SLVT twins (its script swaps LVT or RVT cells to SLVT).
The cell origin tables of both releases are in ``runs/cell_origin_1.0.1.txt``
and ``runs/cell_origin_1.1.txt``:

================================ =========== =========== =========== ===========
Figure                           slice 1.0.1 slice 1.1   top 1.0.1   top 1.1
================================ =========== =========== =========== ===========
placed cells                     27,991      27,507      19,563      12,697
hold buffers                     855         108         3,451       565
slew and load repair buffers     1,220       733         5,409       719
logic leakage at SS              487.9 uW    253.5 uW    347.1 uW    71.2 uW
logic leakage at FF              29.2 uW     21.4 uW     23.9 uW     5.2 uW
================================ =========== =========== =========== ===========

Two aims were missed. The block holds 122,725 placed cells, above the aim of
120,000. The slice's logic leakage fell by 48% at SS and 27% at FF, short of
half, because setup repair on global routes moved 1,791 cells to SLVT, and
these give 57% of its logic leakage at SS. A recovery from SLVT to LVT on
the routed layout was not tried.
