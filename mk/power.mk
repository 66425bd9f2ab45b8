# Release 1.4: the 1.3 function in a fresh implementation, its power recovered

# The 1.3 sources (1.0 with the CLIP and OVERRUN patches) are synthesized whole, and the flow runs with the
# settings of flow/power_settings.tcl on top of its own, so the 1.0 build and its checksums stay as they are.
POWER := $(BUILD)/power
POWER_SETTINGS := flow/power_settings.tcl
POWER_HOOKS := $(POWER_LAYOUT_HOOKS)
POWER_CONFIG := signoff/itic_power.toml
POWER_NAME := itic-power
POWER_RTL := $(OVERRUN_RTL)
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER) RTL_FILES="$(POWER_RTL)" FLOW_SETTINGS=$(POWER_SETTINGS) FLOW_HOOKS="$(POWER_HOOKS)"

.PHONY: power-synth power-place power-final power-views power-signoff power-own-checks power-path-classes

power-synth: overrun-sources
	$(POWER_MAKE) synth

power-place: overrun-sources
	$(POWER_MAKE) place

power-final: overrun-sources
	$(POWER_MAKE) final

power-views: power-final
	$(POWER_MAKE) views

# Sign-off of 1.4 and its own checks
POWER_CHECKS = BUILD=$(POWER) SOURCE_DIR=$(OVERRUN_SOURCES) SYNTH_NETLIST=$(POWER)/synth/$(DESIGN).v \
  OUTLINE_DEF=$(POWER)/floorplan/$(DESIGN).def SIGNOFF_TIMING=$(BUILD)/signoff/$(POWER_NAME)/timing \
  PATHS_SPEF_DIR=$(BUILD)/signoff/$(POWER_NAME)/parasitics PATHS_ECO=clip

power-signoff: power-views
	status=0; \
	signoff run $(POWER_CONFIG) $(SIGNOFF_RELEASE) || status=1; \
	$(MAKE) --no-print-directory power-own-checks || status=1; \
	$(MAKE) --no-print-directory power-path-classes || status=1; \
	exit $$status

power-own-checks:
	$(MAKE) --no-print-directory own-checks spare-check $(POWER_CHECKS)

power-path-classes:
	$(MAKE) --no-print-directory path-classes $(POWER_CHECKS)
