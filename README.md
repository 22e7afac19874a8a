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

**Release 1.3.2.** The top level of every revision and of the grade mends
one fault of the register port. `rst_n` clears the front's copy of the
core's done flag asynchronously to `reg_clk`, and in release 1.3.1 that copy
fed 79 `reg_clk` flops, so a reset falling a few hundred picoseconds before
the edge at which an access completed could raise `reg_ack` and keep the
request, and the next access was answered with the old data and never
carried out. Now the acknowledge flop alone takes the copy, and the
request, the read data and the held words no longer read it; the core
lowers its done flag two cycles before its busy flag, so that the front
can start a request on the busy flag's copy alone. `make check-done-copy`
lists the `reg_clk` flops that `rst_n` reaches through the copy on each
routed top at SS and FF: 79 on the release 1.3.1 tops, one now. The slices
and their layouts are those of release 1.3. The base top and the grade's
top were laid out again, and the ECO tops are copies of the base top as
before; the grade's top now buffers its slices' clock pins like the base,
and its routed hold repair keeps 7 ps (run record runs/release_1_3_2.rst).

One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
`4394c8b` gave SIGNOFF PASS at all eight levels and `signoff: 67 passed, 2
failed` in 113 minutes on 15 cores. The failures were the listed clamp
reserve and the grade's flat timing (-6.0 ps at `trig_data[17]`), which
`a14b63c` mends with the slice clock buffers. That commit changes only the
grade's top: `make signoff-fast SIGNOFF_FLAGS=--record` in the same
checkout, moved to `a14b63c`, rebuilt the grade's top from its clock tree
stage and gave SIGNOFF PASS at both of the grade's levels, with
`signoff-fast: 15 passed, 0 failed` (85 minutes, beside other runs). The
base, ECO and second ECO figures below come from the record of `4394c8b`,
and the grade's from that of `a14b63c`. Sign-off with `--release` on the
same layouts, each level in a run of its own against these records, gave
SIGNOFF PASS at all eight levels with the release bars, and `make handoff`
built the hand-off of all four designs from that build (`handoff: PASS`, 96
files for each). CI (`make ci`) passes on a clean checkout of `a14b63c`
(`ci: 10 passed, 0 failed`, 15 minutes, with an empty HOME) and on `4394c8b`
(17 minutes under load); later commits change documents only.

