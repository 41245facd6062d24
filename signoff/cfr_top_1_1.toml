include = "signoff/cfr_top.limits.toml"
design = "build/eco/cfr_top.json"

[files]
synth = "build/flow/top/synth/cfr_top.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

# ECO ON THE ROUTED 1.0 TOP
# Added cells that the logic check takes as buffers and inverters match no change of a kept
# kind, so they are named in the reason only.
[frozen]
start = "build/flow/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = [
  "u_credit_return.stage[0][0]$_DFF_P_", "u_credit_return.stage[0][1]$_SDFF_PP0_", "_08913_", "_08916_", "_08917_", "_08918_", "hold7124",
  "u_credit_return.stage[1][0]$_DFF_P_", "u_credit_return.stage[1][1]$_DFF_P_", "_08876_", "_08877_",
  "u_output_merge.rst_n_east$_DFF_P_",
  "load_slew3971", "load_slew4036", "load_slew4047", "load_slew4101", "load_slew4344", "rebuffer1003",
  "clkbuf_eco_0", "clkbuf_eco_1",
]
reason = "Release 1.1 places the credit return's stations 0 and 1 and the east reset register where the floorplan puts them, station 0 and the reset register in the east column and station 1 in the north channel at the die's middle. The stations move with their own gates and hold buffer. The six buffers of the old crossing into station 0 are removed. The moved registers are clocked by clkbuf_eco_0 and clkbuf_eco_1, copies of the leaf buffers clkbuf_leaf_18_clk and clkbuf_leaf_17_clk on their input nets, which lose those sinks as clkbuf_leaf_14_clk and clkbuf_leaf_15_clk do. The other added cells are six repeaters on the new station wires, an inverter on station 0's reset and a buffer that keeps the east reset register's scan input off ring_count[2]."

# The estimate of the run record on the top's ECO, made before the run.
[[goal]]
figure = "cells_moved"
max = 12

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_added"
max = 12

