# Order book engine, top level, second ECO revision: CLAMPED write-one-to-clear in every slice
include = "signoff/aboyne_obe.limits.toml"
design = "build/eco2/aboyne_obe.json"

# layout stage whose DEF is judged; -D stage=stitch takes the placed design
[vars]
stage = "final"

[files]
synth = "build/aboyne_obe/synth/aboyne_obe.v"
def = "build/aboyne_obe_eco2/$stage/aboyne_obe.def"
gds = "build/aboyne_obe_eco2/final/aboyne_obe.gds"

# Bumps in a checkerboard of VDD and VSS, each fed at the M9 strap of its
# net beside it, as the top's grid step writes them
[power]
sources.VDD = [["M9", 8.500, 10.000], ["M9", 8.500, 50.000], ["M9", 8.500, 90.000], ["M9", 8.500, 130.000], ["M9", 8.500, 170.000], ["M9", 8.500, 210.000], ["M9", 28.500, 30.000], ["M9", 28.500, 70.000], ["M9", 28.500, 110.000], ["M9", 28.500, 150.000], ["M9", 28.500, 190.000], ["M9", 48.500, 10.000], ["M9", 48.500, 50.000], ["M9", 48.500, 90.000], ["M9", 48.500, 130.000], ["M9", 48.500, 170.000], ["M9", 48.500, 210.000], ["M9", 68.500, 30.000], ["M9", 68.500, 70.000], ["M9", 68.500, 110.000], ["M9", 68.500, 150.000], ["M9", 68.500, 190.000], ["M9", 88.500, 10.000], ["M9", 88.500, 50.000], ["M9", 88.500, 90.000], ["M9", 88.500, 130.000], ["M9", 88.500, 170.000], ["M9", 88.500, 210.000], ["M9", 108.500, 30.000], ["M9", 108.500, 70.000], ["M9", 108.500, 110.000], ["M9", 108.500, 150.000], ["M9", 108.500, 190.000], ["M9", 128.500, 10.000], ["M9", 128.500, 50.000], ["M9", 128.500, 90.000], ["M9", 128.500, 130.000], ["M9", 128.500, 170.000], ["M9", 128.500, 210.000], ["M9", 148.500, 30.000], ["M9", 148.500, 70.000], ["M9", 148.500, 110.000], ["M9", 148.500, 150.000], ["M9", 148.500, 190.000], ["M9", 168.500, 10.000], ["M9", 168.500, 50.000], ["M9", 168.500, 90.000], ["M9", 168.500, 130.000], ["M9", 168.500, 170.000], ["M9", 168.500, 210.000], ["M9", 188.500, 30.000], ["M9", 188.500, 70.000], ["M9", 188.500, 110.000], ["M9", 188.500, 150.000], ["M9", 188.500, 190.000], ["M9", 208.500, 10.000], ["M9", 208.500, 50.000], ["M9", 208.500, 90.000], ["M9", 208.500, 130.000], ["M9", 208.500, 170.000], ["M9", 208.500, 210.000], ["M9", 228.500, 30.000], ["M9", 228.500, 70.000], ["M9", 228.500, 110.000], ["M9", 228.500, 150.000], ["M9", 228.500, 190.000], ["M9", 248.500, 10.000], ["M9", 248.500, 50.000], ["M9", 248.500, 90.000], ["M9", 248.500, 130.000], ["M9", 248.500, 170.000], ["M9", 248.500, 210.000], ["M9", 268.500, 30.000], ["M9", 268.500, 70.000], ["M9", 268.500, 110.000], ["M9", 268.500, 150.000], ["M9", 268.500, 190.000], ["M9", 288.500, 10.000], ["M9", 288.500, 50.000], ["M9", 288.500, 90.000], ["M9", 288.500, 130.000], ["M9", 288.500, 170.000], ["M9", 288.500, 210.000], ["M9", 308.500, 30.000], ["M9", 308.500, 70.000], ["M9", 308.500, 110.000], ["M9", 308.500, 150.000], ["M9", 308.500, 190.000], ["M9", 328.500, 10.000], ["M9", 328.500, 50.000], ["M9", 328.500, 90.000], ["M9", 328.500, 130.000], ["M9", 328.500, 170.000], ["M9", 328.500, 210.000], ["M9", 348.500, 30.000], ["M9", 348.500, 70.000], ["M9", 348.500, 110.000], ["M9", 348.500, 150.000], ["M9", 348.500, 190.000], ["M9", 368.500, 10.000], ["M9", 368.500, 50.000], ["M9", 368.500, 90.000], ["M9", 368.500, 130.000], ["M9", 368.500, 170.000], ["M9", 368.500, 210.000], ["M9", 388.500, 30.000], ["M9", 388.500, 70.000], ["M9", 388.500, 110.000], ["M9", 388.500, 150.000], ["M9", 388.500, 190.000], ["M9", 408.500, 10.000], ["M9", 408.500, 50.000], ["M9", 408.500, 90.000], ["M9", 408.500, 130.000], ["M9", 408.500, 170.000], ["M9", 408.500, 210.000], ["M9", 428.500, 30.000], ["M9", 428.500, 70.000], ["M9", 428.500, 110.000], ["M9", 428.500, 150.000], ["M9", 428.500, 190.000], ["M9", 448.500, 10.000], ["M9", 448.500, 50.000], ["M9", 448.500, 90.000], ["M9", 448.500, 130.000], ["M9", 448.500, 170.000], ["M9", 448.500, 210.000]]
sources.VSS = [["M9", 11.500, 30.000], ["M9", 11.500, 70.000], ["M9", 11.500, 110.000], ["M9", 11.500, 150.000], ["M9", 11.500, 190.000], ["M9", 31.500, 10.000], ["M9", 31.500, 50.000], ["M9", 31.500, 90.000], ["M9", 31.500, 130.000], ["M9", 31.500, 170.000], ["M9", 31.500, 210.000], ["M9", 51.500, 30.000], ["M9", 51.500, 70.000], ["M9", 51.500, 110.000], ["M9", 51.500, 150.000], ["M9", 51.500, 190.000], ["M9", 71.500, 10.000], ["M9", 71.500, 50.000], ["M9", 71.500, 90.000], ["M9", 71.500, 130.000], ["M9", 71.500, 170.000], ["M9", 71.500, 210.000], ["M9", 91.500, 30.000], ["M9", 91.500, 70.000], ["M9", 91.500, 110.000], ["M9", 91.500, 150.000], ["M9", 91.500, 190.000], ["M9", 111.500, 10.000], ["M9", 111.500, 50.000], ["M9", 111.500, 90.000], ["M9", 111.500, 130.000], ["M9", 111.500, 170.000], ["M9", 111.500, 210.000], ["M9", 131.500, 30.000], ["M9", 131.500, 70.000], ["M9", 131.500, 110.000], ["M9", 131.500, 150.000], ["M9", 131.500, 190.000], ["M9", 151.500, 10.000], ["M9", 151.500, 50.000], ["M9", 151.500, 90.000], ["M9", 151.500, 130.000], ["M9", 151.500, 170.000], ["M9", 151.500, 210.000], ["M9", 171.500, 30.000], ["M9", 171.500, 70.000], ["M9", 171.500, 110.000], ["M9", 171.500, 150.000], ["M9", 171.500, 190.000], ["M9", 191.500, 10.000], ["M9", 191.500, 50.000], ["M9", 191.500, 90.000], ["M9", 191.500, 130.000], ["M9", 191.500, 170.000], ["M9", 191.500, 210.000], ["M9", 211.500, 30.000], ["M9", 211.500, 70.000], ["M9", 211.500, 110.000], ["M9", 211.500, 150.000], ["M9", 211.500, 190.000], ["M9", 231.500, 10.000], ["M9", 231.500, 50.000], ["M9", 231.500, 90.000], ["M9", 231.500, 130.000], ["M9", 231.500, 170.000], ["M9", 231.500, 210.000], ["M9", 251.500, 30.000], ["M9", 251.500, 70.000], ["M9", 251.500, 110.000], ["M9", 251.500, 150.000], ["M9", 251.500, 190.000], ["M9", 271.500, 10.000], ["M9", 271.500, 50.000], ["M9", 271.500, 90.000], ["M9", 271.500, 130.000], ["M9", 271.500, 170.000], ["M9", 271.500, 210.000], ["M9", 291.500, 30.000], ["M9", 291.500, 70.000], ["M9", 291.500, 110.000], ["M9", 291.500, 150.000], ["M9", 291.500, 190.000], ["M9", 311.500, 10.000], ["M9", 311.500, 50.000], ["M9", 311.500, 90.000], ["M9", 311.500, 130.000], ["M9", 311.500, 170.000], ["M9", 311.500, 210.000], ["M9", 331.500, 30.000], ["M9", 331.500, 70.000], ["M9", 331.500, 110.000], ["M9", 331.500, 150.000], ["M9", 331.500, 190.000], ["M9", 351.500, 10.000], ["M9", 351.500, 50.000], ["M9", 351.500, 90.000], ["M9", 351.500, 130.000], ["M9", 351.500, 170.000], ["M9", 351.500, 210.000], ["M9", 371.500, 30.000], ["M9", 371.500, 70.000], ["M9", 371.500, 110.000], ["M9", 371.500, 150.000], ["M9", 371.500, 190.000], ["M9", 391.500, 10.000], ["M9", 391.500, 50.000], ["M9", 391.500, 90.000], ["M9", 391.500, 130.000], ["M9", 391.500, 170.000], ["M9", 391.500, 210.000], ["M9", 411.500, 30.000], ["M9", 411.500, 70.000], ["M9", 411.500, 110.000], ["M9", 411.500, 150.000], ["M9", 411.500, 190.000], ["M9", 431.500, 10.000], ["M9", 431.500, 50.000], ["M9", 431.500, 90.000], ["M9", 431.500, 130.000], ["M9", 431.500, 170.000], ["M9", 431.500, 210.000], ["M9", 451.500, 30.000], ["M9", 451.500, 70.000], ["M9", 451.500, 110.000], ["M9", 451.500, 150.000], ["M9", 451.500, 190.000]]

