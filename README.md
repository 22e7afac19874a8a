# Aboyne-OBE

Aboyne-OBE is the order book engine of one exchange feed, built in the ASAP7
kit for 1.06 GHz. It takes one normalized message per 256-bit AXI4-Stream
word, keeps 8,192 live orders in an order table of four 2048x39 macros, and
keeps the price ladders of 32 instruments in four copies of the hardened
book slice `obe_slice`, each with eight 128x64 register-file macros. Each
slice keeps the best four levels of every book in flops and sends a 64-bit
trigger record whenever a programmed spread, imbalance or crossing condition
becomes true. Thresholds load through a 32-bit register port on its own clock.
A second speed grade of the same block runs its core clock at 1.15 GHz.

![Routed top level](runs/img/aboyne_obe_routed.png)

The routed top with power straps and wires hidden: the order table's four
macros on the west, the four slices as a 2x2 array with their channels, the
feed pins on the west edge, the trigger pins on the east and the register
port on the south. `runs/img` has the slice's routed picture and a clock
view of each level.

## Status

**Release 1.3.1.** The top level of every revision and of the grade mends
three faults. The register port no longer acknowledges an access that the
core reset has undone: `rst_n` clears the front's copy of the core's done
flag as it is asserted, so the request waits and is carried out during
initialization. The trigger merge keeps one record a cycle after a trigger
stall: each slice's buffer holds eight records, and its `trig_ready` is
high while at most four are held. The bounds from `rst_n` to `feed_tready`
and `trig_valid` (473 ps, grade 399 ps) and from `reg_rst_n` to `reg_ack`
(2.4 ns) are now timed by sign-off, the layout's repairs and the timing
views, and met. The slices and their layouts are those of release 1.3. The
base top and the grade's top were laid out again, and the ECO tops are
copies of the base top as before (run record runs/release_1_3_1.rst). One
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `a19c1ef`
gave SIGNOFF PASS at all eight levels (figures in runs/signoff.csv), and
the own checks of all four designs passed but the listed clamp reserve
(`signoff: 63 passed, 1 failed`, in 120 minutes on 15 cores). Sign-off with
`--release` on the same layouts, each level in a run of its own against
that record, gave SIGNOFF PASS at all eight levels with the release bars.
`make handoff` built the hand-off of all four designs from that build
(`handoff: PASS`, 96 files for each). CI (`make ci`) passes on a clean
checkout of `7a3462c` (`ci: 10 passed, 0 failed`, 18 minutes under load).

