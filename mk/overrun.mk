# OVERRUN, a metal-only functional ECO on the routed 1.2 block

# The 1.0 sources and the 1.1 patch stay as they are. A copy of the sources takes the CLIP patch and then the
# OVERRUN patch; the patched synthesis, the configuration's bench and the checks of the ECO'd layout read it.
OVERRUN := $(BUILD)/overrun
OVERRUN_SOURCES := $(OVERRUN)/src
OVERRUN_PATCH := eco/overrun.patch
OVERRUN_CONFIG := signoff/itic_overrun.toml
OVERRUN_NAME := itic-overrun
OVERRUN_RTL := $(patsubst rtl/%,$(OVERRUN_SOURCES)/rtl/%,$(RTL_FILES))
OVERRUN_START := $(BUILD)/spare/final/$(DESIGN)

.PHONY: overrun-sources overrun-synth

# Patch a copy of the sources, CLIP first
overrun-sources: $(OVERRUN_SOURCES)/patched

$(OVERRUN_SOURCES)/inputs.stamp: $(RTL_FILES) model/itic_model_pkg.sv $(sort $(wildcard tb/*.sv)) $(CLIP_PATCH) \
    $(OVERRUN_PATCH) FORCE
	$(call stamp,overrun sources)

$(OVERRUN_SOURCES)/patched: $(OVERRUN_SOURCES)/inputs.stamp
	rm -rf $(OVERRUN_SOURCES)/rtl $(OVERRUN_SOURCES)/model $(OVERRUN_SOURCES)/tb
	cp -r rtl model tb $(OVERRUN_SOURCES)/
	patch --directory=$(OVERRUN_SOURCES) --strip=1 --no-backup-if-mismatch --force < $(CLIP_PATCH)
	patch --directory=$(OVERRUN_SOURCES) --strip=1 --no-backup-if-mismatch --force < $(OVERRUN_PATCH)
	touch $@

# Synthesize the patched RTL, the netlist that equivalence holds the ECO'd layout to
overrun-synth: overrun-sources
	$(MAKE) --no-print-directory BUILD=$(OVERRUN) RTL_FILES="$(OVERRUN_RTL)" $(OVERRUN)/synth/$(DESIGN).v

# Join the spares on the 1.2 final database and route the touched nets
OVERRUN_MAKE = $(MAKE) --no-print-directory BUILD=$(OVERRUN) ECO_METAL_ONLY=1 -o $(OVERRUN)/route/$(DESIGN).odb

.PHONY: overrun-route overrun-final overrun-views

overrun-route: spare-final
	$(MAKE) --no-print-directory $(OVERRUN)/route/$(DESIGN).odb

$(OVERRUN)/route/inputs.stamp: $(OVERRUN_START).odb $(SDC_ALL) $(FLOW_COMMON) flow/overrun_eco.tcl \
    flow/overrun_settings.tcl flow/spare_settings.tcl FORCE
	$(call stamp,overrun route)

$(OVERRUN)/route/$(DESIGN).odb: $(OVERRUN)/route/inputs.stamp
	export BUILD_DIR=$(abspath $(OVERRUN)) ECO_START=$(OVERRUN_START).odb; \
	  $(call layout_run,flow/overrun_eco.tcl,$(OVERRUN)/route/route.log)

# Time and write the views with the flow's own stages, which may repair nothing here
overrun-final: overrun-route
	$(OVERRUN_MAKE) $(OVERRUN)/final/$(DESIGN).gds

overrun-views: overrun-final
	$(OVERRUN_MAKE) views

# Sign-off of the ECO'd layout and its own checks
# The scan check compares the chains with those of 1.2, whose own checks run first in make signoff.
OVERRUN_CHECKS = BUILD=$(OVERRUN) SOURCE_DIR=$(OVERRUN_SOURCES) SYNTH_NETLIST=$(OVERRUN)/synth/$(DESIGN).v \
  OUTLINE_DEF=$(BUILD)/floorplan/$(DESIGN).def SIGNOFF_TIMING=$(BUILD)/signoff/$(OVERRUN_NAME)/timing \
  PATHS_SPEF_DIR=$(BUILD)/signoff/$(OVERRUN_NAME)/parasitics PATHS_ECO=clip \
  SCAN_REFERENCE=$(BUILD)/spare/checks/scan/judge.log

.PHONY: overrun-signoff overrun-own-checks overrun-path-classes ci-overrun-bench overrun-rerouted overrun-leaves \
        overrun-doc

overrun-signoff: overrun-synth overrun-views
	status=0; \
	$(SIGNOFF_RUN) $(OVERRUN_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory overrun-own-checks || status=1; \
	$(MAKE) --no-print-directory overrun-path-classes || status=1; \
	$(MAKE) --no-print-directory overrun-mutants || status=1; \
	$(MAKE) --no-print-directory mask-list || status=1; \
	exit $$status

overrun-own-checks:
	$(MAKE) --no-print-directory own-checks spare-check $(OVERRUN_CHECKS)

overrun-path-classes:
	$(MAKE) --no-print-directory path-classes $(OVERRUN_CHECKS)

# CI: the configuration's lock, design and bench on the patched sources
ci-overrun-bench: overrun-sources
	signoff run $(OVERRUN_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-overrun-bench

# Nets that the ECO routed again, against the 1.2 layout
overrun-rerouted:
	python3 scripts/rerouted_nets.py $(OVERRUN_START).def $(OVERRUN)/final/$(DESIGN).def

# Arrival spread and slew on the clock leaves that the ECOs rerouted, before and after, at each sign-off corner
# The spare ECO rerouted two leaves of 1.1, and the OVERRUN flop joins a leaf of 1.2.
OVERRUN_LEAVES := clknet_leaf_18_clk clknet_leaf_4__06000_ clknet_leaf_9_clk
OVERRUN_LEAF_DIR = $(OVERRUN)/leaves
overrun-leaves:
	@mkdir -p $(OVERRUN_LEAF_DIR)
	@status=0; for layout in clip spare overrun; do for corner in SS TT FF; do \
	  name=$$(case $$layout in clip) echo $(CLIP_NAME);; spare) echo itic-spare;; overrun) echo $(OVERRUN_NAME);; esac); \
	  LEAF_CORNER=$$(echo $$corner | tr A-Z a-z) LEAF_DEF=$(BUILD)/$$layout/final/$(DESIGN).def \
	  LEAF_SPEF=$(BUILD)/signoff/$$name/parasitics/$$corner.spef LEAF_NETS="$(OVERRUN_LEAVES)" \
	  LEAF_OUT=$(OVERRUN_LEAF_DIR)/$${layout}_$$corner.tsv \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/leaf_clocks.tcl > $(OVERRUN_LEAF_DIR)/$${layout}_$$corner.log 2>&1 \
	    || status=1; \
	  sed "s/^leaves: /leaves: $$layout /" $(OVERRUN_LEAF_DIR)/$${layout}_$$corner.log | grep "^leaves: $$layout [cF]"; \
	done; done; exit $$status

# Tables and picture for the integration notes
# The spare check writes the table of the spares in use, and the mask list is taken against the 1.2 GDS.
overrun-doc: overrun-leaves
	$(MAKE) --no-print-directory spare-check $(OVERRUN_CHECKS)
	cp $(OVERRUN)/checks/spare/in_use.rst doc/generated/overrun_spares.rst
	python3 scripts/leaf_table.py doc/generated/overrun_leaves.rst 1.1=$(OVERRUN_LEAF_DIR)/clip \
	  1.2=$(OVERRUN_LEAF_DIR)/spare 1.3=$(OVERRUN_LEAF_DIR)/overrun
	$(MAKE) --no-print-directory mask-doc

# Worst slack of each port group, 1.2 against 1.3
.PHONY: overrun-port-slacks
overrun-port-slacks:
	python3 scripts/port_slacks.py $(BUILD)/signoff/itic-spare/timing $(BUILD)/signoff/$(OVERRUN_NAME)/timing
