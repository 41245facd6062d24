export DESIGN_NAME = cfr_projection
LEVEL = projection
MACROS = fakeram_256x64

include $(dir $(DESIGN_CONFIG))../common.mk

# FLOORPLAN
# Two lanes and the channel between them wide (3928 sites), and PROJECTION_HEIGHT high
# (227 rows) for 56% utilization. The core keeps four rows to the die edge.
export DIE_AREA = 0 0 212.112 61.29
export CORE_AREA = 1.08 1.08 211.032 60.21

# ROUTING
export MAX_ROUTING_LAYER = M6
