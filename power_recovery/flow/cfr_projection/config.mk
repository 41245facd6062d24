# The 1.0 projection partition's settings and outline, with the 3.0 flow settings and spare
# cells as the lane has them: groups of ten about 35 um apart.
include $(dir $(DESIGN_CONFIG))../../../flow/cfr_projection/config.mk

# SPARE CELLS
export SPARE_GROUP = INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 DFFHQNx1 DFFHQNx1
export SPARE_PITCH = 35.0
