# Book slice, the hardened partition
include = "signoff/obe_slice.limits.toml"
design = "designs/obe_slice.json"

# layout stage whose DEF is judged; -D stage=stitch takes the placed design
[vars]
stage = "final"

[files]
synth = "build/obe_slice/synth/obe_slice.v"
def = "build/obe_slice/$stage/obe_slice.def"
gds = "build/obe_slice/final/obe_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# the order table's macro, only in the top's RTL that the bench runs around the slice
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/obe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obe_slice_shift.sdc"]

# port budgets, derived in the specification from the top's wire lengths
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]"]
reason = "the operation kind is carried for the clamp revision, and the base revision's accumulate does not read it"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest slice register, the imbalance threshold, holds 26 bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized, so it has no synchronizer for test mode to bypass"
