include = "signoff/cfr_lane_g4.limits.toml"
design = "build/pulse_select/cfr_lane.json"

[files]
synth = "build/pulse_select/lane/reference.v"
def = "build/pulse_select/lane/final.def"
gds = "build/pulse_select/lane/final.gds"

# METAL-ONLY ECO ON THE ROUTED 2.0 LANE
# Spare cells are connected and nets rewired; every cell and the fill stay in place, so the
# base layers are those of 2.0. No layer is named under layers, because the ECO's nets may
# take any routing layer of the lane.
[frozen]
start = "build/g4/flow/lane/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 2.1 adds lane register 4 in metal alone, from the spare cells of the routed 2.0 lane"

# The ECO's own targets. The estimate of rerouted nets is the spare budget's (make
# pulse-select-budget), made before the ECO is routed: 45 new nets, 21 changed 2.0 nets, the
# tie-low nets of the 13 groups touched, and one neighbour for every ten of those that the
# detailed router moves without a pin change (runs/pulse_select_eco.rst).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 87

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
