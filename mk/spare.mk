# Spare cell ECO on the routed 1.1 block

# The 1.1 function does not change, so the spare layout is held to the patched sources and netlist of 1.1.
SPARE := $(BUILD)/spare
SPARE_CONFIG := signoff/itic_spare.toml
SPARE_NAME := itic-spare
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE) -o $(SPARE)/route/$(DESIGN).odb
SPARE_CHECKS = BUILD=$(SPARE) SOURCE_DIR=$(CLIP_SOURCES) SYNTH_NETLIST=$(CLIP)/synth/$(DESIGN).v \
  OUTLINE_DEF=$(BUILD)/floorplan/$(DESIGN).def SIGNOFF_TIMING=$(BUILD)/signoff/$(SPARE_NAME)/timing \
  PATHS_SPEF_DIR=$(BUILD)/signoff/$(SPARE_NAME)/parasitics PATHS_ECO=clip \
  SCAN_REFERENCE=$(BUILD)/clip/checks/scan/judge.log

.PHONY: spare-route spare-final spare-views spare-signoff spare-own-checks spare-path-classes ci-spare-design spare-rerouted \
        spare-picture spare-doc spare-port-slacks

# Place the spares on the 1.1 final database and route their tie nets
spare-route: clip-final
	$(MAKE) --no-print-directory $(SPARE)/route/$(DESIGN).odb

$(SPARE)/route/inputs.stamp: $(CLIP)/final/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) flow/spare_eco.tcl flow/spare_settings.tcl FORCE
	$(call stamp,spare route)

$(SPARE)/route/$(DESIGN).odb: $(SPARE)/route/inputs.stamp
	export BUILD_DIR=$(abspath $(SPARE)) ECO_START=$(CLIP)/final/$(DESIGN).odb; \
	  $(call layout_run,flow/spare_eco.tcl,$(SPARE)/route/route.log)

# Time, fill and write the views with the flow's own stages
spare-final: spare-route
	$(SPARE_MAKE) $(SPARE)/final/$(DESIGN).gds

spare-views: spare-final
	$(SPARE_MAKE) views

# Sign-off of the spare layout and its own checks
spare-signoff: clip-synth spare-views
	status=0; \
	$(SIGNOFF_RUN) $(SPARE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	$(MAKE) --no-print-directory spare-path-classes || status=1; \
	exit $$status

spare-own-checks:
	$(MAKE) --no-print-directory own-checks spare-check $(SPARE_CHECKS)

spare-path-classes:
	$(MAKE) --no-print-directory path-classes $(SPARE_CHECKS)

# CI: the spare configuration's lock and design
ci-spare-design: clip-sources
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/ci-spare-design

# Nets that the spare ECO routed again, against the 1.1 layout
spare-rerouted:
	python3 scripts/rerouted_nets.py $(CLIP)/final/$(DESIGN).def $(SPARE)/final/$(DESIGN).def

# Picture of the clusters over the placed units
spare-picture: $(SPARE)/final/$(DESIGN)_spares.png

$(SPARE)/final/$(DESIGN)_spares.png: $(SPARE)/final/unit_cells.txt scripts/unit_picture.py
	klayout -zz -rd cells_file=$< -rd out=$@ -rd mark_spares=1 -r scripts/unit_picture.py

# Cluster table and picture for the integration notes
spare-doc: spare-picture
	$(MAKE) --no-print-directory spare-check $(SPARE_CHECKS)
	cp $(SPARE)/checks/spare/clusters.rst doc/generated/spare_clusters.rst
	cp $(SPARE)/final/$(DESIGN)_spares.png doc/spares.png

# Worst slack of each port group, 1.1 against 1.2
spare-port-slacks:
	python3 scripts/port_slacks.py $(BUILD)/signoff/$(CLIP_NAME)/timing $(BUILD)/signoff/$(SPARE_NAME)/timing
