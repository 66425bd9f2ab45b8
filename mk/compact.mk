# Release 1.6: the compact derivative of 1.4

# The 1.3 sources are synthesized whole, as in 1.4, and laid out in an outline of their own with the floorplan,
# grid and pin scripts of the derivative. The builds of 1.0 to 1.5 and their checksums stay as they are.
COMPACT := $(BUILD)/compact
COMPACT_SETTINGS := flow/compact_settings.tcl
COMPACT_CONFIG := signoff/itic_compact.toml
COMPACT_NAME := itic-compact
COMPACT_RTL = $(OVERRUN_RTL)
COMPACT_FLOORPLAN := flow/compact_macros.tcl flow/compact_grid.tcl flow/compact_pins.tcl flow/itic_regions.tcl \
  flow/scan_swap.tcl
COMPACT_OUTLINE = CHECK_UTILIZATION=63 CHECK_UTILIZATION_TOLERANCE=2 CHECK_ASPECT_TOLERANCE=0.01 \
  CHECK_UTILIZATION_BASIS=placed CHECK_CORE_UTILIZATION=65
# Make a stage of the compact outline: build folder, RTL files, settings
compact_make = $(MAKE) --no-print-directory BUILD=$(1) RTL_FILES="$(2)" FLOW_SETTINGS=$(3) \
  CTS_ARGS="$(COMPACT_CTS_ARGS)" FLOORPLAN_SCRIPT=flow/compact_floorplan.tcl FLOORPLAN_FILES="$(COMPACT_FLOORPLAN)" \
  $(COMPACT_OUTLINE)
COMPACT_MAKE = $(call compact_make,$(COMPACT),$(COMPACT_RTL),$(COMPACT_SETTINGS))

.PHONY: compact-synth compact-floorplan compact-place compact-final compact-views compact-pictures

compact-synth: overrun-sources
	$(COMPACT_MAKE) synth

compact-floorplan: overrun-sources
	$(COMPACT_MAKE) floorplan

compact-place: overrun-sources
	$(COMPACT_MAKE) place

compact-final: overrun-sources
	$(COMPACT_MAKE) final

compact-views: compact-final
	$(COMPACT_MAKE) views

# Pictures of the placed units and of the clock tree
compact-pictures: compact-final
	$(COMPACT_MAKE) unit-picture clock-picture

# Sign-off of the derivative and its own checks
# The outline is sized on the routed cells of 1.4, so the routed layout is judged for utilization. The mean clk
# insertion at SS may not exceed 1.4's 231.5 ps (run 56, own clock script), and the full load at TT 1.4's limit of
# 20.09 mW.
# Own check settings of a compact layout: build folder, sources, sign-off name, settings
compact_checks = BUILD=$(1) SOURCE_DIR=$(2) SYNTH_NETLIST=$(1)/synth/$(DESIGN).v \
  OUTLINE_DEF=$(1)/final/$(DESIGN).def SIGNOFF_TIMING=$(BUILD)/signoff/$(3)/timing \
  PATHS_SPEF_DIR=$(BUILD)/signoff/$(3)/parasitics PATHS_ECO=clip FLOW_SETTINGS=$(4) \
  METRICS_UTILIZATION=65 METRICS_UTILIZATION_TOLERANCE=3 METRICS_ASPECT_TOLERANCE=0.01 CLOCK_INSERTION_LIMIT_PS=231.5 \
  POWER_FULL_LIMIT_MW=20.09
COMPACT_CHECKS = $(call compact_checks,$(COMPACT),$(OVERRUN_SOURCES),$(COMPACT_NAME),$(COMPACT_SETTINGS))

.PHONY: compact-signoff compact-own-checks compact-path-classes compact-port-slacks compact-lib-ports \
        compact-floorplan-check

