.PHONY: handoff handoff-bad-input handoff-1.1 handoff-1.1-bad-input handoff-release-bad-input \
  handoff-2.0 handoff-2.0-bad-input handoff-spares-bad-input handoff-2.1 handoff-2.1-bad-input handoff-used-spares-bad-input

# HANDOFF
# Every view that chip integration takes, for the top and each partition, in build/handoff
# with a manifest. Like the checks it reads what the flow and the sign-off runs have built
# and starts no flow step, so it fails on a missing or empty view and on a sign-off run
# that is missing, did not pass or was made from another layout.

# RELEASES
# HANDOFF_RELEASE selects the layouts, sign-off runs and output folder. Release 1.1 (make
# handoff-1.1) takes the lane and the top from their ECO stages with the runs cfr_lane_1_1
# and cfr_top_1_1, and the projection partition as in release 1.0. Release 2.0 (make
# handoff-2.0) is the derivative G4: its lane and top from build/g4/flow, release 1.0's
# projection partition, and the runs cfr_lane_g4, cfr_projection_g4 and cfr_top_g4. It
# also hands over the spare cells of the lane and the top. Release 2.1 (make handoff-2.1)
# takes the lane of its ECO and the 2.0 top with its GDS merged again, both from
# build/pulse_select, the 2.0 projection partition, and the runs cfr_lane_2_1,
# cfr_projection_g4 and cfr_top_2_1. Its lane's spare table leaves out the spares that the
# ECO used.
HANDOFF_RELEASE := 1.0
handoff_eco_levels.1.0 :=
handoff_eco_levels.1.1 := lane top
handoff_g4_levels.2.0 := lane top
handoff_pulse_levels.2.1 := lane top
handoff_folder.1.0 := build/handoff
handoff_folder.1.1 := build/handoff_1_1
handoff_folder.2.0 := build/handoff_2_0
handoff_folder.2.1 := build/handoff_2_1
handoff_previous.1.1 := 1.0
handoff_previous.2.0 := 1.1
handoff_previous.2.1 := 2.0
handoff_run_levels.1.1 := lane top
handoff_run_levels.2.0 := lane projection top
handoff_run_levels.2.1 := lane projection top
handoff_run_suffix.1.1 := _1_1
handoff_run_suffix.2.0 := _g4
handoff_run_suffix.2.1 := _2_1
handoff_run_suffix.2.1.projection := _g4
handoff_spare_levels.2.0 := lane top
handoff_spare_levels.2.1 := lane top
handoff_used_spares.2.1.lane = $(PULSE_BUILD)/lane/used_spares.tsv

HANDOFF := $(handoff_folder.$(HANDOFF_RELEASE))
HANDOFF_WORK := $(HANDOFF)/work
# Release 1.0's manifest keeps the header that it was handed over with.
handoff_manifest_release := $(if $(filter-out 1.0,$(HANDOFF_RELEASE)),--release $(HANDOFF_RELEASE) )
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
handoff_corners := SS TT FF
view_corner_SS := slow
view_corner_TT := typical
view_corner_FF := fast
below_lane = $(macros_lane)
below_projection = $(macros_projection)
below_top = $(macros_lane) $(macros_projection)

# LAYOUTS OF A RELEASE
# Each level is built by the flow rules (flow), the ECO stages (eco) or the derivative's
# rules (g4) or the 2.1 ECO (pulse), each in a build folder of its own with the same layout
# inside.
# $(1) level, $(2) release if not the selected one
handoff_eco = $(filter $(1),$(handoff_eco_levels.$(or $(2),$(HANDOFF_RELEASE))))
handoff_variant = $(if $(filter $(1),$(handoff_pulse_levels.$(or $(2),$(HANDOFF_RELEASE)))),pulse,$(if $(filter $(1),$(handoff_g4_levels.$(or $(2),$(HANDOFF_RELEASE)))),g4,$(if $(call handoff_eco,$(1),$(2)),eco,flow)))
handoff_build.flow = $(BUILD)
handoff_build.eco = $(ECO_BUILD)
handoff_build.g4 = $(G4_FLOW)
handoff_build.pulse = $(PULSE_BUILD)
handoff_layout = $(handoff_build.$(call handoff_variant,$(1),$(2)))/$(1)
handoff_database = $(call handoff_layout,$(1),$(2))/orfs/results/asap7/$(top_$(1))/final/6_final.odb
handoff_run_release = $(if $(filter $(1),$(handoff_run_levels.$(or $(2),$(HANDOFF_RELEASE)))),$(or $(2),$(HANDOFF_RELEASE)))
handoff_run_suffix = $(or $(handoff_run_suffix.$(call handoff_run_release,$(1),$(2)).$(1)),$(handoff_run_suffix.$(call handoff_run_release,$(1),$(2))))
handoff_run = build/signoff/$(top_$(1))$(call handoff_run_suffix,$(1),$(2))
# $(1) level, $(2) stage of the flow (gds, views), as make target gds-lane, eco-gds-lane or g4-gds-lane
handoff_stage = $(call handoff_variant,$(1)):$(patsubst flow-%,%,$(call handoff_variant,$(1))-$(2)-$(1))
handoff_view_libs_top = $(foreach level,lane projection,$(call handoff_layout,$(level))/views/$(top_$(level))_$(1).lib)

