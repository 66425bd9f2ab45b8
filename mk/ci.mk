# Continuous integration

SIGNOFF_JOBS ?= 2
CHECK_RUN = openroad -no_init -no_splash -threads $(SIGNOFF_JOBS) -exit
BAD_LAYOUT := tests/cases/floorplan_bad

# Steps
# CI judges the delivered release 1.7 and the bad cases of the own checks that make signoff runs on it. The
# configurations of 1.0 to 1.6 are checked by CI at commit 1e282bf.
CI_STEPS := ci-handshake-bench floorplan-check-bad spare-check-bad scan-spare-check-bad spare-clocks-check-bad \
  power-table-bad clock-picture-bad lib-ports-bad pin-table-bad compact-outline-checks-bad ci-handshake-flow \
  ci-handshake-equivalence ci-handshake-early ci-handshake-floorplan-check

.PHONY: ci ci-bench ci-early floorplan-check floorplan-check-bad ci-power-design ci-power-flow ci-power-equivalence \
        ci-power-early ci-power-floorplan-check spare-clocks-check-bad placed-checks ci-fast-design ci-fast-flow \
        ci-fast-equivalence ci-fast-early ci-fast-floorplan-check

# Run the steps in order and stop at the first failure
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); \
	  else failed=1; echo "== ci: $$step failed"; break; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

ci-early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/ci-early

# Floorplan and scan check on the placed design
PLACED_INPUTS = CHECK_DEF=$(BUILD)/place/$(DESIGN).def CHECK_NETLIST=$(BUILD)/synth/$(DESIGN).v CHECK_SETTINGS=flow/settings.tcl

floorplan-check: $(BUILD)/place/$(DESIGN).odb
	$(PLACED_INPUTS) $(CHECK_RUN) scripts/check_floorplan.tcl

# The check must reject a layout with known faults, and name each of them
BAD_INPUTS = CHECK_DEF=$(BAD_LAYOUT)/itic.def CHECK_NETLIST=$(BAD_LAYOUT)/itic_synth.v CHECK_SETTINGS=$(BAD_LAYOUT)/settings.tcl

floorplan-check-bad:
	@mkdir -p $(BUILD)/ci
	@echo "floorplan check: running on $(BAD_LAYOUT)"
	@if $(BAD_INPUTS) $(CHECK_RUN) scripts/check_floorplan.tcl > $(BUILD)/ci/floorplan_bad.log 2>&1; then \
	  echo "floorplan check: FAIL a bad layout passed"; exit 1; \
	fi
	@missing=0; while read -r name; do \
	  if grep -q "^FAIL $$name" $(BUILD)/ci/floorplan_bad.log; then echo "rejected as expected: $$name"; \
	  else echo "not rejected: $$name"; missing=1; fi; \
	done < $(BAD_LAYOUT)/expected.txt; \
	test $$missing -eq 0

# Release 1.4: lock and design
ci-power-design: overrun-sources
	signoff run $(POWER_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/ci-power-design

# Release 1.4 through placement, with the checks of ci-flow
# Unused spare flops take their clock from a tie cell, so the placed checks fail on their clock pins as unclocked
# register pins. The spare clock check then passes the run only if that is its one failure and every pin listed is
# the tied clock pin of an unused spare flop.
POWER_PLACED = $(POWER)/place

ci-power-flow: overrun-sources
	$(POWER_MAKE) placed-checks

# Placed checks of the build folder and settings given
placed-checks: $(BUILD)/place/$(DESIGN).odb
	@rm -f $(BUILD)/place/checks.log $(BUILD)/place/check_setup.rpt
	@echo "placed checks: running on $(BUILD)/place/$(DESIGN).odb"
	@$(call layout_run,flow/checks.tcl,$(BUILD)/place/checks.log) > /dev/null 2>&1 || true
	@grep "^check:" $(BUILD)/place/checks.log || true
	@CHECK_LOG=$(BUILD)/place/checks.log CHECK_SETUP_REPORT=$(BUILD)/place/check_setup.rpt CHECK_DEF=$(BUILD)/place/$(DESIGN).def \
	  $(CHECK_RUN) scripts/check_spare_clocks.tcl > $(BUILD)/place/spare_clocks.log 2>&1; \
	  status=$$?; grep "^spare clocks:" $(BUILD)/place/spare_clocks.log; exit $$status
	@$(call log_check,$(BUILD)/place/checks.log $(BUILD)/floorplan/floorplan.log $(BUILD)/place/place.log)

# Equivalence of the 1.4 placed netlist with the 1.3 RTL
ci-power-equivalence: overrun-sources
	$(POWER_MAKE) equivalence

ci-power-early: power-place
	signoff run $(POWER_CONFIG) -j $(SIGNOFF_JOBS) --early $(POWER_PLACED)/$(DESIGN).def --out $(BUILD)/signoff/ci-power-early

ci-power-floorplan-check: overrun-sources
	$(POWER_MAKE) floorplan-check

# The spare clock check must reject a clock pin of a functional flop and one of a spare on a live clock
SPARE_CLOCKS_CASE := tests/cases/spare_clocks_bad

spare-clocks-check-bad:
	@mkdir -p $(BUILD)/ci
	@echo "spare clock check: running on $(SPARE_CLOCKS_CASE)"
	@if CHECK_LOG=$(SPARE_CLOCKS_CASE)/checks.log CHECK_SETUP_REPORT=$(SPARE_CLOCKS_CASE)/check_setup.rpt \
	    CHECK_DEF=$(BAD_LAYOUT)/itic.def $(CHECK_RUN) scripts/check_spare_clocks.tcl > $(BUILD)/ci/spare_clocks_bad.log 2>&1; then \
	  echo "spare clock check: FAIL a bad case passed"; exit 1; \
	fi
	@missing=0; while read -r line; do \
	  if grep -qxF "spare clocks: $$line" $(BUILD)/ci/spare_clocks_bad.log; then echo "rejected as expected: $$line"; \
	  else echo "not rejected: $$line"; missing=1; fi; \
	done < $(SPARE_CLOCKS_CASE)/expected.txt; \
	test $$missing -eq 0

# Release 1.5: lock and design, then its flow through placement, equivalence with the patched RTL, early sign-off
# and the floorplan and scan check
ci-fast-design: fast-sources
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/ci-fast-design

ci-fast-flow: fast-sources
	$(FAST_MAKE) placed-checks

ci-fast-equivalence: fast-sources
	$(FAST_MAKE) equivalence

ci-fast-early: fast-place
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --early $(FAST)/place/$(DESIGN).def --out $(BUILD)/signoff/ci-fast-early

ci-fast-floorplan-check: fast-sources
	$(FAST_MAKE) floorplan-check