[[mode]]
name = "func"
sdc = ["constraints/cfr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
# The bump array: a bump on every fourth M9 strap of each rail, 43.2 um apart across and
# 50 um up, where the straps of pdn_top.tcl lie in the top's outline. A bump's 16 um pad
# covers 16 um of its strap, so each bump feeds the strap at five points 3.2 um apart.
[power]
sources.VDD = [
  ["M9", 7.0, 23.6], ["M9", 7.0, 26.8], ["M9", 7.0, 30.0], ["M9", 7.0, 33.2], ["M9", 7.0, 36.4],
  ["M9", 50.2, 23.6], ["M9", 50.2, 26.8], ["M9", 50.2, 30.0], ["M9", 50.2, 33.2], ["M9", 50.2, 36.4],
  ["M9", 93.4, 23.6], ["M9", 93.4, 26.8], ["M9", 93.4, 30.0], ["M9", 93.4, 33.2], ["M9", 93.4, 36.4],
  ["M9", 136.6, 23.6], ["M9", 136.6, 26.8], ["M9", 136.6, 30.0], ["M9", 136.6, 33.2], ["M9", 136.6, 36.4],
  ["M9", 179.8, 23.6], ["M9", 179.8, 26.8], ["M9", 179.8, 30.0], ["M9", 179.8, 33.2], ["M9", 179.8, 36.4],
  ["M9", 223.0, 23.6], ["M9", 223.0, 26.8], ["M9", 223.0, 30.0], ["M9", 223.0, 33.2], ["M9", 223.0, 36.4],
  ["M9", 7.0, 73.6], ["M9", 7.0, 76.8], ["M9", 7.0, 80.0], ["M9", 7.0, 83.2], ["M9", 7.0, 86.4],
  ["M9", 50.2, 73.6], ["M9", 50.2, 76.8], ["M9", 50.2, 80.0], ["M9", 50.2, 83.2], ["M9", 50.2, 86.4],
  ["M9", 93.4, 73.6], ["M9", 93.4, 76.8], ["M9", 93.4, 80.0], ["M9", 93.4, 83.2], ["M9", 93.4, 86.4],
  ["M9", 136.6, 73.6], ["M9", 136.6, 76.8], ["M9", 136.6, 80.0], ["M9", 136.6, 83.2], ["M9", 136.6, 86.4],
  ["M9", 179.8, 73.6], ["M9", 179.8, 76.8], ["M9", 179.8, 80.0], ["M9", 179.8, 83.2], ["M9", 179.8, 86.4],
  ["M9", 223.0, 73.6], ["M9", 223.0, 76.8], ["M9", 223.0, 80.0], ["M9", 223.0, 83.2], ["M9", 223.0, 86.4],
  ["M9", 7.0, 123.6], ["M9", 7.0, 126.8], ["M9", 7.0, 130.0], ["M9", 7.0, 133.2], ["M9", 7.0, 136.4],
  ["M9", 50.2, 123.6], ["M9", 50.2, 126.8], ["M9", 50.2, 130.0], ["M9", 50.2, 133.2], ["M9", 50.2, 136.4],
  ["M9", 93.4, 123.6], ["M9", 93.4, 126.8], ["M9", 93.4, 130.0], ["M9", 93.4, 133.2], ["M9", 93.4, 136.4],
  ["M9", 136.6, 123.6], ["M9", 136.6, 126.8], ["M9", 136.6, 130.0], ["M9", 136.6, 133.2], ["M9", 136.6, 136.4],
  ["M9", 179.8, 123.6], ["M9", 179.8, 126.8], ["M9", 179.8, 130.0], ["M9", 179.8, 133.2], ["M9", 179.8, 136.4],
  ["M9", 223.0, 123.6], ["M9", 223.0, 126.8], ["M9", 223.0, 130.0], ["M9", 223.0, 133.2], ["M9", 223.0, 136.4],
  ["M9", 7.0, 173.6], ["M9", 7.0, 176.8], ["M9", 7.0, 180.0], ["M9", 7.0, 183.2], ["M9", 7.0, 186.4],
  ["M9", 50.2, 173.6], ["M9", 50.2, 176.8], ["M9", 50.2, 180.0], ["M9", 50.2, 183.2], ["M9", 50.2, 186.4],
  ["M9", 93.4, 173.6], ["M9", 93.4, 176.8], ["M9", 93.4, 180.0], ["M9", 93.4, 183.2], ["M9", 93.4, 186.4],
  ["M9", 136.6, 173.6], ["M9", 136.6, 176.8], ["M9", 136.6, 180.0], ["M9", 136.6, 183.2], ["M9", 136.6, 186.4],
  ["M9", 179.8, 173.6], ["M9", 179.8, 176.8], ["M9", 179.8, 180.0], ["M9", 179.8, 183.2], ["M9", 179.8, 186.4],
  ["M9", 223.0, 173.6], ["M9", 223.0, 176.8], ["M9", 223.0, 180.0], ["M9", 223.0, 183.2], ["M9", 223.0, 186.4],
  ["M9", 7.0, 223.6], ["M9", 7.0, 226.8], ["M9", 7.0, 230.0], ["M9", 7.0, 233.2], ["M9", 7.0, 236.4],
  ["M9", 50.2, 223.6], ["M9", 50.2, 226.8], ["M9", 50.2, 230.0], ["M9", 50.2, 233.2], ["M9", 50.2, 236.4],
  ["M9", 93.4, 223.6], ["M9", 93.4, 226.8], ["M9", 93.4, 230.0], ["M9", 93.4, 233.2], ["M9", 93.4, 236.4],
  ["M9", 136.6, 223.6], ["M9", 136.6, 226.8], ["M9", 136.6, 230.0], ["M9", 136.6, 233.2], ["M9", 136.6, 236.4],
  ["M9", 179.8, 223.6], ["M9", 179.8, 226.8], ["M9", 179.8, 230.0], ["M9", 179.8, 233.2], ["M9", 179.8, 236.4],
  ["M9", 223.0, 223.6], ["M9", 223.0, 226.8], ["M9", 223.0, 230.0], ["M9", 223.0, 233.2], ["M9", 223.0, 236.4]
]
sources.VSS = [
  ["M9", 25.6, 23.6], ["M9", 25.6, 26.8], ["M9", 25.6, 30.0], ["M9", 25.6, 33.2], ["M9", 25.6, 36.4],
  ["M9", 68.8, 23.6], ["M9", 68.8, 26.8], ["M9", 68.8, 30.0], ["M9", 68.8, 33.2], ["M9", 68.8, 36.4],
  ["M9", 112.0, 23.6], ["M9", 112.0, 26.8], ["M9", 112.0, 30.0], ["M9", 112.0, 33.2], ["M9", 112.0, 36.4],
  ["M9", 155.2, 23.6], ["M9", 155.2, 26.8], ["M9", 155.2, 30.0], ["M9", 155.2, 33.2], ["M9", 155.2, 36.4],
  ["M9", 198.4, 23.6], ["M9", 198.4, 26.8], ["M9", 198.4, 30.0], ["M9", 198.4, 33.2], ["M9", 198.4, 36.4],
  ["M9", 25.6, 73.6], ["M9", 25.6, 76.8], ["M9", 25.6, 80.0], ["M9", 25.6, 83.2], ["M9", 25.6, 86.4],
  ["M9", 68.8, 73.6], ["M9", 68.8, 76.8], ["M9", 68.8, 80.0], ["M9", 68.8, 83.2], ["M9", 68.8, 86.4],
  ["M9", 112.0, 73.6], ["M9", 112.0, 76.8], ["M9", 112.0, 80.0], ["M9", 112.0, 83.2], ["M9", 112.0, 86.4],
  ["M9", 155.2, 73.6], ["M9", 155.2, 76.8], ["M9", 155.2, 80.0], ["M9", 155.2, 83.2], ["M9", 155.2, 86.4],
  ["M9", 198.4, 73.6], ["M9", 198.4, 76.8], ["M9", 198.4, 80.0], ["M9", 198.4, 83.2], ["M9", 198.4, 86.4],
  ["M9", 25.6, 123.6], ["M9", 25.6, 126.8], ["M9", 25.6, 130.0], ["M9", 25.6, 133.2], ["M9", 25.6, 136.4],
  ["M9", 68.8, 123.6], ["M9", 68.8, 126.8], ["M9", 68.8, 130.0], ["M9", 68.8, 133.2], ["M9", 68.8, 136.4],
  ["M9", 112.0, 123.6], ["M9", 112.0, 126.8], ["M9", 112.0, 130.0], ["M9", 112.0, 133.2], ["M9", 112.0, 136.4],
  ["M9", 155.2, 123.6], ["M9", 155.2, 126.8], ["M9", 155.2, 130.0], ["M9", 155.2, 133.2], ["M9", 155.2, 136.4],
  ["M9", 198.4, 123.6], ["M9", 198.4, 126.8], ["M9", 198.4, 130.0], ["M9", 198.4, 133.2], ["M9", 198.4, 136.4],
  ["M9", 25.6, 173.6], ["M9", 25.6, 176.8], ["M9", 25.6, 180.0], ["M9", 25.6, 183.2], ["M9", 25.6, 186.4],
  ["M9", 68.8, 173.6], ["M9", 68.8, 176.8], ["M9", 68.8, 180.0], ["M9", 68.8, 183.2], ["M9", 68.8, 186.4],
  ["M9", 112.0, 173.6], ["M9", 112.0, 176.8], ["M9", 112.0, 180.0], ["M9", 112.0, 183.2], ["M9", 112.0, 186.4],
  ["M9", 155.2, 173.6], ["M9", 155.2, 176.8], ["M9", 155.2, 180.0], ["M9", 155.2, 183.2], ["M9", 155.2, 186.4],
  ["M9", 198.4, 173.6], ["M9", 198.4, 176.8], ["M9", 198.4, 180.0], ["M9", 198.4, 183.2], ["M9", 198.4, 186.4],
  ["M9", 25.6, 223.6], ["M9", 25.6, 226.8], ["M9", 25.6, 230.0], ["M9", 25.6, 233.2], ["M9", 25.6, 236.4],
  ["M9", 68.8, 223.6], ["M9", 68.8, 226.8], ["M9", 68.8, 230.0], ["M9", 68.8, 233.2], ["M9", 68.8, 236.4],
  ["M9", 112.0, 223.6], ["M9", 112.0, 226.8], ["M9", 112.0, 230.0], ["M9", 112.0, 233.2], ["M9", 112.0, 236.4],
  ["M9", 155.2, 223.6], ["M9", 155.2, 226.8], ["M9", 155.2, 230.0], ["M9", 155.2, 233.2], ["M9", 155.2, 236.4],
  ["M9", 198.4, 223.6], ["M9", 198.4, 226.8], ["M9", 198.4, 230.0], ["M9", 198.4, 233.2], ["M9", 198.4, 236.4]
]

# PARTITIONS
[[macro]]
name = "cfr_lane"
lef = "build/eco/lane/views/cfr_lane.lef"
gds = "build/eco/lane/final.gds"
lib = { slow = "build/eco/lane/views/cfr_lane_slow.lib", typical = "build/eco/lane/views/cfr_lane_typical.lib", fast = "build/eco/lane/views/cfr_lane_fast.lib" }
report = "build/signoff/cfr_lane_1_1/report.json"

[[macro]]
name = "cfr_projection"
lef = "build/flow/projection/views/cfr_projection.lef"
gds = "build/flow/projection/final.gds"
lib = { slow = "build/flow/projection/views/cfr_projection_slow.lib", typical = "build/flow/projection/views/cfr_projection_typical.lib", fast = "build/flow/projection/views/cfr_projection_fast.lib" }

# SRAMS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]