# VIEWS
# One row a view: level|kind|corner|mode|source|file|name. The partitions' LEF and Liberty
# are those of their view rules, which the top was built and signed off with. The top's
# and every netlist are written here from the final databases. The parasitics are copied
# from the sign-off runs, whose timing was judged on them. The SDC sources the sign-off
# command's port-budget procedures, so each mode also goes over as the sign-off run wrote
# it out, with every budget resolved against its reference pin.
handoff_views = $(if $(filter top,$(1)),$(HANDOFF_WORK)/top,$(call handoff_layout,$(1))/views)
handoff_view_source = $(if $(filter top,$(1)),$(call handoff_stage,top,gds)+write_views.tcl,$(call handoff_stage,$(1),views))
handoff_lef_source = $(if $(filter top,$(1)),$(call handoff_stage,top,gds)+write_top_lef.tcl,$(call handoff_stage,$(1),views))
handoff_lib = $(call handoff_views,$(1))/$(top_$(1))_$(view_corner_$(2)).lib
handoff_rows = '$(top_$(1))|gds|-|-|$(call handoff_stage,$(1),gds)|$(call handoff_layout,$(1))/final.gds|$(top_$(1)).gds' \
  '$(top_$(1))|lef|-|-|$(call handoff_lef_source,$(1))|$(call handoff_views,$(1))/$(top_$(1)).lef|$(top_$(1)).lef' \
  $(foreach corner,$(handoff_corners),'$(top_$(1))|liberty|$(corner)|func|$(call handoff_view_source,$(1))|$(call handoff_lib,$(1),$(corner))|$(notdir $(call handoff_lib,$(1),$(corner)))') \
  '$(top_$(1))|netlist|-|-|$(call handoff_stage,$(1),gds)+write_netlist.tcl|$(HANDOFF_WORK)/$(1)/$(top_$(1)).v|$(top_$(1)).v' \
  $(foreach corner,$(handoff_corners),'$(top_$(1))|spef|$(corner)|-|signoff:$(call handoff_run,$(1))|$(call handoff_run,$(1))/parasitics/$(corner).spef|$(top_$(1))_$(corner).spef') \
  $(foreach mode,func shift,'$(top_$(1))|sdc|-|$(mode)|repository|constraints/$(top_$(1)).$(mode).sdc|$(top_$(1)).$(mode).sdc') \
  $(foreach mode,func shift,'$(top_$(1))|sdc-written|-|$(mode)|signoff:$(call handoff_run,$(1))|$(call handoff_run,$(1))/timing/$(mode)/SS/effective.sdc|$(top_$(1)).$(mode).written.sdc')$(call handoff_spare_row,$(1))
all_handoff_rows = $(foreach level,$(LEVELS),$(call handoff_rows,$(level)))

# TOP VIEWS
# The top's LEF and Liberty in mode func, one corner a session, as for the partitions. The
# parasitics that the views extract for themselves are not handed over.
# $(1) corner of the view, $(2) library corner
handoff_top_view = DATABASE=$(call handoff_database,top) MODE_SDC=constraints/cfr_top.func.sdc \
  VIEW_CORNER=$(1) CORNER_LIBS='$(call kit_libs,$(2)) $(call macro_libs,top) $(call handoff_view_libs_top,$(1))' \
  VIEW_DIR=$(HANDOFF_WORK)/top $(call run_pnr_script,flow/scripts/write_views.tcl,$(HANDOFF_WORK)/top/$(1).log)

