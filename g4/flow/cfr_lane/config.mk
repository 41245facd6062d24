export DESIGN_NAME = cfr_lane
LEVEL = lane
MACROS = fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32

include $(dir $(DESIGN_CONFIG))../common.mk

# FLOORPLAN
# Release 1.0's width of 102.06 um (1890 sites) by LANE_HEIGHT (443 rows); the core keeps
# four rows to the die edge. The pins on the south, west and east edges keep their 1.0 places.
export DIE_AREA = 0 0 102.06 119.61
export CORE_AREA = 1.08 1.08 100.98 118.53

# SPARE CELLS
# 30 groups of ten, about 20 um apart (g4/flow/scripts/spare_cells.tcl).
export SPARE_GROUP = INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 DFFHQNx1 DFFHQNx1
export SPARE_PITCH = 20.0

# ROUTING
export MAX_ROUTING_LAYER = M6