| Target (the specification's) | Limit | Base revision | ECO revision | Second ECO revision | 1.15 GHz grade |
|---|---|---|---|---|---|
| core clock | 1.06 GHz, grade 1.15 GHz | 0.943 ns | 0.943 ns | 0.943 ns | 0.869 ns |
| core clock, slice | setup and hold slack >= 0 | +29.3 ps setup (SS), +3.9 ps hold (FF) | +17.8 ps, +3.1 ps | +16.6 ps, +3.0 ps | +29.8 ps, +3.6 ps |
| core clock, top | setup and hold slack >= 0 | +74.8 ps setup, +3.2 ps hold | +74.8 ps, +3.2 ps | +74.8 ps, +3.2 ps | +6.4 ps, +2.8 ps |
| core clock, flat over both levels | slack >= 0 | +18.7 ps setup (a path inside slice 0), +4.4 ps hold; chain ends to ports +42.8 ps | +10.3 ps, +3.1 ps; chain ends +42.5 ps | +10.0 ps (a register file read into `acc_result[13]`), +3.0 ps; chain ends +38.7 ps | +19.9 ps (an order table path into `op[36]`), +4.3 ps; chain ends +66.3 ps |
| throughput, latency | 1,000 per 1,000 cycles, at most 18 cycles | 1,000, 16 | 1,000, 16 | 1,000, 16 | 1,000, 16 (13.90 ns) |
| reset to handshake outputs | one period less the output delay | `rst_n` to `trig_valid` +109.1 ps, to `feed_tready` +119.7 ps (SS, bound 473 ps); `reg_rst_n` to `reg_ack` +1,958.5 ps (bound 2,400 ps) | as base | as base | `rst_n` to `trig_valid` +105.4 ps, to `feed_tready` +104.9 ps (SS) (bound 399 ps) |
| cells, slice (estimate) | about 24,000 | 27,668 placed (352 spares), 24,850 synthesized | 27,794 placed | 27,794 placed, 24,563 synthesized | 26,898 placed (352 spares), 24,252 synthesized |
| cells, whole block (estimate) | about 112,000 | 125,737 placed (1,632 spares), 110,618 synthesized | | | 121,956 placed (1,632 spares), 108,129 synthesized |
| ECO size | at most 200 cells added or moved per slice | | 127 added + 0 moved; 1 removed, 225 SLVT twins in place | 0 added, moved, removed or resized; 11 spares wired | no ECO stage |
| rerouted nets | within the stage's goal | | 305 (goal 320) | 27 (goal 50) | |
| frozen objects | macros, clock tree, placement outside the change | | slice and top pass | slice: base layers, clock tree, placement pass; top: DEF and netlist equal to the first ECO top's | |
| equivalence | routed netlist equal to the RTL | | proved | proved, and the patched netlist before routing | proved (slice) |
| SLVT share | at most 32% | 3.0% (slice 2.6%, top 6.2%) | | 3.8% (slice 3.4%, top 6.2%) | 2.3% (slice 1.9%, top 5.1%) |
| slice utilization | 54% | 53.42% planned at the floorplan, without spares; 53.73% with them | same floorplan | same floorplan | 53.63% at the floorplan, with spares |
| channels between slices | at most 10 um | 9.996 um | same floorplan | same floorplan | 9.996 um |
| clock insertion and skew over the block | at most 595 ps, 100 ps | flat check passes: insertion 558.6 ps, skew 71.3 ps at SS; 339.8 ps, 43.8 ps at FF | | | 499.2 ps, 65.0 ps at SS; 304.9 ps, 42.3 ps at FF |
| static IR drop | 1% slice, 2% top, 3% in all (grade 0.82%, 2.18%) | 0.68% + 1.80% = 2.48% (VDD) | as base | as base | 0.74% + 1.94% = 2.68% (VDD) |
| mutants | 85% all, 70% control | slice 30/30, 20/20; top 29/30, 20/20 | as base | slice 30/30, 20/20; top 29/30, 20/20 | slice 30/30, 20/20; top 29/30, 20/20 |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |

Spare cells: 22 clusters of 16 in the slice (352 cells, 1.3% of its placed
cells) and 14 in the top (224, 1.8%), placed after global placement, inputs
tied low, held against every repair (doc/floorplan.rst, "Spare cells"). The
grade places them the same way.

### The grade against the second revision

| Figure | Second ECO revision | 1.15 GHz grade |
|---|---|---|
| core clock | 0.943 ns | 0.869 ns |
| setup at SS: slice, top, flat | +16.6, +74.8, +10.0 ps | +29.8, +6.4, +19.9 ps |
| hold at FF: slice, top, flat | +3.0, +3.2, +3.0 ps | +3.6, +2.8, +4.3 ps |
| SLVT share, block and slice (`make check-slvt`) | 3.8%, 3.4% | 2.3%, 1.9% |
| slice logic leakage, SS and FF | 217.1 uW, 15.9 uW | 194.5 uW, 13.2 uW |
| top logic leakage, SS and FF | 147.5 uW, 12.8 uW | 133.2 uW, 11.3 uW |
| workload power at SS, slice and top (estimate) | 82.5 mW, 373.0 mW | 89.4 mW, 403.5 mW |
| IR drop, VDD, slice and top | 0.68%, 1.80% | 0.74%, 1.94% |
| hold buffers, slice and top | 109, 498 | 97, 449 |
| placed cells without spares, slice and top | 27,442, 14,841 | 26,546, 14,140 |
| latency | 16 cycles, 15.09 ns | 16 cycles, 13.90 ns |

Leakage counts standard cells without macros, at the timer's default
activity (`make check-cell-origin`, and its sessions on the second
revision's routed slice). The second revision's top is the base top, so its
top figures are the base top's. The top's figures leave the slices out.
Workload power and IR drop are sign-off's, and the macros' power in them
rests on their typical views. The grade's top setup slack (+6.4 ps) is set
by `trig_ready` into the merge's output register enable, and the grade's
top takes no buffer at its slices' clock pins, because its block's skew
reads 65.0 ps without one.

### What moved in release 1.3.1

- Register port: `rst_n` clears the front's copy of the core's done flag
  (`obe_sync_clear`), so a request that the core reset meets is carried out
  after it. The locked bench's reset_core run failed on the old top in every
  revision and the grade, and passes now.
- Trigger merge: eight-entry buffers, with `trig_ready` high while at most
  four are held. The backpressure run's stall recoveries failed on the old
  top everywhere and pass now. The top's own logic grew from 9,810 to
  11,248 synthesized cells (base), and its global route now reports 370
  gcell edges over the router's adjusted capacity (see What is open).
- Reset bounds: both functional SDCs enable the clear arcs, so the paths
  from `rst_n` through the core reset synchronizer into `feed_tready` and
  `trig_valid`, and from `reg_rst_n` to `reg_ack`, are timed in sign-off,
  in every repair step and in the timing views, which now carry those arcs.
  The first layout missed the bound by up to 78 ps, because hold repair for
  the shift mode's removal check put about 200 ps of delay in front of the
  synchronizer's clear pin. The synchronizer's flops reach nothing in
  shift, so that removal check is dropped there and in the layout steps,
  and `make check-reset-bypass` shows that no other path leaves them.
  `make check-reset-outputs` reads the three bounds at SS and FF.
- Skew over the block: the base top buffers each slice's clock pin, which
  took the block's skew at SS from 101.8 ps (over the limit, first record
  run) to 71.3 ps.
- The slices, their layouts and their figures are release 1.3's. No ECO
  script or patch became unneeded: both ECO stages still run on the
  unchanged slices in this release's build, and the ECO tops copy the new
  base top.

Earlier releases' comparisons are in their run records
(runs/release_1_2_1.rst, runs/recovery_1.rst and the cell origin tables
runs/cell_origin_*.txt).

## What is open

- The tops' global routes report gcell edges over the router's adjusted
  capacity, all with free tracks: 370 in the base top (380 tracks) and 16
  in the grade's. The merge's doubled buffer entries stand in the channels
  beside the slices' trigger pins and crowd the mouth of the channel between
  the east slices. Fencing them into the east strip failed global routing,
  since 2,616 nets then had to cross into the strip over 1,065 tracks.
  Detailed routing ends with no violation on both tops
  (runs/release_1_3_1.rst).
- Hold at FF of the tops is thin: +3.2 ps in the base top and +2.8 ps in
  the grade's, on scan hops between the merge's buffer entries.
- The grade slice's global route still reports 6 entries (8 tracks) over
  the router's adjusted capacity, at the mouths of the pin channels of
  macro columns 1 and 2 and in the band over column 2. Each still has free
  tracks. Macro placement took the overflow from 1,116 entries, and three
  more fixes were tried: partial placement blockages at the channel mouths,
  wider channels (down to 2 entries at a pitch of 23.76 um, which cost the
  loop 35 ps), and more rip-up rounds. Detailed routing ends with no
  violation (runs/fast_congestion.rst).
- The base's clamp reserve taken from a trial netlist (`make
  check-clamp-reserve`) still fails: synthesis maps the trial afresh and
  reads it faster than the base. It stays as a listed miss in
  `signoff/pending`. `make check-clamp-eco` measures the clamp on the routed
  ECO instead and passes.
- The released base slice's global route still overflows in front of macro
  columns 0 and 1, and its global route step still sets most of its SLVT
  cells (10.6% after it, 2.6% after the routed recovery). The grade's
  floorplan removes that cause, and the released revisions keep their
  layouts.
- The second ECO's routed database, which its hand-off carries, has no
  layer resistances, because its final stage writes it before they are set.
  Sign-off reads the DEF and is not affected, and the own checks set them.
  The released scripts are left as they are.
- At FF the mended port sessions read two top inputs (`feed_tvalid`,
  `trig_ready`) about 8 ps below sign-off. One `AO32x1` stage reads 11.8 ps
  in the layout tool and 20.0 ps in sign-off. Which timer picks the right
  state-dependent arc was not decided.
- The routed hold repair of the top (`holdfix-top`) added 8 buffers to the
  base top and 4 to the grade's on the release layouts.
- The second ECO's route uses M2 to M5. On M2 to M4 alone, which would have
  kept M5 and V4, the band in front of macro columns 0 and 1 had no free
  track for the clear's decode (runs/eco2_metal.rst, four routes tried).
  Every base layer, cell and fill cell is kept; the masks that change are M1
  (via landings) to M5 and V1 to V4.
- Rerouted nets exceed the ECO stages' own lists: the held-wire route
  releases a held neighbour where its wires shut in a new pin or a marker of
  the route names it. The goals bound the whole (305 of 320 in the first
  ECO, 27 of 50 in the second).
- The flow-control checkers and the second revision's CLAMPED checker run
  in the project's own build of the bench (`make check-flow-asserts`, `-eco`,
  `make check-clear-asserts-eco2`), because sign-off counts a bind in the
  bench as a reach inside the design. Sign-off's bench, coverage and mutant
  runs don't include them. The grade's sources equal the second revision's,
  so the second revision's checker runs serve it.
- Sign-off judges the ECO tops' ports, netlist, clock tree and logic from
  the previous revision's top netlist; placement, wires, pins and outline
  are held by `make check-top-frozen` and `check-top-frozen-eco2`, which
  compare the DEF byte for byte.
- Placed cells over the block are above the specification's estimate of
  about 112,000: 125,737 in the base and 121,956 in the grade (synthesis
  maps 110,618 and 108,129).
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
- `runs/`: the run table and a record of each run that decided something;
  release 1.3.1's is runs/release_1_3_1.rst

## Rebuilding and signing off

Everything is rebuilt from the repository; `build/` starts empty.

- `make signoff SIGNOFF_FLAGS=--record` lays out both levels of the base
  revision, builds the patched trees, the first ECO stage on the routed base
  slice, the metal-only second ECO on the first ECO slice, the tops with
  their slices, and both levels of the 1.15 GHz grade from synthesis, then
  runs the whole sign-off of all eight levels in four lanes side by side
  (each slice before its top), writes the figures to runs/signoff.csv and
  runs the own checks of every design with their bad cases. It ends with
  one count of passed and failed steps. It took 120 minutes on 15 cores
  with `SIGNOFF_JOBS=4` for release 1.3.1.
- `make signoff SIGNOFF_FLAGS=--release` repeats the runs with the release
  bars, which compare the figures with that record, and then `make handoff`
  collects the hand-off of the three revisions and the grade.
- `make signoff-base`, `make signoff-eco` and `make signoff-fast` run one
  design's part alone.
- `make fast-tree`, `make synth-fast`, `make fast-slice` and `make fast-top`
  build the grade; `make fast-STAGE` runs any layout target of the base for
  it (such as `make fast-groute-slice`), and `make handoff-fast` collects its
  hand-off.
- `make eco2-tree`, `make synth-slice-eco2`, `make eco2-slice` and `make eco2-top` build the second ECO revision; `make handoff-eco2` collects its hand-off.
- The top's LEF and Liberty of the three revisions and the grade are committed in `views/` and
  sign-off's `rebuilt` check compares them with the views just built.

## Tools and commands

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, OpenROAD
for pictures, Verilator, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): bench and mutants, the second ECO revision's bench (which is the grade's, `ci-function-fast` compares the sources), the slice's flow through global placement with its checks and equivalence, the scan, four-state and flow-control simulations, early constraint checks of both levels and of the grade's placed slice |
| `make synth` | synthesis of the slice and the top |
| `make place-slice`, `make place-top` | layout through global placement with scan |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | all three revisions and the grade to GDS, the whole sign-off run of all eight levels, and the own checks of each with their bad cases |
| `make signoff SIGNOFF_FLAGS=--release` | the same with sign-off's release bars (after a `--record` run) |
| `make handoff` | for each revision and the grade, in `build/handoff/base`, `eco`, `eco2` and `fast`: each level's GDS, DEF, database, netlist, LEF, Liberty and SPEF for SS, TT and FF, its constraints, and its sign-off report with timing and IR reports |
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
| `make picture-routed-slice`, `make picture-routed-top`, `make picture-routed-fast` | the routed pictures in `runs/img` |
| `make fast-top`, `make signoff-fast`, `make handoff-fast` | the 1.15 GHz grade's layouts, sign-off with its own checks, and hand-off |
| `make check-path-classes` | worst setup of the plan's five path classes on one level at any stage, or flat |
| `make congestion-map-slice-fast`, `make report-macro-sides-fast` | the grade slice's global route overflow map, and its register files' read and write sides |
| `make check-reset-outputs`, `make check-reset-bypass` | the bounds from each reset to its handshake outputs at SS and FF, and the shift mode's paths out of the core reset synchronizer |

`build/` is a scratch folder; nothing under it is committed.
