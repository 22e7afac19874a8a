Release 1.3.2: the core reset and the register front's done copy
================================================================

Release 1.3.2 mends one fault of the top level, which every revision and
the grade share: the core reset's clear of the register front's copy of the
core's done flag could acknowledge an access and keep its request, so that
the next access was answered with the old data and never carried out. The
slices and their layouts are unchanged. The base top and the grade's top
were laid out again, and the ECO tops are copies of the base top as before.
The figures below come from one ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of ``4394c8b`` unless another run is named.

The fault
---------

Release 1.3.1 let ``rst_n`` clear the front's copy of the done flag
asynchronously (``obe_sync_clear``). That copy fed ``request_q``,
``acknowledge_q`` and the 32 ``reg_rdata`` flops through ``complete``, and
``request_q`` and the 45 held-word flops through ``start``, each on its own.
With ``rst_n`` falling a few hundred picoseconds before the ``reg_clk`` edge
at which an access completed, ``acknowledge_q`` could still take the copy at
1 while ``request_q`` took it at 0 (on a gate-level netlist at TT the path
from the cleared copy was 413 ps to ``acknowledge_q`` and 272 ps to
``request_q``). ``reg_ack`` then rose, the request stayed high, the core
carried it out again after the reset, and its done answered the master's
next access with the first access's data.

The mend
--------

``acknowledge_q`` is now the only ``reg_clk`` flop that takes the copy. It
rises on ``request_q & ~acknowledge_q & copy``; ``request_q`` falls in the
cycle after it rises; ``reg_rdata`` loads the core's word in every cycle of a
pending request, the last time at the edge where ``acknowledge_q`` rises.
``start`` no longer reads the copy: it waits for the busy flag's copy alone,
and the core lowers its done flag two ``clk`` cycles (1.9 ns) before its busy
flag, so the busy copy never reads low while the done copy still reads high,
after ``reg_rst_n`` too. Where ``rst_n`` meets the completing edge, the one
flop either rises, and the access completes with its data, or stays low, and
the request is carried out once after the reset.

The bench runs on RTL without delays and cannot show the race. The test is
a timer check, ``make check-done-copy``: on the routed top, with the clear
arcs traced as in the functional constraints and sign-off's extraction, it
lists the endpoint of every path from ``rst_n`` through the copy's two flops
and requires exactly one ``reg_clk`` flop among them, at SS and FF.

============================================ ================ ================
``make check-done-copy``, SS and FF          release 1.3.1    this release
============================================ ================ ================
base top (the ECO tops are its copies)       fail, 79 flops   pass, 1 flop
grade top                                    fail, 79 flops   pass, 1 flop
============================================ ================ ================

The 1.3.1 figures come from the routed tops of that release's record run of
``a19c1ef``; the 79 are ``acknowledge_q``, ``request_q``, ``reg_rdata``,
``held_we``, ``held_address`` and ``held_wdata``. The bad case synthesizes
the top from a copy of the sources in which ``reg_rdata`` loads on the copy
itself, and must find 33. The sign-off crossing check takes ``reg_rdata`` as
a qualified word as before; the reasons of the reset and read-data
crossings now say what the front does.

The locked bench passes all its runs on the new RTL in every revision and
the grade, and the top's mutants stay 29 of 30 and 20 of 20.

The grade's hold repair on routed wires
---------------------------------------

The grade's first new top missed hold at FF in sign-off by 0.07 fs, from
``u_slice2/trig_data[63]`` into ``u_merge.g_slice[2].arrived_data[61]``, in
the functional and the shift mode. The routed hold repair had read +4.3 ps
there. Its capture clock runs nine buffers deeper than its launch, and
sign-off's extraction reads each of them slower (capture 372.7 ps against
356.5 ps, launch 185.4 ps against 174.5 ps). The grade's routed hold repair
now keeps 7 ps in place of 4. The stages before it are unchanged; it added 47
buffers in place of 19 and read +7.0 ps at its end, and sign-off's slack
check then passed (``4394c8b``). The base top's repair keeps 4 ps, and
sign-off reads its hold at FF at +2.5 ps.

The grade's slice clock buffers
-------------------------------

The record run of ``4394c8b`` gave SIGNOFF PASS at all eight levels, but
the grade's flat timing failed::

  FAIL flat timing: worst setup -6.0 ps (func_SS), worst hold 2.4 ps (func_FF),
  sessions 6; setup -6.0 ps inside the top (func_SS,
  u_merge.output_data[17]$_DFFE_PP_/QN to trig_data[17])

