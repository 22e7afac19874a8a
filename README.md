# Aboyne-OBE

Aboyne-OBE is the order book engine of one exchange feed, built in the ASAP7
kit for 1.06 GHz. It takes one normalized message per 256-bit AXI4-Stream
word, keeps 8,192 live orders in an order table of four 2048x39 macros, and
keeps the price ladders of 32 instruments in four copies of the hardened
book slice `obe_slice`, each with eight 128x64 register-file macros. Each
slice keeps the best four levels of every book in flops and sends a 64-bit
trigger record whenever a programmed spread, imbalance or crossing condition
becomes true. Thresholds load through a 32-bit register port on its own clock.

![Routed top level](runs/img/aboyne_obe_routed.png)

The routed top with power straps and wires hidden: the order table's four
macros on the west, the four slices as a 2x2 array with their channels, the
feed pins on the west edge, the trigger pins on the east and the register
port on the south. `runs/img` has the slice's routed picture and a clock
view of each level.

## Status

**Release 1.2.1.** Three revisions are built and signed off: the base, the
ECO revision with the quantity clamp, and the second ECO revision, in which
`SLICE_STATUS.CLAMPED` is write-one-to-clear and which is made in metal only
on the routed first ECO slice from spare cells that the base layout holds.
This fix release closes flat timing over both levels in all three revisions
at its cause, returns the top's hold margin to 5 ps with a hold repair on
the routed top, and recovers the slice's leakage on its routed wires (run
record runs/release_1_2_1.rst). One `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of `aedcdd1` gave SIGNOFF PASS at all six levels
(`obe_slice`, `aboyne_obe`, `obe_slice_eco`, `aboyne_obe_eco`,
`obe_slice_eco2`, `aboyne_obe_eco2`; figures in runs/signoff.csv) and
every own check passed but the listed clamp reserve (the run counted `signoff: 43 passed, 1 failed`). Sign-off with `--release` on the same layouts, each level in a run of its own against that record, gave SIGNOFF PASS at all six levels with the release bars. `make handoff` built the hand-off of all three revisions from that build (`handoff: PASS`, 96 files for each).

| Target (the specification's) | Limit | Base revision | ECO revision | Second ECO revision |
|---|---|---|---|---|
| core clock, slice | setup and hold slack >= 0 | +29.3 ps setup (SS), +3.9 ps hold (FF) | +17.8 ps, +3.1 ps | +16.6 ps, +3.0 ps |
| core clock, top | setup and hold slack >= 0 | +44.0 ps setup, +4.8 ps hold | +44.0 ps, +4.8 ps | +44.0 ps, +4.8 ps |
| core clock, flat over both levels | slack >= 0 | +18.7 ps setup (a path inside slice 0), +4.6 ps hold; chain ends to ports +39.4 ps | +10.3 ps, +3.1 ps; chain ends +38.5 ps | +1.1 ps (a register file read into `acc_result[13]`), +2.7 ps; chain ends +35.1 ps |
| throughput, latency | 1,000 per 1,000 cycles, at most 18 cycles | 1,000, 16 | 1,000, 16 | 1,000, 16 |
| cells, slice (estimate) | about 24,000 | 27,668 placed (352 spares), 24,850 synthesized | 27,794 placed | 27,794 placed, 24,563 synthesized |
| cells, whole block (estimate) | about 112,000 | 123,553 placed (1,632 spares), 109,210 synthesized | | |
| ECO size | at most 200 cells added or moved per slice | | 127 added + 0 moved; 1 removed, 225 SLVT twins in place | 0 added, moved, removed or resized; 11 spares wired |
| rerouted nets | within the stage's goal | | 305 (goal 320) | 27 (goal 50) |
| frozen objects | macros, clock tree, placement outside the change | | slice and top pass | slice: base layers, clock tree, placement pass; top: DEF and netlist equal to the first ECO top's |
| equivalence | routed netlist equal to the RTL | | proved | proved, and the patched netlist before routing |
| SLVT share | at most 32% | 2.5% (slice 2.6%, top 1.6%) | | |
| slice utilization | 54% | 53.42% planned at the floorplan, without spares; the spares add 40.4 um2, 0.31% of the core, so 53.73% with them | same floorplan | same floorplan |
| channels between slices | at most 10 um | 9.996 um | same floorplan | same floorplan |
| clock insertion and skew over the block | at most 595 ps, 100 ps | flat check passes: insertion 537.1 ps, skew 63.5 ps at SS; 328.7 ps, 40.4 ps at FF | | |
| static IR drop | 1% slice, 2% top, 3% in all | 0.68% + 1.80% = 2.48% (VDD) | as base | as base |
| mutants | 85% all, 70% control | slice 30/30, 20/20; top 29/30, 20/20 | as base | slice 30/30, 20/20; top 29/30, 20/20 |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |

Spare cells: 22 clusters of 16 in the slice (352 cells, 1.3% of its placed
cells) and 14 in the top (224, 1.8%), placed after global placement, inputs
tied low, held against every repair (doc/floorplan.rst, "Spare cells").

### Release 1.2 against 1.2.1

| Figure | 1.2 | 1.2.1 |
|---|---|---|
| flat setup at SS, base / ECO / second ECO | +8.0 / -10.8 / -13.8 ps | +18.7 / +10.3 / +1.1 ps |
| flat setup from a slice's chain end to its port, same order | +8.0 / -10.8 / -13.8 ps | +39.4 / +38.5 / +35.1 ps |
| flat hold at FF, same order | +1.9 / +2.5 / +5.3 ps | +4.6 / +3.1 / +2.7 ps |
| top hold margin in the layout steps | 12 ps | 5 ps, and 4 ps on the routed wires |
| top hold buffers | 452 | 497 (none from the routed repair) |
| top placed cells | 12,853 | 12,881 |
| slice SLVT cells (share) | 2,695 (9.8%) | 708 (2.6%) |
| slice logic leakage at SS, FF | 308.1 uW, 27.6 uW | 201.0 uW, 14.1 uW |
| slice placed cells, spares apart | 27,263 | 27,316 |

The cause of each and the fix are in runs/release_1_2_1.rst. The flat misses
came from a slice's chain end that passes straight to a top port: the slice
budgeted it at 400 ps, the top at 470 ps after a 213 ps wire, and flat timing
counts that budget from a register in a slice, whose shared clock path moved
with the revision. Release 1.2's cell origin table and worst flat paths are
in runs/cell_origin_1.2.txt and runs/flat_paths_1.2.txt, those of 1.2.1 in
runs/cell_origin_1.2.1.txt and runs/flat_paths_1.2.1.txt.

### Release 1.0.1 against 1.1

Cells, thresholds and leakage come from `make check-cell-origin`
(runs/cell_origin_1.0.1.txt and runs/cell_origin_1.1.txt), whose totals
equal sign-off's placed cells. Logic leakage counts standard cells without
macros, at the timer's default activity. Workload power and slack are
sign-off's. The top's figures leave the slices out, since the slice's timing
model carries no leakage.

| Figure | slice 1.0.1 | slice 1.1 | top 1.0.1 | top 1.1 |
|---|---|---|---|---|
| placed cells | 27,991 | 27,507 | 19,563 | 12,697 |
| hold buffers | 855 | 108 | 3,451 | 565 |
| cells RVT / LVT / SLVT | 0 / 98.1 / 1.9% | 80.9 / 12.6 / 6.5% | 0 / 95.0 / 5.0% | 88.8 / 9.5 / 1.7% |
| logic leakage, SS | 487.9 uW | 253.5 uW (-48%) | 347.1 uW | 71.2 uW (-79%) |
| logic leakage, FF | 29.2 uW | 21.4 uW (-27%) | 23.9 uW | 5.2 uW (-78%) |
| workload power, SS (estimate) | 83.03 mW | 82.58 mW | 374.93 mW | 372.10 mW |
| setup slack, SS | +25.8 ps | +35.8 ps | +40.4 ps | +18.1 ps |
| hold slack, FF | +12.6 ps | +2.0 ps | +14.9 ps | +3.9 ps |

Over the whole block, placed cells fell from 131,527 to 122,725 and hold
buffers from 6,871 to 997.

Figures that rest on the macros' typical-only Liberty views (the register
files' and the table macros' timing and power) are estimates. Bench,
coverage and mutant figures of the ECO revision come from its own sign-off
configurations on the patched tree (`make eco-tree`). Flat, SLVT, clock,
IR-split and scan figures come from the project's own checks on the same
layouts, which `make signoff` runs after the sign-off runs.

## What is open

- The base's clamp reserve taken from a trial netlist (`make
  check-clamp-reserve`) still fails: synthesis maps the trial afresh and
  reads it faster than the base. It stays as a listed miss in
  `signoff/pending`. `make check-clamp-eco` measures the clamp on the routed
  ECO instead and passes.
- Flat timing of the second ECO revision passes with only +1.1 ps, on a
  register file read into `acc_result[13]` in slice 0. The first ECO's clamp
  logic ends that path (+10.3 ps flat), and the metal-only stage's new
  wires and loads cost it 9.2 ps more, though none of its cells change.
- The routed hold repair of the top (`holdfix-top`) added no buffer on the
  release layout, which the flow read at +4.7 ps against its 4 ps margin;
  it was seen to repair and reroute only on the release 1.2 top with a
  margin of 15 ps (56 buffers, no router violation). The top holds 497 hold
  buffers, against 452 in release 1.2: the 12 ps margin had cost few, and
  the chains' new ends add hops across clock leaves.
- Sign-off's own top run read `scan_out[10]` of release 1.2 at +48.5 ps,
  where the project's top-alone session read +14.1 ps on the same layout
  and views. The layout margins rest on the project's sessions, whose
  difference to flat timing the port setup check measures; the 34 ps gap was
  not explained.
- The slice's global route step still sets most SLVT cells (10.6% of the
  slice after it, 2.6% after the routed recovery), because its estimate in
  the overflowed band in front of macro columns 0 and 1 reads setup far
  worse than the routed wires. Aiming the tree stage's repair at the
  recovery margin kept that recovery, but did not lower the count at global
  route on the release layout (10.8% without it).
- The second ECO's route uses M2 to M5. On M2 to M4 alone, which would have
  kept M5 and V4, the band in front of macro columns 0 and 1 had no free
  track for the clear's decode, and where neighbours were released the
  router moved old M5 vias (runs/eco2_metal.rst, four routes tried). Every
  base layer, cell and fill cell is kept; the masks that change are M1 (via
  landings) to M5 and V1 to V4.
- Rerouted nets exceed the stages' own lists: the held-wire route releases
  a held neighbour where its wires shut in a new pin or a marker of the
  route names it. The goals bound the whole (305 of 320 in the first ECO,
  27 of 50 in the second).
- The slice's global route still overflows in the band in front of macro
  columns 0 and 1, on M2 and M4. Detailed routing ends with no violation.
  No fix at the cause was found: padding moved the overflow east
  (runs/slice_congestion.rst). Spares keep out of that band.
- The flow-control checkers and the second revision's CLAMPED checker run
  in the project's own build of the bench (`make check-flow-asserts`, `-eco`,
  `make check-clear-asserts-eco2`), because sign-off counts a bind in the
  bench as a reach inside the design. Sign-off's bench, coverage and mutant
  runs don't include them; a bench that let the clear win passes at the
  ports and fails only the checker.
- Sign-off judges the ECO tops' ports, netlist, clock tree and logic from
  the previous revision's top netlist; placement, wires, pins and outline
  are held by `make check-top-frozen` and `check-top-frozen-eco2`, which
  compare the DEF byte for byte.
- Placed cells over the block (123,553) are above the aim of 120,000 and the
  specification's estimate of about 112,000 (synthesis maps 109,210 cells).
- One mutant survives at the top in every revision (the initialization
  sweep's order, which the interface leaves free). A mutant draw with seed 2
  is known to leave a case untested; the base bench is locked, and that
  draw was not rerun.
- Figures that rest on the macros' typical-only Liberty views (timing and
  power through the register files and the table macros) are estimates.

## Documents

- `doc/spec.rst`: the specification, with budgets, clocking, power and DFT
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/slice.rst`: the slice pipeline as built
- `doc/floorplan.rst`: both floorplans as built
- `doc/models.rst`: the Murphi models of the order table and the slice pipeline
- `doc/verification.rst`: the testbench and what each run checks
- `doc/design_review.rst`: the review findings, their fixes and covering runs
- `doc/eco.rst`: both ECO revisions, their patches, layout stages and proofs
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something

