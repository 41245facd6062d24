# FLAT TIMING OF RELEASE 3.0
# The 3.0 lane in its four places, the 3.0 projection partition and the 3.0 top, read flat
# from their sign-off runs by release 2.0's job, with the credit return's three stations as
# endpoints of their own.
POWER_FLAT_RUNS := $(CHECKS_BUILD)/power_flat_runs
POWER_FLAT := $(CHECKS_BUILD)/power_flat

.PHONY: power-flat-timing power-flat-timing-bad-input power-bus-layers power-bus-layers-bad-input
power-flat-timing:
	@$(call g4_flat_timing,$(POWER_FLAT_RUNS),cfr_lane=cfr_lane_3_0 cfr_projection=cfr_projection_3_0 cfr_top=cfr_top_3_0,$(POWER_FLAT))

# The 3.0 summary with the antenna chain's hold into the east column made negative at FF, and
# the 3.0 station table with the middle station's hold path at FF taken out.
POWER_FLAT_BAD := $(CHECKS_BUILD)/power_flat_bad
power-flat-timing-bad-input:
	@mkdir -p $(POWER_FLAT_BAD)
	@[ -f $(POWER_FLAT)/summary.txt ] || { echo "flat timing (negative hold): FAIL, $(POWER_FLAT)/summary.txt is missing"; exit 1; }
	@awk '$$1 == "antenna_east" && $$2 == "func" && $$3 == "FF" { $$5 = "-" $$5 } { print }' $(POWER_FLAT)/summary.txt > $(POWER_FLAT_BAD)/summary.txt
	@$(call refuses,scripts/check_flat_timing.py --every-path $(POWER_FLAT_BAD)/summary.txt > $(POWER_FLAT_BAD)/hold.log,flat timing (negative hold))
	@grep 'FAIL antenna_east func FF: hold slack -' $(POWER_FLAT_BAD)/hold.log || { echo "flat timing (negative hold): FAIL, the bus is not named"; exit 1; }
	@awk '$$1 == "station1" && $$2 == "func" && $$3 == "FF" { $$5 = "none" } { print }' $(POWER_FLAT)/stations.txt > $(POWER_FLAT_BAD)/stations.txt
	@$(call refuses,{ $(call g4_stations,$(POWER_FLAT_BAD)/stations.txt,$(POWER_FLAT_BAD)/stations_table.txt); } > $(POWER_FLAT_BAD)/stations.log,credit return (no hold path))
	@grep 'FAIL station1 func FF reads none' $(POWER_FLAT_BAD)/stations.log || { echo "credit return (no hold path): FAIL, the station is not named"; exit 1; }

# BUS LAYERS
POWER_BUS_LAYERS := $(CHECKS_BUILD)/power_bus_layers
power_top_odb := $(POWER_FLOW)/top/orfs/results/asap7/cfr_top/final/6_final.odb
power_bus_layers = DATABASE=$(power_top_odb) REPORT_FILE=$(1) $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/bus_layers.tcl > $(1:.txt=.log) 2>&1

power-bus-layers:
	@mkdir -p $(POWER_BUS_LAYERS)
	@[ -f $(power_top_odb) ] || { echo "bus layers: FAIL, $(power_top_odb) is missing"; exit 1; }
	@$(call power_bus_layers,$(POWER_BUS_LAYERS)/bus_layers.txt); status=$$?; \
	  grep -v -e '^#' -e '^FAIL' $(POWER_BUS_LAYERS)/bus_layers.txt | column -t; \
	  grep '^FAIL' $(POWER_BUS_LAYERS)/bus_layers.txt; \
	  [ $$status -eq 0 ] || tail -3 $(POWER_BUS_LAYERS)/bus_layers.log; exit $$status

power-bus-layers-bad-input:
	@mkdir -p $(POWER_BUS_LAYERS)_bad
	@$(call refuses,EXTRA_BUSES='beat_misnamed {u_lane0/beam_input_*}' $(call power_bus_layers,$(POWER_BUS_LAYERS)_bad/bus_layers.txt),bus layers)
	@grep '^FAIL beat_misnamed' $(POWER_BUS_LAYERS)_bad/bus_layers.txt