| Target (the specification's) | Limit | Base revision | ECO revision | Second ECO revision | 1.15 GHz grade |
|---|---|---|---|---|---|
| core clock | 1.06 GHz, grade 1.15 GHz | 0.943 ns | 0.943 ns | 0.943 ns | 0.869 ns |
| core clock, slice | setup and hold slack >= 0 | +29.3 ps setup (SS), +3.9 ps hold (FF) | +17.8 ps, +3.1 ps | +16.6 ps, +3.0 ps | +29.8 ps, +3.6 ps |
| core clock, top | setup and hold slack >= 0 | +59.6 ps setup, +2.5 ps hold | +59.6 ps, +2.5 ps | +59.6 ps, +2.5 ps | +26.1 ps, +4.4 ps |
| core clock, flat over both levels | slack >= 0 | +18.7 ps setup (a path inside slice 0), +4.2 ps hold; chain ends to ports +61.1 ps | +10.3 ps, +3.1 ps; chain ends +62.2 ps | +10.0 ps, +3.0 ps; chain ends +60.3 ps | +23.7 ps (a path inside a slice), +6.4 ps; chain ends +93.6 ps |
| throughput, latency | 1,000 per 1,000 cycles, at most 18 cycles | 1,000, 16 | 1,000, 16 | 1,000, 16 | 1,000, 16 (13.90 ns) |
| reset to handshake outputs | one period less the output delay | `rst_n` to `trig_valid` +100.1 ps, to `feed_tready` +168.0 ps (sign-off, SS, bound 473 ps); `reg_rst_n` to `reg_ack` +2,005.7 ps (bound 2,400 ps, `make check-reset-outputs` on sign-off's extraction) | as base | as base | `rst_n` to `trig_valid` +78.1 ps, to `feed_tready` +147.3 ps (SS, bound 399 ps); `reg_rst_n` to `reg_ack` +1,992.3 ps |
| cells, slice (estimate) | about 24,000 | 27,668 placed (352 spares), 24,850 synthesized | 27,794 placed | 27,794 placed, 24,563 synthesized | 26,898 placed (352 spares), 24,252 synthesized |
| cells, whole block (estimate) | about 112,000 | 125,976 placed (1,632 spares), 110,681 synthesized | | | 123,059 placed (1,632 spares), 108,303 synthesized |
| ECO size | at most 200 cells added or moved per slice | | 127 added + 0 moved; 1 removed, 225 SLVT twins in place | 0 added, moved, removed or resized; 11 spares wired | no ECO stage |
| rerouted nets | within the stage's goal | | 305 (goal 320) | 27 (goal 50) | |
| frozen objects | macros, clock tree, placement outside the change | | slice and top pass | slice: base layers, clock tree, placement pass; top: DEF and netlist equal to the first ECO top's | |
| equivalence | routed netlist equal to the RTL | | proved | proved, and the patched netlist before routing | proved (slice) |
| SLVT share | at most 32% | 2.8% (slice 2.6%, top 4.5%) | | 3.6% (slice 3.4%, top 4.5%) | 2.5% (slice 1.9%, top 7.0%) |
| slice utilization | 54% | 53.42% planned at the floorplan, without spares; 53.73% with them | same floorplan | same floorplan | 53.63% at the floorplan, with spares |
| channels between slices | at most 10 um | 9.996 um | same floorplan | same floorplan | 9.996 um |
| clock insertion and skew over the block | at most 595 ps, 100 ps | flat check passes: insertion 569.4 ps, skew 80.6 ps at SS; 352.8 ps, 51.2 ps at FF | | | 583.1 ps, 73.3 ps at SS; 354.5 ps, 50.9 ps at FF |
| static IR drop | 1% slice, 2% top, 3% in all (grade 0.82%, 2.18%) | 0.68% + 1.80% = 2.48% (VDD) | as base | as base | 0.74% + 1.95% = 2.68% (VDD, as the split check rounds it) |
| mutants | 85% all, 70% control | slice 30/30, 20/20; top 29/30, 20/20 | as base | slice 30/30, 20/20; top 29/30, 20/20 | slice 30/30, 20/20; top 29/30, 20/20 |
| coverage | 90% lines and branches | slice 100%, 100%; top 99.7%, 99.7% | as base | as base | as base |

Spare cells: 22 clusters of 16 in the slice (352 cells, 1.3% of its placed
cells) and 14 in the top (224, 1.8%), placed after global placement, inputs
tied low, held against every repair (doc/floorplan.rst, "Spare cells"). The
grade places them the same way.

### The grade against the second revision

| Figure | Second ECO revision | 1.15 GHz grade |
|---|---|---|
| core clock | 0.943 ns | 0.869 ns |
| setup at SS: slice, top, flat | +16.6, +59.6, +10.0 ps | +29.8, +26.1, +23.7 ps |
| hold at FF: slice, top, flat | +3.0, +2.5, +3.0 ps | +3.6, +4.4, +6.4 ps |
| SLVT share, block and slice (`make check-slvt`) | 3.6%, 3.4% | 2.5%, 1.9% |
| slice logic leakage, SS and FF | 217.1 uW, 15.9 uW | 194.5 uW, 13.2 uW |
| top logic leakage, SS and FF | 127.4 uW, 10.3 uW | 173.3 uW, 14.9 uW |
| workload power at SS, slice and top (estimate) | 82.5 mW, 373.1 mW | 89.4 mW, 404.3 mW |
| IR drop, VDD, slice and top | 0.68%, 1.80% | 0.74%, 1.95% |
| hold buffers, slice and top | 109, 490 | 97, 686 |
| placed cells without spares, slice and top | 27,442, 15,080 | 26,546, 15,243 |
| latency | 16 cycles, 15.09 ns | 16 cycles, 13.90 ns |

Leakage counts standard cells without macros, at the timer's default
activity (`make check-cell-origin`, and its sessions on the second
revision's routed slice). The second revision's top is the base top, so its
top figures are the base top's. The top's figures leave the slices out.
Workload power and IR drop are sign-off's, and the macros' power in them
rests on their typical views. The base top's worst setup path is a counter
of the order table (`empty_slot_errors`), and the grade top's is
`feed_tvalid` into the parser's ready register. The grade's top now
buffers its slices' clock pins as the base does, and keeps 7 ps in its
routed hold repair, which took its hold buffers from 449 to 686 and its
top logic leakage at SS from 133.2 to 173.3 uW.

### What moved in release 1.3.2

- Register port: `acknowledge_q` is the only `reg_clk` flop that takes the
  done flag's copy, which `rst_n` clears asynchronously. The request falls
  in the cycle after the acknowledge rises, the read data loads the core's
  word in every cycle of a pending request, and the start of a request
  waits for the busy flag's copy alone, which the core now lowers two
  `clk` cycles after its done flag. Where `rst_n` meets the completing
  edge, the access either completes with its data or waits and is carried
  out once after the reset. An access from an idle port takes the same
  `reg_clk` cycles as before. One raised as soon as the previous
  `reg_ack` has fallen can wait up to two `reg_clk` cycles more for the
  copy of the core's busy flag to read low.
- `make check-done-copy` (new, with its bad case) failed with 79 flops on
  the routed tops of release 1.3.1 in every revision and the grade, at SS
  and FF, and passes with one on this release's tops. The locked bench
  passes in every revision and the grade.
- Grade top: its first new layout missed hold at FF in sign-off by 0.07 fs
  (the routed hold repair read +4.3 ps there), so its routed hold repair
  keeps 7 ps. The record of `4394c8b` then read the grade's flat timing at
  -6.0 ps on `trig_data[17]`: the new placement gave the grade's top a
  clock tree 50 ps later, so the grade now buffers its slices' clock pins
  as the base does.
- The slices, their layouts and their figures are release 1.3's. No ECO
  script or patch became unneeded: both ECO stages still run on the
  unchanged slices, and the ECO tops copy the new base top.

Earlier releases' comparisons are in their run records
(runs/release_1_3_1.rst, runs/release_1_2_1.rst, runs/recovery_1.rst and the cell origin tables
runs/cell_origin_*.txt).

## What is open

- The tops' global routes report gcell edges over the router's adjusted
  capacity, all with free tracks: 757 (764 tracks) in the base top and 616
  (646 tracks) in the grade's, up from 370 and 16 in release 1.3.1 with
  this release's placements. The merge's doubled buffer entries stand in
  the channels beside the slices' trigger pins and crowd the mouth of the
  channel between the east slices. Fencing them into the east strip failed
  global routing in release 1.3.1, since 2,616 nets then had to cross into
  the strip over 1,065 tracks; no fix was tried in this release. Detailed
  routing ends with no violation on both tops (runs/release_1_3_2.rst).
- Hold at FF of the tops is thin: +2.5 ps in the base top and +4.4 ps in
  the grade's.
- The register port's race with `rst_n` is tested by the timer
  (`make check-done-copy`: one flop takes the done flag's copy), not by a
  gate-level simulation with delays that moves `rst_n` across the
  completing `reg_clk` edge; none was built. The acknowledge flop can still
  go metastable at that edge, as any flop taking an asynchronous signal
  can, and has a full `reg_clk` period to resolve.
- Line and branch coverage at the top is 99.7%: the one point not reached
  is the default branch of the register port's core state machine, which
  only the two unused state codes take.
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
  about 112,000: 125,976 in the base and 123,059 in the grade (synthesis
  maps 110,681 and 108,303).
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
  release 1.3.2's is runs/release_1_3_2.rst

## Rebuilding and signing off

Everything is rebuilt from the repository; `build/` starts empty.

- `make signoff SIGNOFF_FLAGS=--record` lays out both levels of the base
  revision, builds the patched trees, the first ECO stage on the routed base
  slice, the metal-only second ECO on the first ECO slice, the tops with
  their slices, and both levels of the 1.15 GHz grade from synthesis, then
  runs the whole sign-off of all eight levels in four lanes side by side
  (each slice before its top), writes the figures to runs/signoff.csv and
  runs the own checks of every design with their bad cases. It ends with
  one count of passed and failed steps. It took 113 minutes on 15 cores
  with `SIGNOFF_JOBS=4` for release 1.3.2.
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
| `make check-done-copy` | the `reg_clk` flops that `rst_n` reaches through the register front's done copy, at SS and FF; exactly one may take it |

`build/` is a scratch folder; nothing under it is committed.
