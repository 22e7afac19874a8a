# Aboyne-OBE book slice, the hardened partition: the specification's targets
kind = "block"
kit = "asap7"

# the slice is planned at 24,000 cells, and the ceiling is twice that
cells = 48000

[limits]
# 3% per rail in all, shared as 2% at the top and 1% inside each slice
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 4.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The outline frozen with the RTL: the die that 54% utilization gives to the
# frozen netlist, counting macros (140.72 x 97.47 um)
[[goal]]
figure = "die_area_um2"
min = 13650
max = 13790
