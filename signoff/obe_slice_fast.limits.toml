# Aboyne-OBE book slice, 1.15 GHz speed grade: the specification's targets at the grade's clock
kind = "block"
kit = "asap7"

# the slice is planned at 24,000 cells, and the ceiling is twice that
cells = 48000

[limits]
# 3% per rail in all; this grade shares it as 0.82% inside each slice and
# 2.18% at the top, from 0.68% and 1.80% measured at 1.06 GHz scaled by the
# clock, which leaves each level the same room
ir_drop_pct = 0.82

[routing]
top_layer = "M5"

[power]
corner = "SS"
# 4 mW at 1.06 GHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 4.34

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# the base's outline, so that the chip's floorplan takes either grade
[[goal]]
figure = "die_area_um2"
min = 13650
max = 13790
