Top, first whole sign-off runs
==============================

Both runs were whole runs of ``signoff run signoff/aboyne_obe.toml`` on the
top's final DEF and GDS, with the slice as a hardened block (its routed
views and GDS) and the slice's passing run named as its report. The bumps
of the top's grid step are the power sources.

First run
---------

The first run took 29 minutes, most of it in DRC, and ended::

  SIGNOFF FAIL aboyne_obe (not signed off): 24 passed; failed: mutants, crossings, drc, slack, electrical, record

Three failures were mended before the second run, two of them in the
layout flow, and ``record`` had no row yet, so the second run was made with
``--record``. The reset inputs missed removal in shift mode, where the resets are
plain inputs with no hold budget::

  fail removal/shift/SS: -0.043104 ns (at least 0), reg_rst_n to u_reg_reset.stage2$_DFF_PN0_/RESETN

The layout steps now drop the functional mode's hold exceptions on the
resets and give them a minimum delay of 0 ps, so the repair pads those
paths. The top had no port buffers (41 ports failed ``port_buffers``), and
its clock tree stage now buffers every port, as the slice's does. The
configuration named the register port's held words ``u_regif.hold_*``, while
the RTL calls them ``held_we``, ``held_address`` and ``held_wdata``, which
left 45 crossings unlisted. The configuration now names them as the RTL
does.

The other two remain. The mutant run caught 24 of 30
mutants (80%, at least 85%). DRC found 2,516 markers in two rules, both on
the top's supply grid::

  fail rule/M4.W.3: 1241 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (222.14, 124.73) ...
  fail rule/M6.W.2: 1275 of 'Max. vertical width of M6 : 640nm' at (99.78, 30.05) ...

The M6 markers are the via stacks from the M5 straps to the 2 um M8 straps,
whose M6 landing takes the height of the M8 strap (1.93 um at
(99.78, 30.05) on VSS). The grid step must cap the rows of those via arrays
at 640 nm, or split the M8 straps. The first M4 markers lie at the south edge
of slice 1, where a 2 um VSS via stack stands, and we have not found their
cause yet.

Second run
----------

The second run judged top-route-3 and took 39 minutes, with other work on
the machine::

  SIGNOFF FAIL aboyne_obe (not signed off): 27 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

Crossings, slack and electrical passed. The mutant run and the grid's DRC
markers are as before (1,189 and 1,266 markers in the same two rules), and
both stand in ``signoff/pending``. ``record`` wrote the top's figures to
``runs/signoff.csv``.

===================== ============= =============
Figure                first run     second run
===================== ============= =============
setup slack, func SS  50.87 ps      84.03 ps
hold slack, func FF   6.18 ps       6.50 ps
hold, shift SS        -43.10 ps     19.42 ps
hold, shift FF        -34.93 ps     6.50 ps
clock latency, SS     516.1 ps      513.9 ps
clock skew            45.1 ps       41.0 ps
power                 375.2 mW      375.2 mW
IR drop               1.54%         1.54%
router violations     0             0
DRC markers           2,516         2,455
===================== ============= =============

The shift-mode hold figures include the removal checks of the resets. The
``levels`` check passed in both runs, finding the slice's passing run on
the same GDS and RTL. The clock latency at the top's registers, 514 ps at
SS, lies under the 595 ps that the plan allows from the clock pin.
