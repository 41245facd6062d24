export DESIGN_NAME = cfr_top
LEVEL = top

include $(dir $(DESIGN_CONFIG))../common.mk

# PARTITIONS
# Placed views of the partitions, a LEF and one Liberty file a corner.
export ADDITIONAL_LEFS += $(VIEW_LEFS)

# FLOORPLAN
# Across: the west column, two lanes with a channel between them and the east column
# (4224 sites). Up: two lanes, the projection partition and two channels (1041 rows).
# The core is the whole die.
export DIE_AREA = 0 0 228.096 281.07
export CORE_AREA = 0 0 228.096 281.07

# ROUTING
export MAX_ROUTING_LAYER = M7
