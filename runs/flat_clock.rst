Flat clock skew: the register files' clock feeds
================================================

Flat timing over both levels read 139.4 ps of clock skew at SS with the
register files' clock pins (limit 100 ps), 80.5 ps over registers alone
(runs/signoff_5.rst). The slice's tree step detaches the sixteen register
file clock pins before the tree builder runs, then gives each register file
a BUFx12f of its own, fed one level above its nearest leaf
(``attach_macro_clocks``). A report on the routed base slice at SS (scratch
script, extracted wires) showed where the spread came from:

======================  ===================  =========================
register file           fed from             rclk arrival at SS (ps)
======================  ===================  =========================
g_ladder[0], [1]        clknet_6_2__f_clk    307.0, 309.7
g_ladder[2], [3]        clknet_6_9__f_clk    281.8, 280.0
g_ladder[4], [5]        clknet_leaf_0_clk    171.1, 173.8
g_ladder[6], [7]        clknet_6_19__f_clk   280.2, 278.9
======================  ===================  =========================

The net one level above the nearest leaf lies at different depths of the
tree, and a leaf net itself (``clknet_leaf_0_clk``) for two of them, so the
register files spread over 139 ps while the registers spread over 80 ps.
The register file 0 read path into ``acc_result`` launched 85 ps after its
capture register's clock.

The change (``flow/common/macro_clock.tcl``, ``attach_macro_clocks_timed``)
measures instead of guessing: the registers' median clock arrival is the
target, and for each register file the twelve tree nets whose drivers stand
nearest, the nearest leaf and the four nets above it are tried on the placed
wires, keeping the one that brings its pins nearest the target; a second
buffer is tried only where none comes within 15 ps.

Trial runs, each on the base of the fifth runs from the stitched placement
(scratch folder, flow scripts of this commit's tree step):

======================  ===============================  ==================
trial                   register files off the median    tree step setup
======================  ===============================  ==================
4 nearest leaves and    0.1 to 12.8 ps, but g_ladder[4]  +32.7 ps
their parents           64.0 ps early, [5] fed behind
                        [4]'s buffer
with a second buffer    [4] 46.3 ps, [5] 35.5 ps early   +14.4 ps
12 nearest nets of any  0.1 to 12.8 ps, one buffer each  +18.3 ps
depth (as committed)
======================  ===============================  ==================

The committed form, routed (scratch folder, before the whole runs): flow
setup +10.9 ps and hold +2.0 ps, 68,938 cells; with the base top,
``make check-clock-flat`` passed at 79.8 ps of skew at SS and 44.7 ps at FF
(insertion 543.0 and 339.2 ps), and ``make check-flat-timing`` at +8.9 ps
setup and +1.7 ps hold. The whole runs with it are in runs/signoff_6.rst.
