# The 2.0 lane's settings, outline and spare cells included, with the 3.0 flow settings.
include $(dir $(DESIGN_CONFIG))../../../g4/flow/cfr_lane/config.mk
