PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export SCRIPTS_HOOKS = $(PROJECT_DIR)/flow/scripts

# LIBRARIES
# LVT comes first, so it gives the flip-flops, taps, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(VIEW_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(VIEW_LIBS_FAST)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/$(LEVEL)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).func.sdc
export FLOW_SDC = $(SDC_FILE)
# The flow leaves scan_en free in the SDC of mode func, so that shift paths get hold repair.
export SCAN_EN_FREE = 1

# FLOORPLAN
# Outlines of the partitions, shared by the levels because the projection partition spans
# two lanes and a channel, and the top places all five. Columns and channels are 148 sites
# (7.992 um) and 29 rows (7.83 um) wide, the most under 8 um.
export LANE_WIDTH = 102.06
export LANE_HEIGHT = 102.06
export PROJECTION_HEIGHT = 61.29
export CHANNEL_WIDTH = 7.992
export CHANNEL_HEIGHT = 7.83
export FOOTPRINT_TCL = $(SCRIPTS_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS_HOOKS)/scan_swap.tcl
export PDN_TCL = $(SCRIPTS_HOOKS)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TIE_SEPARATION = 5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS_HOOKS)/scan_stitch.tcl
export PLACE_DENSITY = 0.64
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree builder spends skew on timing unless it is bounded, and sign-off holds the
# registers on port paths close to the mean arrival, so skew is bounded at 20 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SCRIPTS_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(SCRIPTS_HOOKS)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_SKEW_LIMIT = 20

# TIMING REPAIR
# Margins in ps, the unit of the libraries. Both corners are repaired at every step.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
# Global routing stops on any overflow. Its timing goes to grt_summary.txt.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS_HOOKS)/grt_summary.tcl

# DETAILED ROUTE AND FILL
# The fill step places filler cells in every gap of the rows. The kit has no metal
# density rules, so there is no metal fill.
export USE_FILL = 0

# FINISH
# The lane's register file has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*

# ROUTER OPTIONS
include $(PROJECT_DIR)/tools/flow.mk