[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "obe_slice"
lef = "build/obe_slice_eco2/views/obe_slice.lef"
gds = "build/obe_slice_eco2/final/obe_slice.gds"
report = "build/signoff_full/obe_slice_eco2/report.json"
lib = { slow = "build/obe_slice_eco2/views/obe_slice_SS.lib", typical = "build/obe_slice_eco2/views/obe_slice_TT.lib", fast = "build/obe_slice_eco2/views/obe_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aboyne_obe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aboyne_obe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each is asserted asynchronously and released through obe_reset_sync in its own clock domain, and rst_n also clears the register front's copy of the core's done flag, which the core holds low while rst_n is released and which one reg_clk flop alone, the front's acknowledge, takes"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets still while it shifts"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regif.request_q*"]
reason = "the front's request level, two flops of obe_sync into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif.core_busy*", "u_regif.core_done*"]
reason = "the core's busy and done levels, two flops each into reg_clk (obe_sync, and obe_sync_clear for the done flag)"

[[crossing]]
scheme = "qualified"
from = ["u_regif.held_we*", "u_regif.held_address*", "u_regif.held_wdata*"]
reason = "held by the front from before its request rises until the core is done, and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regif.core_rdata*"]
reason = "held by the core from its done flag until the request falls, and loaded in reg_clk in each cycle of a pending request, the last time at the edge where the acknowledge rises on the synchronized done flag"

