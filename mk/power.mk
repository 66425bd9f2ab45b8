# Release 1.4: the 1.3 function in a fresh implementation, its power recovered

# The 1.3 sources (1.0 with the CLIP and OVERRUN patches) are synthesized whole, and the flow runs with the
# settings of flow/power_settings.tcl on top of its own, so the 1.0 build and its checksums stay as they are.
POWER := $(BUILD)/power
POWER_SETTINGS := flow/power_settings.tcl
POWER_CONFIG := signoff/itic_power.toml
POWER_NAME := itic-power
POWER_RTL := $(OVERRUN_RTL)
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER) RTL_FILES="$(POWER_RTL)" FLOW_SETTINGS=$(POWER_SETTINGS) \
  CTS_ARGS="$(POWER_CTS_ARGS)"

.PHONY: power-synth power-place power-final power-views power-signoff power-own-checks power-path-classes \
        power-pictures

power-synth: overrun-sources
	$(POWER_MAKE) synth

power-place: overrun-sources
	$(POWER_MAKE) place

power-final: overrun-sources
	$(POWER_MAKE) final

power-views: power-final
	$(POWER_MAKE) views

# Pictures of the placed units and of the clock tree
# Targets that read a stage of build/power go through the 1.4 settings, or make would rebuild it with those of 1.0.
power-pictures: power-final
	$(POWER_MAKE) unit-picture clock-picture

# Sign-off of 1.4 and its own checks, with the full load at TT held to 20.09 mW (90% of 1.3's 22.320 mW)
POWER_CHECKS = BUILD=$(POWER) SOURCE_DIR=$(OVERRUN_SOURCES) SYNTH_NETLIST=$(POWER)/synth/$(DESIGN).v \
  OUTLINE_DEF=$(BUILD)/floorplan/$(DESIGN).def SIGNOFF_TIMING=$(BUILD)/signoff/$(POWER_NAME)/timing \
  PATHS_SPEF_DIR=$(BUILD)/signoff/$(POWER_NAME)/parasitics PATHS_ECO=clip POWER_FULL_LIMIT_MW=20.09

power-signoff: power-views
	status=0; \
	$(SIGNOFF_RUN) $(POWER_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory power-own-checks || status=1; \
	$(MAKE) --no-print-directory power-path-classes || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) --no-print-directory power-pictures || status=1; \
	$(MAKE) --no-print-directory lib-ports || status=1; \
	exit $$status

# The spare check runs whatever the other checks give.
power-own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks $(POWER_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spare-check $(POWER_CHECKS) || status=1; \
	exit $$status

power-path-classes:
	$(MAKE) --no-print-directory path-classes $(POWER_CHECKS)

# Where the standard-cell power goes at full load, at TT
# The cells are sorted by the unit boxes of the layout and priced with the activity of the own power check.
BREAKDOWN_BUILD ?= $(POWER)
BREAKDOWN_DIR = $(BREAKDOWN_BUILD)/checks/breakdown

.PHONY: power-breakdown power-doc

power-breakdown:
	@$(call require,$(BREAKDOWN_BUILD)/final/$(DESIGN).def $(BREAKDOWN_BUILD)/checks/power/full.pins.saif,breakdown)
	@mkdir -p $(BREAKDOWN_DIR)
	@UNIT_DEF=$(BREAKDOWN_BUILD)/final/$(DESIGN).def UNIT_MEMBERS=$(BREAKDOWN_DIR)/units.txt \
	  $(OPENROAD_CHECK) scripts/unit_boxes.tcl > $(BREAKDOWN_DIR)/units.log 2>&1 \
	  || { tail -5 $(BREAKDOWN_DIR)/units.log; echo "breakdown: FAIL the unit boxes stopped"; exit 1; }
	@BREAKDOWN_DEF=$(BREAKDOWN_BUILD)/final/$(DESIGN).def BREAKDOWN_SAIF=$(BREAKDOWN_BUILD)/checks/power/full.pins.saif \
	  BREAKDOWN_UNITS=$(BREAKDOWN_DIR)/units.txt BREAKDOWN_OUT=$(BREAKDOWN_DIR)/full.tsv \
	  $(OPENROAD_CHECK) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/breakdown.log 2>&1; \
	  status=$$?; grep "^breakdown: \(standard\|flops\|wrote\|PASS\|FAIL\)" $(BREAKDOWN_DIR)/breakdown.log; exit $$status

# Tables of the specification: 1.3 against 1.4
power-doc:
	python3 scripts/power_table.py doc/generated/power_breakdown.rst 1.3=$(OVERRUN)/checks/breakdown/full.tsv \
	  1.4=$(POWER)/checks/breakdown/full.tsv

# The table must refuse a breakdown with a wrong header, a missing row or groups that miss the total
# The cases are rows of the 1.3 breakdown with one fault each.
POWER_TABLE_CASE := tests/cases/power_table_bad

.PHONY: power-table-bad
power-table-bad:
	@mkdir -p $(BUILD)/ci
	@$(call require,$(POWER_TABLE_CASE)/expected.txt,power table)
	@missing=0; cases=0; while IFS="$$(printf '\t')" read -r name message; do \
	  cases=$$((cases + 1)); \
	  if python3 scripts/power_table.py $(BUILD)/ci/power_table_bad.rst bad=$(POWER_TABLE_CASE)/$$name \
	      > $(BUILD)/ci/power_table_bad.log 2>&1; then \
	    echo "power table: FAIL $$name passed"; missing=1; \
	  elif grep -q "FAIL.*$$message" $(BUILD)/ci/power_table_bad.log; then echo "rejected as expected: $$name"; \
	  else echo "power table: FAIL $$name stopped without '$$message'"; cat $(BUILD)/ci/power_table_bad.log; missing=1; fi; \
	done < $(POWER_TABLE_CASE)/expected.txt; \
	test $$cases -gt 0 && test $$missing -eq 0

# Worst slack of each port group, 1.3 against 1.4
# The two layouts share no netlist, so the ports of each interface are joined.
.PHONY: power-port-slacks
power-port-slacks:
	python3 scripts/port_slacks.py $(BUILD)/signoff/$(OVERRUN_NAME)/timing $(BUILD)/signoff/$(POWER_NAME)/timing --groups \
	  --table doc/generated/power_port_slacks.rst
