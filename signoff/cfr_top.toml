include = "signoff/cfr_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/synth/cfr_top.v"
def = "build/flow/top/final.def"
gds = "build/flow/top/final.gds"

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
# The bump array: one bump on every second M9 strap of each rail, 43.2 um apart across
# and 50 um up, where the straps of pdn.tcl lie in the top's outline.
[power]
sources.VDD = [["M9", 6.6, 30.0], ["M9", 49.8, 30.0], ["M9", 93.0, 30.0], ["M9", 136.2, 30.0], ["M9", 179.4, 30.0], ["M9", 222.6, 30.0], ["M9", 6.6, 80.0], ["M9", 49.8, 80.0], ["M9", 93.0, 80.0], ["M9", 136.2, 80.0], ["M9", 179.4, 80.0], ["M9", 222.6, 80.0], ["M9", 6.6, 130.0], ["M9", 49.8, 130.0], ["M9", 93.0, 130.0], ["M9", 136.2, 130.0], ["M9", 179.4, 130.0], ["M9", 222.6, 130.0], ["M9", 6.6, 180.0], ["M9", 49.8, 180.0], ["M9", 93.0, 180.0], ["M9", 136.2, 180.0], ["M9", 179.4, 180.0], ["M9", 222.6, 180.0], ["M9", 6.6, 230.0], ["M9", 49.8, 230.0], ["M9", 93.0, 230.0], ["M9", 136.2, 230.0], ["M9", 179.4, 230.0], ["M9", 222.6, 230.0]]
sources.VSS = [["M9", 25.6, 30.0], ["M9", 68.8, 30.0], ["M9", 112.0, 30.0], ["M9", 155.2, 30.0], ["M9", 198.4, 30.0], ["M9", 25.6, 80.0], ["M9", 68.8, 80.0], ["M9", 112.0, 80.0], ["M9", 155.2, 80.0], ["M9", 198.4, 80.0], ["M9", 25.6, 130.0], ["M9", 68.8, 130.0], ["M9", 112.0, 130.0], ["M9", 155.2, 130.0], ["M9", 198.4, 130.0], ["M9", 25.6, 180.0], ["M9", 68.8, 180.0], ["M9", 112.0, 180.0], ["M9", 155.2, 180.0], ["M9", 198.4, 180.0], ["M9", 25.6, 230.0], ["M9", 68.8, 230.0], ["M9", 112.0, 230.0], ["M9", 155.2, 230.0], ["M9", 198.4, 230.0]]

# PARTITIONS
[[macro]]
name = "cfr_lane"
lef = "build/flow/lane/views/cfr_lane.lef"
gds = "build/flow/lane/final.gds"
lib = { slow = "build/flow/lane/views/cfr_lane_slow.lib", typical = "build/flow/lane/views/cfr_lane_typical.lib", fast = "build/flow/lane/views/cfr_lane_fast.lib" }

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
