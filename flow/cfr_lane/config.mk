export DESIGN_NAME = cfr_lane
LEVEL = lane
MACROS = fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32

include $(dir $(DESIGN_CONFIG))../common.mk

# FLOORPLAN
# LANE_WIDTH by LANE_HEIGHT, 1890 sites by 378 rows, for 56% utilization; the core keeps
# four rows to the die edge.
export DIE_AREA = 0 0 102.06 102.06
export CORE_AREA = 1.08 1.08 100.98 100.98

# ROUTING
export MAX_ROUTING_LAYER = M6
