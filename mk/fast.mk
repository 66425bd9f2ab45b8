# Release 1.5: the 1.25 GHz speed grade of 1.4

# A copy of the 1.3 sources takes the grade's patch after the CLIP and OVERRUN patches. The grade is laid out
# under its own constraints and settings, so the builds of 1.0 to 1.4 and their checksums stay as they are.
FAST := $(BUILD)/fast
FAST_SOURCES := $(FAST)/src
FAST_PATCH := eco/fast.patch
FAST_CONFIG := signoff/itic_fast.toml
FAST_NAME := itic-fast
FAST_RTL := $(patsubst rtl/%,$(FAST_SOURCES)/rtl/%,$(RTL_FILES))
FAST_SDC_DIR := constraints/fast
FAST_SDC_ALL := $(wildcard $(FAST_SDC_DIR)/*.sdc) $(SDC_ALL)
FAST_SETTINGS := flow/fast_settings.tcl
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_FILES="$(FAST_RTL)" SDC_FILE=$(FAST_SDC_DIR)/$(DESIGN)_func.sdc \
  SDC_ALL="$(FAST_SDC_ALL)" SDC_INCLUDE_DIR="$(SDC_INCLUDE_DIR) constraints" FLOW_SETTINGS=$(FAST_SETTINGS) CTS_ARGS="$(FAST_CTS_ARGS)"

.PHONY: fast-sources fast-synth fast-place fast-final fast-views

# Patch a copy of the sources, CLIP and OVERRUN first
fast-sources: $(FAST_SOURCES)/patched

$(FAST_SOURCES)/inputs.stamp: $(RTL_FILES) model/itic_model_pkg.sv $(sort $(wildcard tb/*.sv)) $(CLIP_PATCH) \
    $(OVERRUN_PATCH) $(FAST_PATCH) FORCE
	$(call stamp,fast sources)

$(FAST_SOURCES)/patched: $(FAST_SOURCES)/inputs.stamp
	rm -rf $(FAST_SOURCES)/rtl $(FAST_SOURCES)/model $(FAST_SOURCES)/tb
	cp -r rtl model tb $(FAST_SOURCES)/
	for patch in $(CLIP_PATCH) $(OVERRUN_PATCH) $(FAST_PATCH); do \
	  patch --directory=$(FAST_SOURCES) --strip=1 --no-backup-if-mismatch --force < $$patch || exit 1; \
	done
	touch $@

fast-synth: fast-sources
	$(FAST_MAKE) synth

fast-place: fast-sources
	$(FAST_MAKE) place

fast-final: fast-sources
	$(FAST_MAKE) final

fast-views: fast-final
	$(FAST_MAKE) views

# Pictures of the placed units and of the clock tree
fast-pictures: fast-final
	$(FAST_MAKE) unit-picture clock-picture

# Sign-off of the grade and its own checks
# The own power check holds full load to 22.320 mW (1.3, run 36) scaled by 889/800.
FAST_CHECKS = BUILD=$(FAST) SOURCE_DIR=$(FAST_SOURCES) SYNTH_NETLIST=$(FAST)/synth/$(DESIGN).v \
  OUTLINE_DEF=$(BUILD)/floorplan/$(DESIGN).def SIGNOFF_TIMING=$(BUILD)/signoff/$(FAST_NAME)/timing \
  PATHS_SPEF_DIR=$(BUILD)/signoff/$(FAST_NAME)/parasitics PATHS_ECO=clip PATHS_SDC_DIR=$(FAST_SDC_DIR) \
  CLK_PERIOD_NS=0.800 POWER_FULL_LIMIT_MW=24.80

.PHONY: fast-signoff fast-own-checks fast-path-classes fast-port-slacks fast-lib-ports

fast-signoff: fast-views
	status=0; \
	$(SIGNOFF_RUN) $(FAST_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fast-own-checks || status=1; \
	$(MAKE) --no-print-directory queue-test || status=1; \
	$(MAKE) --no-print-directory fast-path-classes || status=1; \
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN_BUILD=$(FAST) || status=1; \
	$(MAKE) --no-print-directory fast-pictures || status=1; \
	$(MAKE) --no-print-directory fast-lib-ports || status=1; \
	exit $$status

# The spare check runs whatever the other checks give.
fast-own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks $(FAST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spare-check $(FAST_CHECKS) || status=1; \
	exit $$status

fast-path-classes:
	$(MAKE) --no-print-directory path-classes $(FAST_CHECKS)

# Worst slack of each port group and the Liberty port figures, 1.4 against the grade
fast-port-slacks:
	python3 scripts/port_slacks.py $(BUILD)/signoff/$(POWER_NAME)/timing $(BUILD)/signoff/$(FAST_NAME)/timing --groups \
	  --table doc/generated/fast_port_slacks.rst

fast-lib-ports:
	$(MAKE) --no-print-directory lib-ports LIB_PORTS_BEFORE=$(POWER)/views LIB_PORTS_AFTER=$(FAST)/views \
	  LIB_PORTS_BEFORE_LABEL=1.4 LIB_PORTS_AFTER_LABEL=1.5 LIB_PORTS_DOC=doc/generated/fast_lib_ports.rst

# Breakdown tables of the specification: 1.4 against the grade
.PHONY: fast-doc
fast-doc:
	python3 scripts/power_table.py doc/generated/fast_power_breakdown.rst 1.4=$(POWER)/checks/breakdown/full.tsv \
	  1.5=$(FAST)/checks/breakdown/full.tsv
