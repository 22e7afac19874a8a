# Aboyne-OBE

Aboyne-OBE is the order book engine of one exchange feed, built in the ASAP7
kit for 1.06 GHz. It takes one normalized message per 256-bit AXI4-Stream
word, keeps 8,192 live orders in an order table of four 2048x39 macros, and
keeps the price ladders of 32 instruments in four copies of the hardened
book slice `obe_slice`, each with eight 128x64 register-file macros. Each
slice keeps the best four levels of every book in flops and sends a 64-bit
trigger record whenever a programmed spread, imbalance or crossing condition
becomes true. Thresholds load through a 32-bit register port on its own clock.

![Placed top level](runs/img/aboyne_obe_routed.png)

The picture shows the routed top: the order table's four macros on the
west, the four slices as a 2x2 array, the trigger merge on the east edge.

## Status

The design is **not signed off**. The slice `obe_slice` gave SIGNOFF PASS
in its second whole run (runs/slice_signoff_1.rst). The top `aboyne_obe` is
routed with a GDS, and its second whole run passed 27 checks and failed on
mutants and on DRC markers of the supply grid's via stacks, both listed in
`signoff/pending` (runs/top_signoff_1.rst). The ECO revision is not
started. Figures come from the runs named in the last column, made on the
layout scripts and RTL as committed up to `e1ceea9`; the testbench of those
runs is the one committed in `0261b91`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, slice, signed off | setup and hold slack >= 0 | +22.7 ps setup (func SS), +5.1 ps hold (FF) | runs/slice_signoff_1.rst, second run |
| core clock at SS, top | setup and hold slack >= 0 | +84.0 ps setup (func SS), +6.5 ps hold (FF) | runs/top_signoff_1.rst, second run |
| throughput | 1,000 messages per 1,000 cycles | 1,000 | bench run workload |
| message-to-trigger latency | at most 18 cycles | 17 | bench run latency |
| cells, slice (estimate) | about 24,000 | 24,904 synthesized | runs/synthesis.rst |
| cells, whole block (estimate) | about 112,000 | 109,208 synthesized | runs/synthesis.rst |
| SLVT share | at most 32% | 1.4% slice, 3.4% top (placed) | runs/runs.csv |
| slice utilization | 54% | 54% at floorplan, 60.9% routed | doc/floorplan.rst, runs/runs.csv |
| channels between slices | at most 10 um | 10 um | doc/floorplan.rst |
| routing layers | slice M1-M5, top M1-M7 | as limited; the slice passes signoff's routing check | runs/slice_signoff_1.rst |
| clock insertion, slice / top registers | at most 595 ps over the block | 235.5 ps in the slice, 513.9 ps at the top's registers; flat figure over both levels not measured | sign-off runs |
| clock skew | at most 100 ps | 40.0 ps slice, 41.0 ps top (each level alone) | sign-off runs |
| static IR drop | 1% slice, 2% top (3% in all) | 0.66% slice, 1.54% top | sign-off runs |
| mutants, top | 26 of 30, 14 of 20 | 24 of 30, 16 of 20 | signoff/pending |
| coverage | 90% lines and branches | 100%, 100% | bench |

`BOOK_DEPTH` stays at the planned 4: it comes nearest both the slice's and
the block's planned cell counts (runs/synthesis.rst). Figures that rest on
the macros' typical-only Liberty views (the register files' and the table
macros' timing and power) are estimates.

## What is open

- `signoff/pending`: the top's mutants (24 of 30 caught), and the top's DRC
  markers on the supply grid's via stacks (1,266 of M6.W.2, the M6 landings
  of the M5-to-M8 stacks are 1.93 um tall against 640 nm; 1,189 of M4.W.3,
  cause not found yet).
- The slice needs about 5,300 hold buffers, almost all on scan inputs, for
  shift-mode hold; its hold margin is 5.1 ps at FF.
- Sign-off puts 78.7 mW on the slice's register files, far above the 4 mW
  each that the specification assumes; not yet explained.
- Not built yet: the project's own scripts for the scan shift simulation,
  flat timing, clock insertion and skew across both levels, the SLVT share,
  the IR split and the four-state reset simulation; the measured clamp
  margin for the ECO; the hand-off views target; the ECO revision.

## Documents

- `doc/spec.rst`: the specification, with budgets, clocking, power and DFT
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/slice.rst`: the slice pipeline as built
- `doc/floorplan.rst`: both floorplans as built
- `doc/models.rst`: the Murphi models of the order table and the slice pipeline
- `doc/verification.rst`: the testbench and what each run checks
- `doc/design_review.rst`: the review findings, their fixes and covering runs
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
| `make signoff` | the whole sign-off run of both levels |

`build/` is a scratch folder; nothing under it is committed.
