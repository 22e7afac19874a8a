ECO closure: setup at the accumulate and slew at op_data[1:0]
==============================================================

The ECO revision of the fifth runs (runs/eco.rst) missed setup by 9.7 ps at
SS into ``acc_result`` and its top failed slew at the slices' ``op_data[1:0]``
pins. These runs took the ECO stage (``flow/obe_slice/eco.tcl``) on the same
routed base slice of the fifth runs, one change at a time; each line is one
``make eco-slice``. "Flow" is the ECO's own extracted timing after the final
stage (``build/obe_slice_eco/final/summary.txt``), "sign-off" is
``signoff run signoff/obe_slice_eco.toml --only slack,electrical,frozen``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
   * - eco-5 (start)
     - as recorded in runs/eco.rst
     - 132
     - -14.6 / 9.3
     - -9.7 / 9.2
   * - twins-trial
     - on the routed, extracted ECO: base cells of paths under 8 ps take the
       SLVT master of the same outline, endpoint registers too (scratch
       script, not a stage)
     - 132
     - -0.8 / 9.3
     - not run
   * - twins-1
     - twins before routing (15 ps aim) and after it (8 ps), new cells
       repaired again for setup and hold
     - 163
     - -19.0 / 10.0
     - not run
   * - twins-2
     - as twins-1 without the second repair
     - 132
     - -0.2 / 9.3
     - +5.9 / 9.2
   * - twins-3
     - new cells sized again for setup only, no buffers
     - 131
     - -0.6 / 9.2
     - not run
   * - centre
     - new cells start at the mean of their nets' middles, one pull a net
     - 121
     - +2.6 / 9.4
     - +8.6 / 9.3
   * - pin-1
     - the two pin registers of ``op_data[1:0]`` stand at their pins
     - 151
     - -23.3 / 9.3
     - not run
   * - pin-2
     - nets of base cells alone are dont_touch during the ECO's repairs
     - 126
     - +2.1 / 9.5
     - +8.4 / 9.3

What each run showed
--------------------

- twins-trial: the worst path, from register file 0's read data through the
  ripple adder into ``acc_result[19]`` and ``[23]``, had six LVT cells and an
  LVT endpoint register; as SLVT twins they took back 13.5 ps. An SLVT
  master has the outline and pins of the LVT one, so no cell moves and no
  wire changes, and sign-off's frozen placement check passes with the twins
  (``cells_resized``).
- twins-1: the second hold repair, on wires estimated from the placement,
  read base paths under its 10 ps margin and put a buffer (``hold3999``) on
  the base net ``net1008``, between an inverter and the address input of
  register file 0. That address path went from +36.4 to -19.0 ps.
- centre: the new gates of the clamp hang on the clamp's sign net, which
  has ten loads. Counted pin by pin, those loads drew the data gates of
  ``acc_result[23]`` (``eco_86``, ``eco_87``) 2.3 um west of the register
  and of the adder cell they join. With one pull for each net the first
  repair ends at +4.4 ps instead of -6.1 ps.
- pin-1: the pin registers of ``op_data[1:0]`` had been placed at the middle
  of their loads, so each pin hung 22.2 fF of wire on the top's driver, and
  the ECO top's pins saw 0.290 to 0.298 ns of slew against the pins' limit
  of 0.231 ns. At their pins the slice's view gives 0.87 to 0.93 fF and a
  limit of 0.320 ns, and the ECO top's electrical check passes. The same
  run again put a hold buffer on a base net (``hold3974`` on ``net1008``),
  now in the first hold repair, which the pin registers' port hold had
  started.
- pin-2: with every net that has base cells alone marked dont_touch, repair
  can size and buffer only the new logic, and the address path keeps its
  base slack.

pin-2 is the stage as committed. Its ``--only`` runs: the slice passes
slack (+8.4 ps setup, +9.3 ps hold), electrical and frozen; the ECO top passes
slack (+98.5 ps setup, +13.6 ps hold) and electrical. ``make check-clamp-eco``
passes (the clamp costs 24.8 ps in the flow against 26.9 ps of base reserve)
and ``make equiv-slice-eco`` proves the routed netlist equal to the patched
RTL. The whole runs on the final base are in runs/signoff_6.rst.
