# FLOW SETTINGS OF RELEASE 3.0
# Release 2.0's settings (which include release 1.0's), with each SRAM clock pin behind the
# clock gate of its wrapper. The levels' settings files include this one.
include $(dir $(lastword $(MAKEFILE_LIST)))../../g4/flow/common.mk
POWER_HOOKS := $(PROJECT_DIR)/power_recovery/flow/scripts

# CLOCK TREE
# Each SRAM clock pin is driven by its wrapper's clock gate. The gate's clock pin leaves the
# clock net before the tree is built and joins the register tree after it, where release
# 1.0 put a buffer of its own for the SRAM: the gate takes that buffer's place in the SRAM's
# clock branch, so the SRAM is clocked as in release 2.1.
export PRE_CTS_TCL = $(POWER_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(POWER_HOOKS)/cts_post.tcl
export POWER_G4_CTS_POST = $(G4_HOOKS)/cts_post.tcl