# The top's LEF is then written again with every M9 strap of VDD and VSS as a shape of its
# supply pin, cut out of the M9 obstruction, as the chip's bumps land on these straps.
handoff_top_lef = DATABASE=$(call handoff_database,top) LEF_FILE=$(HANDOFF_WORK)/top/cfr_top.lef \
  $(call run_pnr_script,flow/scripts/write_top_lef.tcl,$(HANDOFF_WORK)/top/lef.log)

# The routed netlist with its scan chains, without fill, taps and decaps.
handoff_netlist = DATABASE=$(call handoff_database,$(1)) NETLIST_FILE=$(HANDOFF_WORK)/$(1)/$(top_$(1)).v \
  $(call run_pnr_script,flow/scripts/write_netlist.tcl,$(HANDOFF_WORK)/$(1)/netlist.log)

# SPARE CELLS
# A table of every spare cell of a level (instance, cell, location and orientation), written
# from its final database. It fails if the level has no spares, or if a spare is not
# do-not-touch, not placed or has an input off a tie net. The prefix is the flow's
# SPARE_PREFIX (g4/flow/common.mk).
handoff_spare_levels = $(handoff_spare_levels.$(HANDOFF_RELEASE))
handoff_spare_prefix := spare_
handoff_spare_table_file = $(HANDOFF_WORK)/$(1)/$(top_$(1)).spares.tsv
handoff_spare_row = $(if $(filter $(1),$(handoff_spare_levels)), '$(top_$(1))|spares|-|-|$(call handoff_stage,$(1),gds)+write_spare_table.tcl|$(call handoff_spare_table_file,$(1))|$(top_$(1)).spares.tsv')
handoff_required = $(foreach level,$(handoff_spare_levels),--require $(top_$(level)):spares )
# $(1) level, $(2) table, $(3) database if not the release's, $(4) list of used spares if not the release's
handoff_spare_table = DATABASE=$(or $(3),$(call handoff_database,$(1))) SPARE_PREFIX=$(handoff_spare_prefix) TABLE_FILE=$(2) \
  USED_SPARES=$(or $(4),$(handoff_used_spares.$(HANDOFF_RELEASE).$(1))) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/write_spare_table.tcl

# GDS
# Every cell below a level must hold shapes, but for the SRAMs that the kit has no layout
# for, and each partition in the top must match its own GDS and be placed as in the top's
# DEF: the release's lane in all four places.
# $(1) level, $(2) GDS, $(3) lane's GDS, $(4) top's DEF
no_layout = $(foreach macro,$(below_$(1)),$(if $(wildcard $(PLATFORM_DIR)/gds/$(macro).gds),,--no-layout $(macro)))
check_gds = $(HANDOFF_PYTHON) scripts/check_gds.py $(2) --top $(top_$(1)) $(call no_layout,$(1)) \
  $(if $(filter top,$(1)),--partition cfr_lane=$(or $(3),$(call handoff_layout,lane)/final.gds) \
  --partition cfr_projection=$(call handoff_layout,projection)/final.gds --def $(or $(4),$(call handoff_layout,top)/final.def))

# TOP LEF
# The top's LEF read into a trial parent with the technology LEF, against the M9 straps of
# the routed top: count, position, USE, the obstruction clear of them and closed elsewhere.
top_lef_tech := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
check_top_lef = DATABASE=$(call handoff_database,top) TECH_LEF=$(top_lef_tech) LEF_FILE=$(1) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/check_top_lef.tcl

handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level))
	@$(call handoff_top_view,slow,SS)
	@$(call handoff_top_view,typical,TT)
	@$(call handoff_top_view,fast,FF)
	@rm -f $(HANDOFF_WORK)/top/cfr_top_*.spef
	@$(call handoff_top_lef)
	@$(call check_top_lef,$(HANDOFF_WORK)/top/cfr_top.lef) > $(HANDOFF_WORK)/top/lef_check.log 2>&1; status=$$?; \
	  grep -E '^(ok  |FAIL|top LEF)' $(HANDOFF_WORK)/top/lef_check.log || tail -5 $(HANDOFF_WORK)/top/lef_check.log; exit $$status
	@$(call handoff_netlist,lane)
	@$(call handoff_netlist,projection)
	@$(call handoff_netlist,top)
	@$(foreach level,$(handoff_spare_levels),$(call handoff_spare_table,$(level),$(call handoff_spare_table_file,$(level))) \
	  > $(HANDOFF_WORK)/$(level)/spares.log 2>&1; status=$$?; grep -E '^(ok  |FAIL|spare table)' $(HANDOFF_WORK)/$(level)/spares.log; [ $$status = 0 ] || exit 1;)
	@$(call check_gds,lane,$(call handoff_layout,lane)/final.gds)
	@$(call check_gds,projection,$(call handoff_layout,projection)/final.gds)
	@$(call check_gds,top,$(call handoff_layout,top)/final.gds)
	@printf '%s\n' $(all_handoff_rows) | scripts/handoff.py $(handoff_manifest_release)$(handoff_required)$(HANDOFF)

