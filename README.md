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

**Release 1.1.** All four levels, `obe_slice`, `aboyne_obe`,
`obe_slice_eco` and `aboyne_obe_eco`, give SIGNOFF PASS in one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of `8432e61` (run record
runs/recovery_1.rst, figures in runs/signoff.csv). The own checks pass but
the listed clamp reserve miss below (`signoff: 26 passed, 1 failed`).
`make signoff SIGNOFF_FLAGS=--release` on the same layouts, at `fb3bf24`,
gave SIGNOFF PASS at all four levels with the release bars. Release 1.1
changes no RTL, constraint, clock tree target or testbench file. Its layouts
admit RVT, give spare setup slack to leakage before hold repair, and leave
out the buffers that no limit asked for.

| Target (the specification's) | Limit | Base revision | ECO revision |
|---|---|---|---|
| core clock, slice | setup and hold slack >= 0 | +35.8 ps setup (SS), +2.0 ps hold (FF) | +27.3 ps setup, +2.7 ps hold |
| core clock, top | setup and hold slack >= 0 | +18.1 ps setup, +3.9 ps hold | +18.1 ps setup, +3.9 ps hold |
| core clock, flat over both levels | slack >= 0 | +26.3 ps setup, +5.0 ps hold | +18.5 ps setup, +5.0 ps hold |
| throughput | 1,000 messages per 1,000 cycles | 1,000 | 1,000 |
| message-to-trigger latency | at most 18 cycles | 16 | 16 |
| cells, slice (estimate) | about 24,000 | 27,507 placed, 24,850 synthesized | 27,630 placed, 24,700 synthesized |
| cells, whole block (estimate) | about 112,000 | 122,725 placed, 109,210 synthesized | 123,217 placed |
| ECO size | at most 200 cells added or moved per slice | | 124 added + 0 moved = 124; 1 removed, 23 resized in place (SLVT twins) |
| ECO frozen objects | macros, clock tree, placement outside the change | | slice: frozen passes; top: frozen (netlist) passes, DEF equal to the base's |
| ECO equivalence | routed netlist equal to the patched RTL | | proved (sign-off equiv and rtl, `make equiv-slice-eco`) |
| SLVT share | at most 32% | 6.0% | 6.3% |
| slice utilization | 54% | 53.42% at the floorplan | same floorplan |
| channels between slices | at most 10 um | 9.996 um | same floorplan |
| routing layers | slice M1-M5, top M1-M7 | as limited; top M6 kept off the slices | as limited |
| clock insertion over the block | at most 595 ps | 529.9 ps at SS, flat | 529.9 ps |
| clock skew over the block | at most 100 ps | 66.8 ps at SS, 45.9 ps at FF, register file pins included | 66.3 ps, 45.7 ps |
| static IR drop | 1% slice, 2% top, 3% in all | 0.68% + 1.80% = 2.48% (VDD) | as base |
| mutants | 85% all, 70% control | slice 30/30, 20/20; top 29/30, 20/20 | slice 30/30, 20/20; top 29/30, 20/20 |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% |
| scan chains | every chain shifts | 4 slice and 24 top chains | the same, new flops included |
| outputs after reset | no control output unknown | none, RTL and routed netlists | none, routed netlists |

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
  reads it 34.2 ps faster than the base. It stays as a listed miss in
  `signoff/pending`, and `make signoff` counts it as its one failed step.
  `make check-clamp-eco` measures the clamp on the routed ECO instead and
  passes (26.7 ps against 45.6 ps of routed base slack).
- The flow-control checkers (`tb/obe_flow_check.sv`) are bound into each
  slice's ingress queue and trigger FIFO, but sign-off's design check counts
  a bind in the bench as a reach inside the design. They therefore run in
  the project's own build of the bench over every bench run of both
  revisions (`make check-flow-asserts`, `-eco`, with planted faults in
  `check-flow-asserts-bad`), and sign-off's own bench, coverage and mutant
  runs go without them.
- Sign-off judges the ECO top's ports, netlist, clock tree and logic from
  the base top's netlist. Placement, wires, pins and outline are held by
  `make check-top-frozen`, which compares the DEF byte for byte, because
  sign-off refuses a DEF start equal to the layout.
- Flat timing reads each level's own extraction. The top keeps its signals
  off M6 over the slices; its M7 over the slices is not counted against the
  slices' M5 (runs/coupling.rst).
- Placed cells over the block are 122,725, above the aim of 120,000 and
  the specification's estimate of about 112,000. Synthesis maps 109,210
  cells, scan swaps and the clock trees add about 3,500, the port buffers
  1,100, and the repairs after stitching about 7,900 (setup, slew and load
  buffers, most of them in the slices, whose wide selects and enables need
  buffer trees for slew and load).
- The slice's logic leakage fell by 48% at SS and 27% at FF, short of the
  aim of half at both corners. Its 1,791 SLVT cells (6.5%) give 57% of its
  logic leakage at SS: setup repair on global routes moved cells on the
  paths that recovery had left near the margin to SLVT rather than back to
  LVT. A recovery from SLVT to LVT on the routed, extracted layout, between
  masters of the same outline, was not tried. The top's leakage fell by 79%.
- The hand-off folders (`make handoff`) were not rebuilt from the release
  1.1 layouts.
- The top's inputs on the core clock take 19 ps more hold in the layout
  steps, because flat timing counts their budgets from the mean arrival over
  the slices' registers as well and read them 15.7 to 16.9 ps worse than the
  top alone (runs/port_hold_1.1.txt).
- A random mutant draw with seed 2 is known to leave operations in flight
  two ticks beyond the looked-up level untested. The testbench is locked for
  this release, so no bench run was added, and that draw was not rerun.
- One mutant survives at the top in both revisions (the initialization
  sweep's order, which the interface leaves free).
- Sign-off counts 696 rerouted nets in the ECO slice of release 1.1. The
  902 of release 1.0.1 were 234 nets of the change and 668 base nets that
  the router's search and repair rewired near the new cells
  (runs/eco_rerouted.rst); that count was not redone for 1.1. No limit
  bounds them.
- Sign-off puts 78.7 mW on the slice's register files: 5.8 mW each from
  their Liberty's clock energy plus the specification's assumed 4 mW each.
- The slice's global route reports 864 overflowed edges, and detailed
  routing ends with no violation.

## Documents

- `doc/spec.rst`: the specification, with budgets, clocking, power and DFT
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/slice.rst`: the slice pipeline as built
- `doc/floorplan.rst`: both floorplans as built
- `doc/models.rst`: the Murphi models of the order table and the slice pipeline
- `doc/verification.rst`: the testbench and what each run checks
- `doc/design_review.rst`: the review findings, their fixes and covering runs
- `doc/eco.rst`: the ECO revision, its netlist patch and its equivalence proof
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something

## Rebuilding and signing off

Everything is rebuilt from the repository; `build/` starts empty.

- `make signoff SIGNOFF_FLAGS=--record` lays out both levels of the base
  revision, builds the patched tree, the ECO stage on the routed base slice
  and the top with the ECO slice, then runs the whole sign-off of all four
  levels in two lanes side by side (each slice before its top), writes the
  figures to runs/signoff.csv and runs the own checks of both revisions
  with their bad cases. It ends with one count of passed and failed steps,
  in which `check-clamp-reserve` fails (the listed miss above). It took about
  45 minutes on 15 cores with `SIGNOFF_JOBS=7`.
- `make signoff SIGNOFF_FLAGS=--release` repeats the runs with the release
  bars, which compare the figures with that record, and then `make handoff`
  collects the hand-off of both revisions.
- `make signoff-base` and `make signoff-eco` run one revision's part alone.
- The top's LEF and Liberty of both revisions are committed in `views/` and
  sign-off's `rebuilt` check compares them with the views just built.

## Tools and commands

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, OpenROAD
for pictures, Verilator, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): bench and mutants, the slice's flow through global placement with its checks and equivalence, the scan, four-state and flow-control simulations, early constraint checks of both levels |
| `make synth` | synthesis of the slice and the top |
| `make place-slice`, `make place-top` | layout through global placement with scan |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | both revisions to GDS, the whole sign-off run of all four levels, and the own checks of both with their bad cases |
| `make signoff SIGNOFF_FLAGS=--release` | the same with sign-off's release bars (after a `--record` run) |
| `make handoff` | for each revision, in `build/handoff/base` and `build/handoff/eco`: each level's GDS, DEF, database, netlist, LEF, Liberty and SPEF for SS, TT and FF, its constraints, and its sign-off report with timing and IR reports |
| `make eco-tree`, `make synth-slice-eco` | the ECO revision's sources (base with `eco/*.patch`) and its synthesis |
| `make eco-slice`, `make eco-top` | the ECO stage on the routed base slice, and the top with the ECO slice |
| `make signoff-base`, `make signoff-eco` | one revision's part of `make signoff` (`SIGNOFF_FLAGS` as for it) |
| `make handoff-eco` | the ECO revision's hand-off alone |
| `make checks-layout`, `make check-scan-top`, `make check-xprop` | the own checks on the routed levels |
| `make check-flow-asserts`, `make check-flow-asserts-eco` | every bench run with the flow-control checkers bound into each slice |
| `make eco-rerouted` | the ECO slice's rerouted nets against the base slice's wiring |
| `make picture-routed-slice`, `make picture-routed-top` | the routed pictures in `runs/img` |

`build/` is a scratch folder; nothing under it is committed.
