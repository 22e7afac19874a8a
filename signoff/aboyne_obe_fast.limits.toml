# Aboyne-OBE top level, 1.15 GHz speed grade: the specification's targets at the grade's clock
kind = "block"
kit = "asap7"

# the top's own logic is planned at 16,000 cells, and the ceiling is twice that
cells = 32000

[limits]
# 3% per rail in all; this grade shares it as 0.82% inside each slice and
# 2.18% at the top, from 0.68% and 1.80% measured at 1.06 GHz scaled by the
# clock, which leaves each level the same room
ir_drop_pct = 2.18

[routing]
top_layer = "M7"

[power]
corner = "SS"
# 6 mW at 1.06 GHz, scaled with the clock
macro_mw.fakeram7_2048x39 = 6.51

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register port, 40% of its clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# feed, triggers and every other core-clock port; the delays outside the
# block do not shorten with the faster bin
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the base's outline, so that the chip's floorplan takes either grade
[[goal]]
figure = "die_area_um2"
min = 102600
max = 102710

# one message a cycle, and message-to-trigger latency, from the testbench's workload
[[goal]]
figure = "bench_accepted_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 18
