# Continuous integration

SIGNOFF_JOBS ?= 2
CHECK_RUN = openroad -no_init -no_splash -threads $(SIGNOFF_JOBS) -exit
BAD_LAYOUT := tests/cases/floorplan_bad
CI_STEPS := ci-bench ci-overrun-bench ci-clip-design ci-spare-design spare-check-bad scan-spare-check-bad clip-mutants-bad \
  clip-mutants overrun-mutants-bad overrun-mutants mask-list-bad floorplan-check-bad ci-flow equivalence ci-early \
  floorplan-check

.PHONY: ci ci-bench ci-early floorplan-check floorplan-check-bad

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