[[allow]]
what = "unread_input"
names = [
  "feed_tdata[24]", "feed_tdata[25]", "feed_tdata[26]", "feed_tdata[27]", "feed_tdata[28]", "feed_tdata[29]", "feed_tdata[30]", "feed_tdata[31]",
  "feed_tdata[80]", "feed_tdata[81]", "feed_tdata[82]", "feed_tdata[83]", "feed_tdata[84]", "feed_tdata[85]", "feed_tdata[86]", "feed_tdata[87]",
  "feed_tdata[88]", "feed_tdata[89]", "feed_tdata[90]", "feed_tdata[91]", "feed_tdata[92]", "feed_tdata[93]", "feed_tdata[94]", "feed_tdata[95]",
  "feed_tdata[141]", "feed_tdata[142]", "feed_tdata[143]", "feed_tdata[144]", "feed_tdata[145]", "feed_tdata[146]", "feed_tdata[147]", "feed_tdata[148]",
  "feed_tdata[149]", "feed_tdata[150]", "feed_tdata[151]", "feed_tdata[152]", "feed_tdata[153]", "feed_tdata[154]", "feed_tdata[155]", "feed_tdata[156]",
  "feed_tdata[157]", "feed_tdata[158]", "feed_tdata[159]", "feed_tdata[160]", "feed_tdata[161]", "feed_tdata[162]", "feed_tdata[163]", "feed_tdata[164]",
  "feed_tdata[165]", "feed_tdata[166]", "feed_tdata[167]", "feed_tdata[168]", "feed_tdata[169]", "feed_tdata[170]", "feed_tdata[171]", "feed_tdata[172]",
  "feed_tdata[173]", "feed_tdata[174]", "feed_tdata[175]", "feed_tdata[176]", "feed_tdata[177]", "feed_tdata[178]", "feed_tdata[179]", "feed_tdata[180]",
  "feed_tdata[181]", "feed_tdata[182]", "feed_tdata[183]", "feed_tdata[184]", "feed_tdata[185]", "feed_tdata[186]", "feed_tdata[187]", "feed_tdata[188]",
  "feed_tdata[189]", "feed_tdata[190]", "feed_tdata[191]", "feed_tdata[192]", "feed_tdata[193]", "feed_tdata[194]", "feed_tdata[195]", "feed_tdata[196]",
  "feed_tdata[197]", "feed_tdata[198]", "feed_tdata[199]", "feed_tdata[200]", "feed_tdata[201]", "feed_tdata[202]", "feed_tdata[203]", "feed_tdata[204]",
  "feed_tdata[205]", "feed_tdata[206]", "feed_tdata[207]", "feed_tdata[208]", "feed_tdata[209]", "feed_tdata[210]", "feed_tdata[211]", "feed_tdata[212]",
  "feed_tdata[213]", "feed_tdata[214]", "feed_tdata[215]", "feed_tdata[216]", "feed_tdata[217]", "feed_tdata[218]", "feed_tdata[219]", "feed_tdata[220]",
  "feed_tdata[221]", "feed_tdata[222]", "feed_tdata[223]", "feed_tdata[224]", "feed_tdata[225]", "feed_tdata[226]", "feed_tdata[227]", "feed_tdata[228]",
  "feed_tdata[229]", "feed_tdata[230]", "feed_tdata[231]", "feed_tdata[232]", "feed_tdata[233]", "feed_tdata[234]", "feed_tdata[235]", "feed_tdata[236]",
  "feed_tdata[237]", "feed_tdata[238]", "feed_tdata[239]", "feed_tdata[240]", "feed_tdata[241]", "feed_tdata[242]", "feed_tdata[243]", "feed_tdata[244]",
  "feed_tdata[245]", "feed_tdata[246]", "feed_tdata[247]", "feed_tdata[248]", "feed_tdata[249]", "feed_tdata[250]", "feed_tdata[251]", "feed_tdata[252]",
  "feed_tdata[253]", "feed_tdata[254]", "feed_tdata[255]",
]
reason = "the feed word bits that no message field uses are ignored, as the interface specification states"

# The top's own RTL and layout do not change. Only the slices' views and GDS
# are those of the ECO revision, so the top's DEF is the base's file for file.
# The frozen check refuses a DEF start equal to the layout that it judges, so
# the start is the base top's routed netlist, and make check-top-frozen
# compares the DEF (placement, wires, pins and outline) byte for byte.
[frozen]
start = "build/aboyne_obe_eco/final/aboyne_obe.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "The clamp lies inside the slices, whose pins, outline and abstract stay as in the base, so the top keeps every port, cell, connection and clock tree sink of the base. Placement, wires, pins and outline need a DEF start, which equals this layout; make check-top-frozen compares the DEF and netlist with the base top's byte for byte instead."

# The ECO top's abstract and timing models as handed to chip integration,
# checked against the views that this layout gives
[[rebuilt]]
committed = "views/aboyne_obe/eco2/*.lef"
built = "build/aboyne_obe_eco2/views/*.lef"

[[rebuilt]]
committed = "views/aboyne_obe/eco2/*.lib"
built = "build/aboyne_obe_eco2/views/*.lib"
