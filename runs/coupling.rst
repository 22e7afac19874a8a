Top wires over the slices
=========================

Flat timing (``make check-flat-timing``) reads each level's own extraction:
the top's SPEF and one slice SPEF for every copy. The top routes up to M7 and
the slices up to M5, so a top wire on M6 above a slice lies one layer over
the slice's M5 wires, and neither extraction sees the coupling between them.
The slice's M5 carries its supply straps and vertical signal wires, and M6
runs across them.

We measured the top's signal wire above each slice with
``checks/wires_over_slices.py``, which reads the routed DEF and clips every
routed segment of a signal net to each slice's outline. On the top routed
without any keep-out (the base layout of this record with its global route
and detailed route run again from the clock tree stage), about 17,500 um of
top wire lay on M6 above the slices, 5,938 um over ``u_slice0`` alone.

The fix keeps the top's signals off M6 over the slices. The top's global
route step now places an M6 obstruction on each slice's outline before it
routes, and the router crosses the slices on M7 and turns in the channels.
M7 runs in the same direction as the slices' M5, two layers up, with the
empty M6 between them. We did not extract both levels together, so flat
timing still leaves out the coupling between the top's M7 and a slice's M5,
and this remains a listed limit. The check now runs with ``--max M6=0`` in
``make checks-layout``, and its bad case (``tests/cases/wires_over_slice.def``,
an M6 wire across a slice) fails as it must.

=============== ========== ========== ========== ==========
Signal wire, um M6 before  M7 before  M6 after   M7 after
=============== ========== ========== ========== ==========
``u_slice0``    5,937.8    9,322.1    0          3,996.3
``u_slice1``    5,307.9    1,925.0    0          0
``u_slice2``    4,703.8    3,337.2    0          1,559.5
``u_slice3``    1,526.6    686.8      0          0
=============== ========== ========== ========== ==========

M4 and M5 each show about 3 um over every slice, where the top's wires reach
the slice pins on the slice edge.

The top still routes clean with the obstruction. Global route leaves one
gcell edge over capacity, detailed route ends with no violations, and the
top's worst setup slack after routing is +74.3 ps against +56.3 ps without
the obstruction. Flat timing on the same layouts gives setup +8.6 ps and
hold +1.2 ps (six sessions, func and shift at SS, TT and FF). Both figures
come from the layouts that the scripts of commit ``b1277f7`` build with ``make
gds-top``, timed by ``make check-flat-timing``.
