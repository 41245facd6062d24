export DESIGN_NAME = cfr_top
LEVEL = top

include $(dir $(DESIGN_CONFIG))../common.mk

# PARTITIONS
export ADDITIONAL_LEFS += $(VIEW_LEFS)

# FLOORPLAN
# Release 1.0's floorplan with the taller lanes: the die keeps its width and grows by twice
# the lanes' extra height, to 2 x 119.61 + 61.29 + 2 x 7.83 um. The core is the whole die.
export DIE_AREA = 0 0 228.042 316.17
export CORE_AREA = 0 0 228.042 316.17
export PDN_TCL = $(SCRIPTS_HOOKS)/pdn_top.tcl

# ESTIMATES
# Wire estimates from the kit's extraction rules at every step before routing, so that the
# repairs after the tree and after global routing time the clock branches as extraction will.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/tools/estimate_rules.tcl
export PRE_CTS_TCL = $(G4_HOOKS)/cts_pre_top.tcl

# PLACEMENT REGIONS
# The units of the top by region of the bus plan. The west region is the west column
# (x < 7.968 um) from y = 60 to 256 um, about the lanes' pin corridors: the input, the
# parser, the slot issue and beat distribution, the west reset registers and the credit
# return's last station. The east region is the east column (x > 220.044 um) over the same
# heights and the channels' east ends beside it (x > 140 um): the antenna merge, the output
# FIFO and the credit release. The credit return's first station and the east reset
# register stand beside the FIFO's outputs in the east column (y 180 to 190 um, a box that
# the east region leaves out, as the detailed placer can't legalize overlapping regions), and its
# middle station in the middle of the north channel (y 188.73 to 196.56 um). Over the
# column's whole height, the FIFO's rings ran 316 um long and its outputs took chains of
# repeaters. From y = 90 to 226 um, the column overflowed in global routing.
export PRE_DETAIL_PLACE_TCL = $(G4_HOOKS)/regions_adopt.tcl
export POST_DETAIL_PLACE_TCL = $(G4_HOOKS)/regions_release.tcl
export TOP_REGIONS = \
  west:u_input_buffer.*,u_packet_parser.*,u_slot_issue.*,u_beat_station.*,u_reset_pipe.*,u_credit_return.stage?2?*:0,60.0,7.968,256.0 \
  station0:u_credit_return.stage?0?*,u_output_merge.rst_n_east*:220.044,180.0,228.042,190.0 \
  east:u_output_merge.*:220.044,60.0,228.042,180.0;220.044,190.0,228.042,256.0;140.0,188.73,220.044,196.56;140.0,119.61,220.044,127.44 \
  station1:u_credit_return.stage?1?*:104.0,188.73,124.0,196.56
export TOP_REGION_CONES = u_credit_return.* u_slot_issue.credits*
export TOP_REGION_CONE_DEPTH = 6

# SCAN CHAINS
# Stitched by column after detailed placement (g4/flow/scripts/regions_release.tcl):
# registers west of x = 8 um are the west column's, those east of x = 140 um the
# east side's, and those east of x = 220.044 um the east column's.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(G4_HOOKS)/place_top.tcl
export SCAN_WEST_EDGE = 8.0
export SCAN_EAST_EDGE = 140.0
export SCAN_EAST_COLUMN = 220.044

# SPARE CELLS
# Groups of seven about 40 um apart along the columns and the channels.
export SPARE_GROUP = INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 DFFHQNx1
export SPARE_PITCH = 40.0
export SPARE_BOXES = 0,0,7.968,316.17 220.044,0,228.042,316.17 7.968,188.73,220.044,196.56 7.968,119.61,220.044,127.44 \
  110.028,0,117.984,119.61 110.028,196.56,117.984,316.17

# ROUTING
export MAX_ROUTING_LAYER = M7

# FINISH
export ADDITIONAL_GDS += $(VIEW_GDS)
export PRE_FINAL_REPORT_TCL = $(SCRIPTS_HOOKS)/upper_metal_rc.tcl