## Rebuilding and signing off

Everything is rebuilt from the repository; `build/` starts empty.

- `make signoff SIGNOFF_FLAGS=--record` lays out both levels of the base
  revision, builds the patched trees, the first ECO stage on the routed base
  slice, the metal-only second ECO on the first ECO slice, and the tops with
  their slices, then runs the whole sign-off of all six levels in three
  lanes side by side (each slice before its top), writes the figures to
  runs/signoff.csv and runs the own checks of every revision with their bad
  cases. It ends with one count of passed and failed steps. It took 73
  minutes on 15 cores with `SIGNOFF_JOBS=4` for release 1.2.1.
- `make signoff SIGNOFF_FLAGS=--release` repeats the runs with the release
  bars, which compare the figures with that record, and then `make handoff`
  collects the hand-off of both revisions.
- `make signoff-base` and `make signoff-eco` run one revision's part alone.
- `make eco2-tree`, `make synth-slice-eco2`, `make eco2-slice` and `make eco2-top` build the second ECO revision; `make handoff-eco2` collects its hand-off.
- The top's LEF and Liberty of all three revisions are committed in `views/` and
  sign-off's `rebuilt` check compares them with the views just built.

## Tools and commands

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, OpenROAD
for pictures, Verilator, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): bench and mutants, the second ECO revision's bench, the slice's flow through global placement with its checks and equivalence, the scan, four-state and flow-control simulations, early constraint checks of both levels |
| `make synth` | synthesis of the slice and the top |
| `make place-slice`, `make place-top` | layout through global placement with scan |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | all three revisions to GDS, the whole sign-off run of all six levels, and the own checks of each with their bad cases |
| `make signoff SIGNOFF_FLAGS=--release` | the same with sign-off's release bars (after a `--record` run) |
| `make handoff` | for each revision, in `build/handoff/base` and `build/handoff/eco`: each level's GDS, DEF, database, netlist, LEF, Liberty and SPEF for SS, TT and FF, its constraints, and its sign-off report with timing and IR reports |
| `make eco-tree`, `make synth-slice-eco` | the ECO revision's sources (base with `eco/*.patch`) and its synthesis |
| `make eco-slice`, `make eco-top` | the ECO stage on the routed base slice, and the top with the ECO slice |
| `make signoff-base`, `make signoff-eco` | one revision's part of `make signoff` (`SIGNOFF_FLAGS` as for it) |
| `make handoff-eco` | the ECO revision's hand-off alone |
| `make checks-layout`, `make check-scan-top`, `make check-xprop` | the own checks on the routed levels |
| `make check-flow-asserts`, `make check-flow-asserts-eco` | every bench run with the flow-control checkers bound into each slice |
| `make eco-rerouted`, `make eco2-rerouted` | each ECO slice's rerouted nets against the wiring it started from |
| `make find-slice-eco2`, `make spare-patch-slice-eco2`, `make equiv-spare-eco2` | the second ECO's change finder, spare patch and its proof before routing |
| `make check-port-setup`, `make check-flat-excerpt` | setup by port with the pass-through table, and the worst flat paths of a revision in a few figures |
| `make check-clear-asserts-eco2` | the second revision's bench with the CLAMPED next-state checker and its hit counts |
| `make recover-slice`, `make holdfix-top` | the slice's leakage recovery and the top's hold repair, each on routed wires |
| `make congestion-map-slice` | the slice's global route overflow by region and layer, and its picture |
| `make picture-routed-slice`, `make picture-routed-top` | the routed pictures in `runs/img` |

`build/` is a scratch folder; nothing under it is committed.