handoff-1.1:
	@$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1

# As for 1.x, every run must read PASS. A run that reads SIGNOFF OPEN or FAIL stops the
# handoff before anything is copied.
handoff-2.0:
	@$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=2.0

handoff-2.1:
	@$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=2.1

# BAD INPUTS
# The top's GDS with the lane's cell emptied, the top's LEF with its M9 supply shapes under
# the obstruction, without them and without the M9 obstruction, an empty view, a missing
# view, and as the lane's sign-off run one whose verdict is FAIL, one made from another
# layout and one that is absent. Each must fail, and for its own reason. The other views
# are those of the last make handoff.
handoff_bad := $(CHECKS_BUILD)/$(notdir $(HANDOFF))_bad
lane_report = $(call handoff_run,lane)/report.json
# The top's LEF as handed over, or where the handoff stopped before its manifest (a run that
# did not pass), the one that its LEF check passed.
handoff_top_lef_made = $(if $(wildcard $(HANDOFF)/MANIFEST.tsv),$(HANDOFF)/cfr_top/cfr_top.lef,$(HANDOFF_WORK)/top/cfr_top.lef)
# $(1) command, $(2) log, $(3) name, $(4) the finding it must report
handoff_refuses = $(call refuses,$(1) > $(2) 2>&1,$(3)); grep '^FAIL' $(2); grep -q '^FAIL.*$(4)' $(2) || \
  { echo "$(3): failed for another reason"; exit 1; }
handoff_bad_rows = printf '%s\n' $(all_handoff_rows) | sed $(1) | scripts/handoff.py $(handoff_bad)/out

handoff-bad-input:
	@rm -rf $(handoff_bad) && mkdir -p $(handoff_bad)/verdict $(handoff_bad)/layout
	@$(HANDOFF_PYTHON) tests/cases/gds_empty_cell.py $(call handoff_layout,top)/final.gds cfr_lane $(handoff_bad)/cfr_top.gds
	@$(call handoff_refuses,$(call check_gds,top,$(handoff_bad)/cfr_top.gds),$(handoff_bad)/gds.log,handoff GDS (lane emptied),empty where a layout is due (cfr_lane))
	@for mode in covered bare open; do \
	  $(HANDOFF_PYTHON) tests/cases/top_lef_bad.py $$mode $(handoff_top_lef_made) $(handoff_bad)/cfr_top_$$mode.lef || exit 1; \
	done
	@$(call handoff_refuses,$(call check_top_lef,$(handoff_bad)/cfr_top_covered.lef),$(handoff_bad)/lef_covered.log,top LEF (supplies under the obstruction),under the M9 obstruction)
	@$(call handoff_refuses,$(call check_top_lef,$(handoff_bad)/cfr_top_bare.lef),$(handoff_bad)/lef_bare.log,top LEF (no M9 supply shapes),has 0 pin shapes on M9)
	@$(call handoff_refuses,$(call check_top_lef,$(handoff_bad)/cfr_top_open.lef),$(handoff_bad)/lef_open.log,top LEF (no M9 obstruction),but open at)
	@touch $(handoff_bad)/empty.gds
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|$(call handoff_layout,lane)/final.gds|$(handoff_bad)/empty.gds|'),$(handoff_bad)/empty.log,handoff (empty view),empty.gds is empty)
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|$(call handoff_layout,lane)/final.gds|$(handoff_bad)/none.gds|'),$(handoff_bad)/missing.log,handoff (missing view),none.gds is missing)
	@sed 's/"verdict": "PASS"/"verdict": "FAIL"/' $(lane_report) > $(handoff_bad)/verdict/report.json
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|signoff:$(call handoff_run,lane)|signoff:$(handoff_bad)/verdict|'),$(handoff_bad)/verdict.log,handoff (verdict FAIL),verdict FAIL)
	@sed 's|"$(call handoff_layout,lane)/final.def": "[0-9a-f]*"|"$(call handoff_layout,lane)/final.def": "0000"|' $(lane_report) > $(handoff_bad)/layout/report.json
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|signoff:$(call handoff_run,lane)|signoff:$(handoff_bad)/layout|'),$(handoff_bad)/layout.log,handoff (other layout),$(call handoff_layout,lane)/final.def changed)
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|signoff:$(call handoff_run,lane)|signoff:$(handoff_bad)/absent|'),$(handoff_bad)/absent.log,handoff (no sign-off run),absent has no report.json)

