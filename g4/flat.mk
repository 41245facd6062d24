# FLAT TIMING OF THE DERIVATIVE
# The derivative's lane in its four places, the projection partition and the top, read flat
# from their sign-off runs in the router's timer as for release 1.1, with no bus allowed
# without a path in either mode. The runs are linked under the names that the timing script
# reads. A run that ended in a failed check still gives its layout and parasitics, so each
# run's verdict is printed beside the figures.
G4_FLAT_RUNS := $(CHECKS_BUILD)/g4_flat_runs
G4_FLAT := $(CHECKS_BUILD)/g4_flat

# The credit return joins no partition pin, so its three stations are timed as endpoints of
# their own, and each must have a path with positive slack, setup at SS and hold at FF.
g4_credit_stations := station0 {u_credit_return.stage?0?*/D} station1 {u_credit_return.stage?1?*/D} \
  station2 {u_credit_return.stage?2?*/D}

# $(1) a folder for the links, $(2) the runs as LEVEL=RUN, $(3) the report folder
g4_flat_timing = rm -rf $(1) $(3) && mkdir -p $(1) && \
  for pair in $(2); do \
    run=build/signoff/$${pair\#*=}; \
    ln -s $(CURDIR)/$$run $(1)/$${pair%%=*} || exit 1; \
    verdict=$$(grep -o '"verdict": *"[A-Z]*"' $$run/report.json 2>/dev/null | head -1 | cut -d'"' -f4); \
    echo "flat timing: $$(basename $$run) sign-off run, verdict $${verdict:-not yet written}"; \
  done && \
  FLAT_ENDPOINTS='$(g4_credit_stations)' $(MAKE) --no-print-directory flat-timing FLAT_RUNS=$(1) FLAT_OUT=$(3) \
    FLAT_TIMER='$(PNR_EXE) -threads $(PNR_THREADS)' FLAT_CHECK_FLAGS=--every-path FLAT_CONSTRAINTS=signoff; status=$$?; \
  $(call g4_stations,$(foreach mode,func shift,$(foreach corner,SS FF,$(3)/$(mode)_$(corner).txt.endpoints)),$(3)/stations.txt) || status=1; \
  exit $$status

# $(1) the endpoint reports, $(2) the table that they make
g4_stations = cat $(1) > $(2) || { echo "credit return: FAIL, an endpoint report is missing"; false; }; \
  grep -v '^\#' $(2) | column -t; \
  awk '!/^\#/ { rows++; checked = ($$3 == "SS") ? $$4 : $$5; \
      if (checked !~ /^-?[0-9.]+$$/ || checked < 0) { print "credit return: FAIL " $$1 " " $$2 " " $$3 " reads " checked; failed++ } } \
    END { if (rows != 12) { print "credit return: FAIL " rows + 0 " rows, not 12"; failed++ } \
      print "credit return: " (failed ? "FAIL" : "PASS") " over " rows + 0 " rows"; exit failed > 0 }' $(2)

.PHONY: g4-flat-timing g4-flat-timing-1-1 g4-flat-timing-bad-input
g4-flat-timing:
	@$(call g4_flat_timing,$(G4_FLAT_RUNS),cfr_lane=cfr_lane_g4 cfr_projection=cfr_projection_g4 cfr_top=cfr_top_g4,$(G4_FLAT))

# Release 1.1 under the same job, for the credit return's figures beside the derivative's.
g4-flat-timing-1-1:
	@$(call g4_flat_timing,$(G4_FLAT_RUNS)_1_1,cfr_lane=cfr_lane_1_1 cfr_projection=cfr_projection cfr_top=cfr_top_1_1,$(G4_FLAT)_1_1)

# Three reports that must fail: release 1.0's mode shift in OpenSTA, which has no path on the
# antenna chain between lanes, the derivative's own summary with the hold slack of the antenna
# chain into the east column made negative at FF, and its station table with the middle
# station's hold path at FF taken out. The last two need make g4-flat-timing first.
G4_FLAT_BAD := $(CHECKS_BUILD)/g4_flat_bad
g4-flat-timing-bad-input:
	@mkdir -p $(G4_FLAT_BAD)
	@$(call refuses,scripts/check_flat_timing.py --every-path tests/cases/flat_timing_shift_bad.txt > $(G4_FLAT_BAD)/shift.log,flat timing (no path in shift))
	@grep -q 'FAIL antenna_lanes shift .*no .* path' $(G4_FLAT_BAD)/shift.log || { echo "flat timing (no path in shift): FAIL, the missing path is not named"; exit 1; }
	@[ -f $(G4_FLAT)/summary.txt ] || { echo "flat timing (negative hold): FAIL, $(G4_FLAT)/summary.txt is missing"; exit 1; }
	@awk '$$1 == "antenna_east" && $$2 == "func" && $$3 == "FF" { $$5 = "-" $$5 } { print }' $(G4_FLAT)/summary.txt > $(G4_FLAT_BAD)/summary.txt
	@$(call refuses,scripts/check_flat_timing.py --every-path $(G4_FLAT_BAD)/summary.txt > $(G4_FLAT_BAD)/hold.log,flat timing (negative hold))
	@grep 'FAIL antenna_east func FF: hold slack -' $(G4_FLAT_BAD)/hold.log || { echo "flat timing (negative hold): FAIL, the bus is not named"; exit 1; }
	@awk '$$1 == "station1" && $$2 == "func" && $$3 == "FF" { $$5 = "none" } { print }' $(G4_FLAT)/stations.txt > $(G4_FLAT_BAD)/stations.txt
	@$(call refuses,{ $(call g4_stations,$(G4_FLAT_BAD)/stations.txt,$(G4_FLAT_BAD)/stations_table.txt); } > $(G4_FLAT_BAD)/stations.log,credit return (no hold path))
	@grep 'FAIL station1 func FF reads none' $(G4_FLAT_BAD)/stations.log || { echo "credit return (no hold path): FAIL, the station is not named"; exit 1; }

# BUS LAYERS OF THE DERIVATIVE
# The routed top of the derivative, and the same with a bus named by lane pins that do not
# exist.
G4_BUS_LAYERS := $(CHECKS_BUILD)/g4_bus_layers
g4_top_odb := $(G4_FLOW)/top/orfs/results/asap7/cfr_top/final/6_final.odb
g4_bus_layers = DATABASE=$(g4_top_odb) REPORT_FILE=$(1) $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/bus_layers.tcl > $(1:.txt=.log) 2>&1

.PHONY: g4-bus-layers g4-bus-layers-bad-input
g4-bus-layers:
	@mkdir -p $(G4_BUS_LAYERS)
	@[ -f $(g4_top_odb) ] || { echo "bus layers: FAIL, $(g4_top_odb) is missing"; exit 1; }
	@$(call g4_bus_layers,$(G4_BUS_LAYERS)/bus_layers.txt); status=$$?; \
	  grep -v -e '^#' -e '^FAIL' $(G4_BUS_LAYERS)/bus_layers.txt | column -t; \
	  grep '^FAIL' $(G4_BUS_LAYERS)/bus_layers.txt; \
	  [ $$status -eq 0 ] || tail -3 $(G4_BUS_LAYERS)/bus_layers.log; exit $$status

g4-bus-layers-bad-input:
	@mkdir -p $(G4_BUS_LAYERS)_bad
	@$(call refuses,EXTRA_BUSES='beat_misnamed {u_lane0/beam_input_*}' $(call g4_bus_layers,$(G4_BUS_LAYERS)_bad/bus_layers.txt),bus layers)
	@grep '^FAIL beat_misnamed' $(G4_BUS_LAYERS)_bad/bus_layers.txt
