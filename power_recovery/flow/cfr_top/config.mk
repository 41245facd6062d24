# The 2.0 top's settings, outline, regions and spare cells, with the 3.0 flow settings; the
# top has no SRAM, and its tree's first hook stays 2.0's.
include $(dir $(DESIGN_CONFIG))../../../g4/flow/cfr_top/config.mk
