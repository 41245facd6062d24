export DESIGN_NAME = cfr_top
LEVEL = top

include $(dir $(DESIGN_CONFIG))../common.mk

# PARTITIONS
# Placed views of the partitions, a LEF and one Liberty file a corner.
export ADDITIONAL_LEFS += $(VIEW_LEFS)

# FLOORPLAN
# Across: the west column, two lanes with a channel between them and the east column
# (4223 sites). The partitions stand on the 48 nm track grid, so the three gaps are
# 7.968, 7.956 and 7.998 um, each under 8 um. Up: two lanes, the projection partition
# and two channels (1041 rows). The core is the whole die.
export DIE_AREA = 0 0 228.042 281.07
export CORE_AREA = 0 0 228.042 281.07
export PDN_TCL = $(SCRIPTS_HOOKS)/pdn_top.tcl

# ROUTING
export MAX_ROUTING_LAYER = M7

# FINISH
# The partitions' own GDS is merged into the top's.
export ADDITIONAL_GDS += $(VIEW_GDS)
export PRE_FINAL_REPORT_TCL = $(SCRIPTS_HOOKS)/upper_metal_rc.tcl
