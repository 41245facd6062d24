# FLOW SETTINGS OF THE DERIVATIVE G4
# Release 1.0's settings, with the derivative's outlines, placement regions and spare cells.
# The levels' settings files include this one, as release 1.0's include flow/common.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/common.mk
G4_HOOKS := $(PROJECT_DIR)/g4/flow/scripts

# FLOORPLAN
# The lane keeps its 1.0 width and grows north, 443 rows for 56% utilization at its first
# placement (the specification's Derivative G4, Floorplan). The top's outline follows from it.
export LANE_HEIGHT = 119.61

# SPARE CELLS
# Groups of spare cells, every input tied and every output open, placed after global
# placement and scan stitching under a fixed name prefix (g4/flow/scripts/spare_cells.tcl).
# The scan swap and stitch run before them, so no spare flip-flop joins a chain.
export SPARE_PREFIX = spare_
export POST_GLOBAL_PLACE_TCL = $(G4_HOOKS)/spare_cells.tcl

# CLOCK TREE
export POST_CTS_TCL = $(G4_HOOKS)/cts_post.tcl