compact-signoff: compact-views
	status=0; \
	$(SIGNOFF_RUN) $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-floorplan-check || status=1; \
	$(MAKE) --no-print-directory compact-path-classes || status=1; \
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN_BUILD=$(COMPACT) || status=1; \
	$(MAKE) --no-print-directory compact-pictures || status=1; \
	$(MAKE) --no-print-directory compact-lib-ports || status=1; \
	$(MAKE) --no-print-directory compact-pin-table || status=1; \
	exit $$status

# Own checks of a compact layout: check settings
# The spare check runs whatever the other checks give.
compact_own_checks = status=0; \
	$(MAKE) --no-print-directory own-checks $(1) || status=1; \
	$(MAKE) --no-print-directory spare-check $(1) || status=1; \
	$(MAKE) --no-print-directory clock-check clock-check-bad $(1) || status=1; \
	exit $$status

compact-own-checks:
	$(call compact_own_checks,$(COMPACT_CHECKS))

compact-path-classes:
	$(MAKE) --no-print-directory path-classes $(COMPACT_CHECKS)

# Floorplan check on the placed layout, at about 63%, and on the routed layout, at 65%: stage make, build folder
compact_floorplan_check = $(1) floorplan-check && $(1) floorplan-check CHECK_UTILIZATION=65 \
  CHECK_UTILIZATION_TOLERANCE=3 PLACED_INPUTS="CHECK_DEF=$(2)/final/$(DESIGN).def CHECK_NETLIST=$(2)/synth/$(DESIGN).v \
  CHECK_SETTINGS=flow/settings.tcl"

compact-floorplan-check: compact-final
	$(call compact_floorplan_check,$(COMPACT_MAKE),$(COMPACT))

# Worst slack of each port group and the Liberty port figures, 1.4 against the derivative
compact-port-slacks:
	python3 scripts/port_slacks.py $(BUILD)/signoff/$(POWER_NAME)/timing $(BUILD)/signoff/$(COMPACT_NAME)/timing --groups \
	  --table doc/generated/compact_port_slacks.rst

compact-lib-ports:
	$(MAKE) --no-print-directory lib-ports LIB_PORTS_BEFORE=$(POWER)/views LIB_PORTS_AFTER=$(COMPACT)/views \
	  LIB_PORTS_BEFORE_LABEL=1.4 LIB_PORTS_AFTER_LABEL=1.6 LIB_PORTS_DOC=doc/generated/compact_lib_ports.rst

# Breakdown tables of the specification: 1.4 against the derivative
.PHONY: compact-doc
compact-doc:
	python3 scripts/power_table.py doc/generated/compact_power_breakdown.rst 1.4=$(POWER)/checks/breakdown/full.tsv \
	  1.6=$(COMPACT)/checks/breakdown/full.tsv

# CI: lock and design, then the flow through placement with its checks, equivalence with the 1.3 RTL, early
# sign-off and the floorplan check
.PHONY: ci-compact-design ci-compact-flow ci-compact-equivalence ci-compact-early ci-compact-floorplan-check \
        compact-outline-checks-bad

ci-compact-design: overrun-sources
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/ci-compact-design

ci-compact-flow: overrun-sources
	$(COMPACT_MAKE) placed-checks

ci-compact-equivalence: overrun-sources
	$(COMPACT_MAKE) equivalence

ci-compact-early: compact-place
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --early $(COMPACT)/place/$(DESIGN).def \
	  --out $(BUILD)/signoff/ci-compact-early

ci-compact-floorplan-check: overrun-sources
	$(COMPACT_MAKE) floorplan-check

# The outline targets of the derivative must reject the faulty layouts of the floorplan and metrics cases
compact-outline-checks-bad:
	$(MAKE) --no-print-directory floorplan-check-bad $(COMPACT_OUTLINE)
	$(MAKE) --no-print-directory metrics-check-bad METRICS_UTILIZATION=65 METRICS_UTILIZATION_TOLERANCE=3 \
	  METRICS_ASPECT_TOLERANCE=0.01