# VIEWS OF THE EARLIER RELEASE
# In the selected release's handoff, each of these from the release before it must fail:
# the lane's GDS, the lane's sign-off run and the lane's Liberty at SS in the rows, and in
# the GDS check the top's GDS with the earlier lane in it or as its lane. The GDS check
# also fails on a top's DEF with one flipped lane placed upright.
handoff_earlier = $(handoff_previous.$(HANDOFF_RELEASE))
handoff_earlier_lane = $(call handoff_layout,lane,$(handoff_earlier))
handoff_slow_lib = views/cfr_lane_$(view_corner_SS).lib

handoff-release-bad-input:
	@[ -n "$(handoff_earlier)" ] || { echo "handoff: release $(HANDOFF_RELEASE) has no earlier release"; exit 1; }
	@rm -rf $(handoff_bad)/release && mkdir -p $(handoff_bad)/release
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|$(call handoff_layout,lane)/final.gds|$(handoff_earlier_lane)/final.gds|'),$(handoff_bad)/release/lane_gds.log,handoff (lane GDS of release $(handoff_earlier)),did not read the GDS handed over)
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|signoff:$(call handoff_run,lane)|signoff:$(call handoff_run,lane,$(handoff_earlier))|'),$(handoff_bad)/release/lane_run.log,handoff (lane run of release $(handoff_earlier)),did not read the GDS handed over)
	@$(call handoff_refuses,$(call handoff_bad_rows,'s|$(call handoff_layout,lane)/$(handoff_slow_lib)|$(handoff_earlier_lane)/$(handoff_slow_lib)|'),$(handoff_bad)/release/lane_lib.log,handoff (lane Liberty of release $(handoff_earlier)),no sign-off run of this handoff read.*$(handoff_earlier_lane)/$(handoff_slow_lib))
	@$(call handoff_refuses,$(call check_gds,top,$(call handoff_layout,top,$(handoff_earlier))/final.gds),$(handoff_bad)/release/top_gds.log,handoff GDS (top of release $(handoff_earlier)),cfr_lane in cfr_top has)
	@$(call handoff_refuses,$(call check_gds,top,$(call handoff_layout,top)/final.gds,$(handoff_earlier_lane)/final.gds),$(handoff_bad)/release/lane_in_top.log,handoff GDS (lane of release $(handoff_earlier)),cfr_lane in cfr_top has)
	@sed '0,/cfr_lane + FIXED \(.*\) FS ;/s//cfr_lane + FIXED \1 N ;/' $(call handoff_layout,top)/final.def > $(handoff_bad)/release/cfr_top.def
	@$(call handoff_refuses,$(call check_gds,top,$(call handoff_layout,top)/final.gds,,$(handoff_bad)/release/cfr_top.def),$(handoff_bad)/release/placement.log,handoff GDS (lane flipped in the DEF),is not placed as in)

handoff-1.1-bad-input:
	@$(MAKE) --no-print-directory handoff-bad-input handoff-release-bad-input HANDOFF_RELEASE=1.1

# SPARE CELLS OF A BAD DATABASE
# The spare table of the lane from a copy of its final database with a spare flip-flop's
# clock cut from its tie net, and with a spare inverter no longer do-not-touch, and from the
# projection partition's database, which has no spares. Each must fail for its own reason.
handoff_bad_spares = $(handoff_bad)/spares
handoff_cut_spare := spare_g00_8_dffhqnx1
handoff_touched_spare := spare_g00_0_invx2

