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

The picture shows the routed top: the order table's four macros on the
west, the four slices as a 2x2 array, the trigger merge on the east edge.

## Status

The base revision gives **SIGNOFF PASS** at both levels in the fifth whole
run (`make signoff SIGNOFF_FLAGS=--record`, layout scripts and RTL of
`b1277f7`, figures in runs/signoff.csv, record runs/signoff_5.rst). Of the own
checks on the same layouts, the flat clock check fails (skew with the
register files' clock pins) and the trial-netlist clamp reserve is refuted;
both stand in `signoff/pending`. The ECO revision (the quantity clamp) is
built as a scripted stage on the routed base slice and is **not signed
off**: the ECO slice passes every sign-off check except setup, -9.7 ps at SS into the accumulate registers, and the ECO top fails behind it (the slice's timing view needs a 957.6 ps period) and on slew at the slices' `op_data[1:0]` pins, which the frozen base top drives with minimum inverters because the base slice leaves them unread (record runs/eco.rst, layout scripts of `210c3f5`). Sign-off's frozen check
can't judge the ECO top, whose DEF equals the base top's, so a `tool:` row
stands in `signoff/pending` and `make check-top-frozen` compares the files.

| Target (the specification's) | Limit | Base revision | ECO revision |
|---|---|---|---|
| core clock, slice | setup and hold slack >= 0 | +23.0 ps setup (SS), +9.0 ps hold (FF) | **-9.7 ps** setup (SS), +9.2 ps hold |
| core clock, top | setup and hold slack >= 0 | +99.0 ps setup, +14.0 ps hold | slice view needs 957.6 ps period (open) |
| core clock, flat over both levels | slack >= 0 | +8.6 ps setup, +1.2 ps hold | **-14.6 ps** setup, +0.9 ps hold |
| throughput | 1,000 messages per 1,000 cycles | 1,000 | 1,000 |
| message-to-trigger latency | at most 18 cycles | 16 | 16 |
| cells, slice (estimate) | about 24,000 | 24,850 synthesized | 24,700 synthesized |
| cells, whole block (estimate) | about 112,000 | 109,210 synthesized, 132,785 placed | as base, 132 cells added per slice |
| ECO size | at most 200 cells added or moved per slice | | 132 added, 0 moved, 1 removed |
| ECO equivalence | routed netlist equal to the patched RTL | | proved (sign-off equiv with the ECO netlist, `make equiv-slice-eco`) |
| SLVT share | at most 32% | 3.2% | not run on the ECO layouts |
| slice utilization | 54% | 53.42% at the floorplan | same floorplan |
| channels between slices | at most 10 um | 9.996 um | same floorplan |
| routing layers | slice M1-M5, top M1-M7 | as limited; top M6 kept off the slices | as limited, routing check passes |
| clock insertion over the block | at most 595 ps | 543.0 ps at SS, flat | not run (tree frozen, nine sinks added) |
| clock skew over the block | at most 100 ps | **139.4 ps** at SS with register file clock pins, 80.5 ps over registers (open) | not run (tree frozen, nine sinks added) |
| static IR drop | 1% slice, 2% top, 3% in all | 0.68% + 1.81% = 2.49% (VDD) | slice 0.68% |
| mutants | 85% all, 70% control | slice 30/30, 20/20; top 29/30, 20/20 | slice and top 29/30, 20/20 |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% |
| scan chains | every chain shifts | 4 slice and 24 top chains | 4 slice and 24 top chains, new flops included |
| outputs after reset | no control output unknown | none, RTL and routed netlists | none, routed netlists |

Figures that rest on the macros' typical-only Liberty views (the register
files' and the table macros' timing and power) are estimates. Bench,
coverage and mutant figures of the ECO revision come from its own sign-off
configurations on the patched tree (`make eco-tree`).

## What is open

- Flat clock skew with the register files' clock pins, 139.4 ps at SS. Each
  register file's clock buffer is fed one level above its nearest leaf, and
  that level lies at different depths of the tree (runs/signoff_5.rst).
- The ECO revision: the slice misses setup by 9.7 ps at SS, because the sign of the quantity sum is the last bit of a ripple adder and must reach 25 registers; three patches were laid out (-40.6, -34.2 and -13.7 ps in the flow). The ECO top also fails slew at `op_data[1:0]` of each slice. The ECO revision is therefore not signed off and not handed over as final (runs/eco.rst).
- The base's clamp reserve was taken from a trial netlist that synthesis
  maps afresh; it read the trial 34.2 ps faster than the base, so the check
  now fails and the routed ECO measures the clamp instead.
- Flat timing reads each level's own extraction. The top keeps its signals
  off M6 over the slices, and its 5,556 um of M7 over the slices are not
  counted against the slices' M5 (runs/coupling.rst).
- The top repairs hold with 16 ps to spare because flat timing reads its
  scan inputs 13 ps worse than the top alone; 787 hops within a top leaf
  take buffers that a margin at those ports alone would spare.
- The top's timing model for the hand-off leaves out path exceptions with
  `-through` or `-to`, so it may be tighter than the top. Neither revision's
  LEF or Liberty is committed under `[[rebuilt]]`.
- One mutant survives at the top (the initialization sweep's order, which
  the interface leaves free), and one in the ECO slice (a trigger FIFO entry's
  enable that only a completely full FIFO shows).
- Sign-off puts 78.7 mW on the slice's register files: 5.8 mW each from
  their Liberty's clock energy plus the specification's assumed 4 mW each.
- Sign-off's frozen check stops on a start DEF equal to the final one, as
  the ECO top's is (`tool:` row); `make check-top-frozen` stands in.
- Release 1.0 is not declared while the ECO revision and the flat clock
  check are open.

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

## Tools and commands

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, OpenROAD
for pictures, Verilator, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): bench and mutants, the slice's flow through global placement with its checks and equivalence, early constraint checks of both levels |
| `make synth` | synthesis of the slice and the top |
| `make place-slice`, `make place-top` | layout through global placement with scan |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the own checks with their bad cases |
| `make handoff` | GDS, DEF, databases, netlists, LEF, Liberty and SPEF for SS, TT and FF, constraints and sign-off reports of both levels in `build/handoff` |
| `make eco-tree`, `make synth-slice-eco` | the ECO revision's sources (base with `eco/*.patch`) and its synthesis |
| `make eco-slice`, `make eco-top` | the ECO stage on the routed base slice, and the top with the ECO slice |
| `make signoff-eco` | both ECO levels' whole sign-off runs and the own checks on their layouts |
| `make handoff-eco` | the ECO revision's hand-off in `build/handoff_eco` |
| `make checks-layout`, `make check-scan-top`, `make check-xprop` | the own checks on the routed levels |

`build/` is a scratch folder; nothing under it is committed.
