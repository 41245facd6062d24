# RELEASE 1.1
# The antenna bypass is an ECO on the routed 1.0 databases. The frozen sources stay as they
# are, and the patches in eco/ are applied to a copy under build/eco/source, from which the
# 1.1 bench, the resynthesis and the 1.1 design descriptions are taken.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
eco_patches := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
eco_inputs = $(shell find rtl model tb -type f -not -name '*.pyc' | sort) design.json $(wildcard designs/*.json) $(eco_patches) eco/designs.py

.PHONY: eco-source eco-bench

$(ECO_BUILD)/source.stamp: FORCE
	$(call stamp,$@,$(eco_inputs),release 1.1)

# The copy holds rtl/, model/, tb/ and the design descriptions, patched; tests/ is the
# checkout's own. Design descriptions that name the copy's files from the project's root
# are written beside it for the 1.1 sign-off configurations.
$(ECO_SOURCE)/rtl/cfr_lane.sv: $(ECO_BUILD)/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb designs design.json $(ECO_SOURCE)/
	@ln -s $(CURDIR)/tests $(ECO_SOURCE)/tests
	@for patch in $(eco_patches); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@python3 eco/designs.py $(ECO_SOURCE) $(ECO_BUILD)
	@echo "release 1.1 sources in $(ECO_SOURCE)"

eco-source: $(ECO_SOURCE)/rtl/cfr_lane.sv

# The 1.1 bench on the patched RTL, run inside the copy.
eco-bench: eco-source
	@$(ECO_SOURCE)/tb/run.sh
