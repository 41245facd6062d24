include = "signoff/cfr_top_3_0.limits.toml"
design = "build/power_recovery/cfr_top.json"

[files]
synth = "build/power_recovery/flow/top/synth/cfr_top.v"
def = "build/power_recovery/flow/top/final.def"
gds = "build/power_recovery/flow/top/final.gds"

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
# Release 2.0's bump array, kept for 3.0: a bump on every fourth M9 strap of each rail, 43.2 um
# apart across as in release 1.0, and 40 um up in place of 50, for the drop of about 170 mW
# to stay within the top's 2.0% share. Release 3.0 draws less, so its drop can only fall. A bump's 16 um pad feeds its strap at five points
# 3.2 um apart.
# Written by g4/bumps.py --height 316.17 --pitch 40: bump rows at y = 18.1, 58.1, 98.1, 138.1, 178.1, 218.1, 258.1, 298.1 um.
[power]
sources.VDD = [
  ["M9", 7.0, 11.7], ["M9", 7.0, 14.9], ["M9", 7.0, 18.1], ["M9", 7.0, 21.3], ["M9", 7.0, 24.5],
  ["M9", 50.2, 11.7], ["M9", 50.2, 14.9], ["M9", 50.2, 18.1], ["M9", 50.2, 21.3], ["M9", 50.2, 24.5],
  ["M9", 93.4, 11.7], ["M9", 93.4, 14.9], ["M9", 93.4, 18.1], ["M9", 93.4, 21.3], ["M9", 93.4, 24.5],
  ["M9", 136.6, 11.7], ["M9", 136.6, 14.9], ["M9", 136.6, 18.1], ["M9", 136.6, 21.3], ["M9", 136.6, 24.5],
  ["M9", 179.8, 11.7], ["M9", 179.8, 14.9], ["M9", 179.8, 18.1], ["M9", 179.8, 21.3], ["M9", 179.8, 24.5],
  ["M9", 223.0, 11.7], ["M9", 223.0, 14.9], ["M9", 223.0, 18.1], ["M9", 223.0, 21.3], ["M9", 223.0, 24.5],
  ["M9", 7.0, 51.7], ["M9", 7.0, 54.9], ["M9", 7.0, 58.1], ["M9", 7.0, 61.3], ["M9", 7.0, 64.5],
  ["M9", 50.2, 51.7], ["M9", 50.2, 54.9], ["M9", 50.2, 58.1], ["M9", 50.2, 61.3], ["M9", 50.2, 64.5],
  ["M9", 93.4, 51.7], ["M9", 93.4, 54.9], ["M9", 93.4, 58.1], ["M9", 93.4, 61.3], ["M9", 93.4, 64.5],
  ["M9", 136.6, 51.7], ["M9", 136.6, 54.9], ["M9", 136.6, 58.1], ["M9", 136.6, 61.3], ["M9", 136.6, 64.5],
  ["M9", 179.8, 51.7], ["M9", 179.8, 54.9], ["M9", 179.8, 58.1], ["M9", 179.8, 61.3], ["M9", 179.8, 64.5],
  ["M9", 223.0, 51.7], ["M9", 223.0, 54.9], ["M9", 223.0, 58.1], ["M9", 223.0, 61.3], ["M9", 223.0, 64.5],
  ["M9", 7.0, 91.7], ["M9", 7.0, 94.9], ["M9", 7.0, 98.1], ["M9", 7.0, 101.3], ["M9", 7.0, 104.5],
  ["M9", 50.2, 91.7], ["M9", 50.2, 94.9], ["M9", 50.2, 98.1], ["M9", 50.2, 101.3], ["M9", 50.2, 104.5],
  ["M9", 93.4, 91.7], ["M9", 93.4, 94.9], ["M9", 93.4, 98.1], ["M9", 93.4, 101.3], ["M9", 93.4, 104.5],
  ["M9", 136.6, 91.7], ["M9", 136.6, 94.9], ["M9", 136.6, 98.1], ["M9", 136.6, 101.3], ["M9", 136.6, 104.5],
  ["M9", 179.8, 91.7], ["M9", 179.8, 94.9], ["M9", 179.8, 98.1], ["M9", 179.8, 101.3], ["M9", 179.8, 104.5],
  ["M9", 223.0, 91.7], ["M9", 223.0, 94.9], ["M9", 223.0, 98.1], ["M9", 223.0, 101.3], ["M9", 223.0, 104.5],
  ["M9", 7.0, 131.7], ["M9", 7.0, 134.9], ["M9", 7.0, 138.1], ["M9", 7.0, 141.3], ["M9", 7.0, 144.5],
  ["M9", 50.2, 131.7], ["M9", 50.2, 134.9], ["M9", 50.2, 138.1], ["M9", 50.2, 141.3], ["M9", 50.2, 144.5],
  ["M9", 93.4, 131.7], ["M9", 93.4, 134.9], ["M9", 93.4, 138.1], ["M9", 93.4, 141.3], ["M9", 93.4, 144.5],
  ["M9", 136.6, 131.7], ["M9", 136.6, 134.9], ["M9", 136.6, 138.1], ["M9", 136.6, 141.3], ["M9", 136.6, 144.5],
  ["M9", 179.8, 131.7], ["M9", 179.8, 134.9], ["M9", 179.8, 138.1], ["M9", 179.8, 141.3], ["M9", 179.8, 144.5],
  ["M9", 223.0, 131.7], ["M9", 223.0, 134.9], ["M9", 223.0, 138.1], ["M9", 223.0, 141.3], ["M9", 223.0, 144.5],
  ["M9", 7.0, 171.7], ["M9", 7.0, 174.9], ["M9", 7.0, 178.1], ["M9", 7.0, 181.3], ["M9", 7.0, 184.5],
  ["M9", 50.2, 171.7], ["M9", 50.2, 174.9], ["M9", 50.2, 178.1], ["M9", 50.2, 181.3], ["M9", 50.2, 184.5],
  ["M9", 93.4, 171.7], ["M9", 93.4, 174.9], ["M9", 93.4, 178.1], ["M9", 93.4, 181.3], ["M9", 93.4, 184.5],
  ["M9", 136.6, 171.7], ["M9", 136.6, 174.9], ["M9", 136.6, 178.1], ["M9", 136.6, 181.3], ["M9", 136.6, 184.5],
  ["M9", 179.8, 171.7], ["M9", 179.8, 174.9], ["M9", 179.8, 178.1], ["M9", 179.8, 181.3], ["M9", 179.8, 184.5],
  ["M9", 223.0, 171.7], ["M9", 223.0, 174.9], ["M9", 223.0, 178.1], ["M9", 223.0, 181.3], ["M9", 223.0, 184.5],
  ["M9", 7.0, 211.7], ["M9", 7.0, 214.9], ["M9", 7.0, 218.1], ["M9", 7.0, 221.3], ["M9", 7.0, 224.5],
  ["M9", 50.2, 211.7], ["M9", 50.2, 214.9], ["M9", 50.2, 218.1], ["M9", 50.2, 221.3], ["M9", 50.2, 224.5],
  ["M9", 93.4, 211.7], ["M9", 93.4, 214.9], ["M9", 93.4, 218.1], ["M9", 93.4, 221.3], ["M9", 93.4, 224.5],
  ["M9", 136.6, 211.7], ["M9", 136.6, 214.9], ["M9", 136.6, 218.1], ["M9", 136.6, 221.3], ["M9", 136.6, 224.5],
  ["M9", 179.8, 211.7], ["M9", 179.8, 214.9], ["M9", 179.8, 218.1], ["M9", 179.8, 221.3], ["M9", 179.8, 224.5],
  ["M9", 223.0, 211.7], ["M9", 223.0, 214.9], ["M9", 223.0, 218.1], ["M9", 223.0, 221.3], ["M9", 223.0, 224.5],
  ["M9", 7.0, 251.7], ["M9", 7.0, 254.9], ["M9", 7.0, 258.1], ["M9", 7.0, 261.3], ["M9", 7.0, 264.5],
  ["M9", 50.2, 251.7], ["M9", 50.2, 254.9], ["M9", 50.2, 258.1], ["M9", 50.2, 261.3], ["M9", 50.2, 264.5],
  ["M9", 93.4, 251.7], ["M9", 93.4, 254.9], ["M9", 93.4, 258.1], ["M9", 93.4, 261.3], ["M9", 93.4, 264.5],
  ["M9", 136.6, 251.7], ["M9", 136.6, 254.9], ["M9", 136.6, 258.1], ["M9", 136.6, 261.3], ["M9", 136.6, 264.5],
  ["M9", 179.8, 251.7], ["M9", 179.8, 254.9], ["M9", 179.8, 258.1], ["M9", 179.8, 261.3], ["M9", 179.8, 264.5],
  ["M9", 223.0, 251.7], ["M9", 223.0, 254.9], ["M9", 223.0, 258.1], ["M9", 223.0, 261.3], ["M9", 223.0, 264.5],
  ["M9", 7.0, 291.7], ["M9", 7.0, 294.9], ["M9", 7.0, 298.1], ["M9", 7.0, 301.3], ["M9", 7.0, 304.5],
  ["M9", 50.2, 291.7], ["M9", 50.2, 294.9], ["M9", 50.2, 298.1], ["M9", 50.2, 301.3], ["M9", 50.2, 304.5],
  ["M9", 93.4, 291.7], ["M9", 93.4, 294.9], ["M9", 93.4, 298.1], ["M9", 93.4, 301.3], ["M9", 93.4, 304.5],
  ["M9", 136.6, 291.7], ["M9", 136.6, 294.9], ["M9", 136.6, 298.1], ["M9", 136.6, 301.3], ["M9", 136.6, 304.5],
  ["M9", 179.8, 291.7], ["M9", 179.8, 294.9], ["M9", 179.8, 298.1], ["M9", 179.8, 301.3], ["M9", 179.8, 304.5],
  ["M9", 223.0, 291.7], ["M9", 223.0, 294.9], ["M9", 223.0, 298.1], ["M9", 223.0, 301.3], ["M9", 223.0, 304.5]
]
sources.VSS = [
  ["M9", 25.6, 11.7], ["M9", 25.6, 14.9], ["M9", 25.6, 18.1], ["M9", 25.6, 21.3], ["M9", 25.6, 24.5],
  ["M9", 68.8, 11.7], ["M9", 68.8, 14.9], ["M9", 68.8, 18.1], ["M9", 68.8, 21.3], ["M9", 68.8, 24.5],
  ["M9", 112.0, 11.7], ["M9", 112.0, 14.9], ["M9", 112.0, 18.1], ["M9", 112.0, 21.3], ["M9", 112.0, 24.5],
  ["M9", 155.2, 11.7], ["M9", 155.2, 14.9], ["M9", 155.2, 18.1], ["M9", 155.2, 21.3], ["M9", 155.2, 24.5],
  ["M9", 198.4, 11.7], ["M9", 198.4, 14.9], ["M9", 198.4, 18.1], ["M9", 198.4, 21.3], ["M9", 198.4, 24.5],
  ["M9", 25.6, 51.7], ["M9", 25.6, 54.9], ["M9", 25.6, 58.1], ["M9", 25.6, 61.3], ["M9", 25.6, 64.5],
  ["M9", 68.8, 51.7], ["M9", 68.8, 54.9], ["M9", 68.8, 58.1], ["M9", 68.8, 61.3], ["M9", 68.8, 64.5],
  ["M9", 112.0, 51.7], ["M9", 112.0, 54.9], ["M9", 112.0, 58.1], ["M9", 112.0, 61.3], ["M9", 112.0, 64.5],
  ["M9", 155.2, 51.7], ["M9", 155.2, 54.9], ["M9", 155.2, 58.1], ["M9", 155.2, 61.3], ["M9", 155.2, 64.5],
  ["M9", 198.4, 51.7], ["M9", 198.4, 54.9], ["M9", 198.4, 58.1], ["M9", 198.4, 61.3], ["M9", 198.4, 64.5],
  ["M9", 25.6, 91.7], ["M9", 25.6, 94.9], ["M9", 25.6, 98.1], ["M9", 25.6, 101.3], ["M9", 25.6, 104.5],
  ["M9", 68.8, 91.7], ["M9", 68.8, 94.9], ["M9", 68.8, 98.1], ["M9", 68.8, 101.3], ["M9", 68.8, 104.5],
  ["M9", 112.0, 91.7], ["M9", 112.0, 94.9], ["M9", 112.0, 98.1], ["M9", 112.0, 101.3], ["M9", 112.0, 104.5],
  ["M9", 155.2, 91.7], ["M9", 155.2, 94.9], ["M9", 155.2, 98.1], ["M9", 155.2, 101.3], ["M9", 155.2, 104.5],
  ["M9", 198.4, 91.7], ["M9", 198.4, 94.9], ["M9", 198.4, 98.1], ["M9", 198.4, 101.3], ["M9", 198.4, 104.5],
  ["M9", 25.6, 131.7], ["M9", 25.6, 134.9], ["M9", 25.6, 138.1], ["M9", 25.6, 141.3], ["M9", 25.6, 144.5],
  ["M9", 68.8, 131.7], ["M9", 68.8, 134.9], ["M9", 68.8, 138.1], ["M9", 68.8, 141.3], ["M9", 68.8, 144.5],
  ["M9", 112.0, 131.7], ["M9", 112.0, 134.9], ["M9", 112.0, 138.1], ["M9", 112.0, 141.3], ["M9", 112.0, 144.5],
  ["M9", 155.2, 131.7], ["M9", 155.2, 134.9], ["M9", 155.2, 138.1], ["M9", 155.2, 141.3], ["M9", 155.2, 144.5],
  ["M9", 198.4, 131.7], ["M9", 198.4, 134.9], ["M9", 198.4, 138.1], ["M9", 198.4, 141.3], ["M9", 198.4, 144.5],
  ["M9", 25.6, 171.7], ["M9", 25.6, 174.9], ["M9", 25.6, 178.1], ["M9", 25.6, 181.3], ["M9", 25.6, 184.5],
  ["M9", 68.8, 171.7], ["M9", 68.8, 174.9], ["M9", 68.8, 178.1], ["M9", 68.8, 181.3], ["M9", 68.8, 184.5],
  ["M9", 112.0, 171.7], ["M9", 112.0, 174.9], ["M9", 112.0, 178.1], ["M9", 112.0, 181.3], ["M9", 112.0, 184.5],
  ["M9", 155.2, 171.7], ["M9", 155.2, 174.9], ["M9", 155.2, 178.1], ["M9", 155.2, 181.3], ["M9", 155.2, 184.5],
  ["M9", 198.4, 171.7], ["M9", 198.4, 174.9], ["M9", 198.4, 178.1], ["M9", 198.4, 181.3], ["M9", 198.4, 184.5],
  ["M9", 25.6, 211.7], ["M9", 25.6, 214.9], ["M9", 25.6, 218.1], ["M9", 25.6, 221.3], ["M9", 25.6, 224.5],
  ["M9", 68.8, 211.7], ["M9", 68.8, 214.9], ["M9", 68.8, 218.1], ["M9", 68.8, 221.3], ["M9", 68.8, 224.5],
  ["M9", 112.0, 211.7], ["M9", 112.0, 214.9], ["M9", 112.0, 218.1], ["M9", 112.0, 221.3], ["M9", 112.0, 224.5],
  ["M9", 155.2, 211.7], ["M9", 155.2, 214.9], ["M9", 155.2, 218.1], ["M9", 155.2, 221.3], ["M9", 155.2, 224.5],
  ["M9", 198.4, 211.7], ["M9", 198.4, 214.9], ["M9", 198.4, 218.1], ["M9", 198.4, 221.3], ["M9", 198.4, 224.5],
  ["M9", 25.6, 251.7], ["M9", 25.6, 254.9], ["M9", 25.6, 258.1], ["M9", 25.6, 261.3], ["M9", 25.6, 264.5],
  ["M9", 68.8, 251.7], ["M9", 68.8, 254.9], ["M9", 68.8, 258.1], ["M9", 68.8, 261.3], ["M9", 68.8, 264.5],
  ["M9", 112.0, 251.7], ["M9", 112.0, 254.9], ["M9", 112.0, 258.1], ["M9", 112.0, 261.3], ["M9", 112.0, 264.5],
  ["M9", 155.2, 251.7], ["M9", 155.2, 254.9], ["M9", 155.2, 258.1], ["M9", 155.2, 261.3], ["M9", 155.2, 264.5],
  ["M9", 198.4, 251.7], ["M9", 198.4, 254.9], ["M9", 198.4, 258.1], ["M9", 198.4, 261.3], ["M9", 198.4, 264.5],
  ["M9", 25.6, 291.7], ["M9", 25.6, 294.9], ["M9", 25.6, 298.1], ["M9", 25.6, 301.3], ["M9", 25.6, 304.5],
  ["M9", 68.8, 291.7], ["M9", 68.8, 294.9], ["M9", 68.8, 298.1], ["M9", 68.8, 301.3], ["M9", 68.8, 304.5],
  ["M9", 112.0, 291.7], ["M9", 112.0, 294.9], ["M9", 112.0, 298.1], ["M9", 112.0, 301.3], ["M9", 112.0, 304.5],
  ["M9", 155.2, 291.7], ["M9", 155.2, 294.9], ["M9", 155.2, 298.1], ["M9", 155.2, 301.3], ["M9", 155.2, 304.5],
  ["M9", 198.4, 291.7], ["M9", 198.4, 294.9], ["M9", 198.4, 298.1], ["M9", 198.4, 301.3], ["M9", 198.4, 304.5]
]

# PARTITIONS
# The 3.0 lane and projection partition, each read at its own 3.0 run.
[[macro]]
name = "cfr_lane"
lef = "build/power_recovery/flow/lane/views/cfr_lane.lef"
gds = "build/power_recovery/flow/lane/final.gds"
lib = { slow = "build/power_recovery/flow/lane/views/cfr_lane_slow.lib", typical = "build/power_recovery/flow/lane/views/cfr_lane_typical.lib", fast = "build/power_recovery/flow/lane/views/cfr_lane_fast.lib" }
report = "build/signoff/cfr_lane_3_0/report.json"

[[macro]]
name = "cfr_projection"
lef = "build/power_recovery/flow/projection/views/cfr_projection.lef"
gds = "build/power_recovery/flow/projection/final.gds"
lib = { slow = "build/power_recovery/flow/projection/views/cfr_projection_slow.lib", typical = "build/power_recovery/flow/projection/views/cfr_projection_typical.lib", fast = "build/power_recovery/flow/projection/views/cfr_projection_fast.lib" }
report = "build/signoff/cfr_projection_3_0/report.json"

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
