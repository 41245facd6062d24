include = "signoff/cfr_lane.limits.toml"
design = "build/eco/cfr_lane.json"

[files]
synth = "build/eco/lane/synth/cfr_lane.v"
def = "build/eco/lane/final.def"
gds = "build/eco/lane/final.gds"

# ECO ON THE ROUTED 1.0 LANE
# The new registers add sinks to the clock tree, so the tree is not kept; the run record
# shows that none of its cells moved or changed.
[frozen]
start = "build/flow/lane/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the antenna bypass by ECO, with every 1.0 cell in place and the lane's pins and outline as the top places them"

# The ECO's own targets. The estimate is that of the run record on the ECO, derived from the
# patch before the run: 4 registers, 41 patch gates and at most two hold buffers on each of
# the 4 new scan hops; 46 new nets, at most 55 changed 1.0 nets and 2 nets a hold buffer.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 53

[[goal]]
figure = "nets_rerouted"
max = 117

[[mode]]
name = "func"
sdc = ["constraints/cfr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_lane.shift.sdc"]

# PORT BUDGETS
# Register to register across each channel, as the port budget note derives them.
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# SRAMS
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

# SRAMS OF THE PROJECTION PARTITION
# The bench is the top's, so the other partition's SRAMs need their models here too.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]