Sign-off read the grade's top alone at +35.9 ps. Flat timing counts the port
budgets from the mean clock arrival over every register, and the slices'
registers, most of the block's, arrive before the top's own. The new
placement gave the grade's top a clock tree 50 ps later than release
1.3.1's (mean top insertion at SS 537.4 against 481.7 ps, tree wire 30.0
against 19.0 mm), and the reference then lay 61 ps before the top's mean,
where the layout steps allow 40 ps. The base top, whose tree is as late,
has buffered its slices' clock pins since release 1.3.1, and the grade now
does the same (``a14b63c``). On the rebuilt grade top, with the project's
own extraction: flat timing passes (worst setup +23.7 ps inside a slice,
hold +6.4 ps) and the block's clock passes (SS insertion 583.1 ps, skew
73.3 ps).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``4394c8b``
gave SIGNOFF PASS at all eight levels and ``signoff: 67 passed, 2 failed``
in 113 minutes on 15 cores. The failures were the listed clamp reserve and
the grade's flat timing above. ``a14b63c`` changes only the grade's top
settings and views, so the same checkout was moved to it and ``make
signoff-fast SIGNOFF_FLAGS=--record`` rebuilt the grade's top from its clock
tree stage (its slice and the other designs' layouts stayed as they were)
and gave SIGNOFF PASS at both grade levels, ``signoff-fast: 15 passed, 0
failed``, in 85 minutes beside other runs. The grade's figures below come
from that run.

============================ ============= ============= =============
Figure                       base top      grade top     release 1.3.1
                                                         (base, grade)
============================ ============= ============= =============
setup, func SS               +59.6 ps      +26.1 ps      +74.8, +6.4
hold, func FF                +2.5 ps       +4.4 ps       +3.2, +2.8
IR drop, VDD                 1.80%         1.95%         1.80%, 1.94%
power, workload at SS        373.3 mW      404.3 mW      373.2, 403.5
placed cells                 15,304        15,467        15,065, 14,364
synthesized cells            11,281        11,295        11,248, 11,151
hold buffers                 490           686           498, 449
flat setup SS, hold FF       +18.7, +4.2   +23.7, +6.4   +18.7/+4.4,
                                                         +19.9/+4.3
flat insertion, skew SS      569.4, 80.6   583.1, 73.3   558.6/71.3,
                                                         499.2/65.0
global route over adjusted   757 edges     616 edges     370, 16
capacity, all with free      (764 tracks)  (646 tracks)
tracks
============================ ============= ============= =============

The base top's worst setup path is the order table's ``empty_slot_errors``
counter and the grade top's is ``feed_tvalid`` into the parser's ready
register. Sign-off reads the reset bounds at SS at +100.1 ps from ``rst_n``
to ``trig_valid`` and +168.0 ps to ``feed_tready`` in the base (473 ps), and
+78.1 ps and +147.3 ps in the grade (399 ps); ``make check-reset-outputs``
reads ``reg_rst_n`` to ``reg_ack`` at +2,005.7 ps and +1,992.3 ps (2.4 ns).
The ECO tops are the base top's copies and read its figures; their flat
timing reads +10.3/+3.1 ps (ECO) and +10.0/+3.0 ps (second ECO). Line and
branch coverage at the top fell from 100% to 99.7%: the core state
machine's default branch, which only its two unused codes take, is not
reached. Mutants at the top stay 29 of 30 and 20 of 20, and every bench run
passes with 1,000 words per 1,000 cycles and 16 cycles of latency. Both
tops' global routes report more edges over the adjusted capacity than in
release 1.3.1, from the new placements; detailed routing ends with no
violation on both.

Each level then passed again with ``--release`` on the same layouts, in
runs of their own against these records (SIGNOFF PASS at all eight
levels), and ``make handoff`` built four folders of 96 files each from that
build. CI (``make ci``) on a clean checkout of ``4394c8b``, with an empty
HOME, gave ``ci: 10 passed, 0 failed`` in 17 minutes, and on ``a14b63c``
gave ``ci: 10 passed, 0 failed`` in 15 minutes.

What was not done
-----------------

- No gate-level simulation with delays that moves ``rst_n`` across the
  completing ``reg_clk`` edge was built. The timer check shows the structure
  (one flop takes the copy); that this one flop yields only the two allowed
  outcomes rests on the RTL and on the reasoning above.
- ``acknowledge_q`` can still go metastable when ``rst_n`` falls at its
  edge, as any flop taking an asynchronous signal can. It has a full
  ``reg_clk`` period (4.0 ns) to resolve before ``request_q`` and the master
  take it.
- The tops' global route overflow over the router's adjusted capacity
  grew with the new placements (757 edges in the base top, 616 in the
  grade's, all with free tracks), and no fix was tried in this release.
- The grade's first layout of this release and its record's flat timing
  each needed a change, described above; the base's routed hold repair
  margin (4 ps) was not raised, and sign-off reads the base top's hold at
  +2.5 ps.