handoff-spares-bad-input:
	@[ -n "$(handoff_spare_levels)" ] || { echo "handoff: release $(HANDOFF_RELEASE) hands over no spare cells"; exit 1; }
	@rm -rf $(handoff_bad_spares) && mkdir -p $(handoff_bad_spares)
	@MODE=cut DATABASE=$(call handoff_database,lane) SPARE=$(handoff_cut_spare) OUT_DATABASE=$(handoff_bad_spares)/cut.odb \
	  $(call run_pnr_script,tests/cases/spare_bad.tcl,$(handoff_bad_spares)/cut_write.log)
	@MODE=touch DATABASE=$(call handoff_database,lane) SPARE=$(handoff_touched_spare) OUT_DATABASE=$(handoff_bad_spares)/touch.odb \
	  $(call run_pnr_script,tests/cases/spare_bad.tcl,$(handoff_bad_spares)/touch_write.log)
	@$(call handoff_refuses,$(call handoff_spare_table,lane,$(handoff_bad_spares)/cut.tsv,$(handoff_bad_spares)/cut.odb),$(handoff_bad_spares)/cut.log,spare table (input cut from its tie),spare inputs not on a tie net: $(handoff_cut_spare)/CLK)
	@$(call handoff_refuses,$(call handoff_spare_table,lane,$(handoff_bad_spares)/touch.tsv,$(handoff_bad_spares)/touch.odb),$(handoff_bad_spares)/touch.log,spare table (spare not do-not-touch),spares not do-not-touch: $(handoff_touched_spare))
	@$(call handoff_refuses,$(call handoff_spare_table,lane,$(handoff_bad_spares)/none.tsv,$(call handoff_database,projection)),$(handoff_bad_spares)/none.log,spare table (no spares),has 0 instances named $(handoff_spare_prefix))

handoff-2.0-bad-input:
	@$(MAKE) --no-print-directory handoff-bad-input handoff-release-bad-input handoff-spares-bad-input HANDOFF_RELEASE=2.0

# The 2.1 lane's spare table with a list of used spares that leaves out one used NAND2, whose
# inputs are then off their tie net, and with a list that names a spare the lane lacks.
handoff_used_spares_bad = $(handoff_bad)/used_spares

handoff-used-spares-bad-input:
	@[ -n "$(handoff_used_spares.$(HANDOFF_RELEASE).lane)" ] || { echo "handoff: release $(HANDOFF_RELEASE) has no list of used spares"; exit 1; }
	@rm -rf $(handoff_used_spares_bad) && mkdir -p $(handoff_used_spares_bad)
	@left_out=$$(awk -F'\t' '$$2 ~ /^NAND2x1/ { print $$1; exit }' $(handoff_used_spares.$(HANDOFF_RELEASE).lane)); \
	  awk -F'\t' -v cell=$$left_out '$$1 != cell' $(handoff_used_spares.$(HANDOFF_RELEASE).lane) > $(handoff_used_spares_bad)/short.tsv; \
	  $(call refuses,$(call handoff_spare_table,lane,$(handoff_used_spares_bad)/short.table,,$(handoff_used_spares_bad)/short.tsv) \
	    > $(handoff_used_spares_bad)/short.log 2>&1,spare table (used spare not listed)); \
	  grep "^FAIL" $(handoff_used_spares_bad)/short.log; \
	  grep -q "^FAIL spare inputs not on a tie net: $$left_out/" $(handoff_used_spares_bad)/short.log || \
	    { echo "spare table (used spare not listed): failed for another reason"; exit 1; }
	@{ cat $(handoff_used_spares.$(HANDOFF_RELEASE).lane); printf 'spare_g99_4_nand2x1\tNAND2x1_ASAP7_75t_R\t99\tnone\tNAND\tscan\t\n'; } > $(handoff_used_spares_bad)/extra.tsv
	@$(call handoff_refuses,$(call handoff_spare_table,lane,$(handoff_used_spares_bad)/extra.table,,$(handoff_used_spares_bad)/extra.tsv),$(handoff_used_spares_bad)/extra.log,spare table (listed spare absent),used spares not in cfr_lane: spare_g99_4_nand2x1)

handoff-2.1-bad-input:
	@$(MAKE) --no-print-directory handoff-bad-input handoff-release-bad-input handoff-spares-bad-input handoff-used-spares-bad-input HANDOFF_RELEASE=2.1
