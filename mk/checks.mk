# Project checks beyond sign-off

include tools/checks.mk

CHECK_THREADS ?= 4
CHECK_SECONDS ?= 1800
CHECKS_DIR ?= $(BUILD)/checks
OPENROAD_CHECK = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECKS_MAKE ?= $(MAKE) --no-print-directory

# Netlist and layout under check
# The final ones are taken once they exist, else the placed ones.
CHECK_STAGE ?= $(if $(wildcard $(BUILD)/final/$(DESIGN).def),final,place)
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/$(DESIGN).v
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/$(DESIGN).def
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
OUTLINE_DEF ?= $(BUILD)/floorplan/$(DESIGN).def

# Testbench and model, here or in a patched copy
SOURCE_DIR ?= .
CELL_MODELS := $(CHECKS_DIR)/cells.v
NETLIST_MODELS = $(CELL_MODELS) sim/itic_sram_probe.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
BENCH_SOURCES := $(SOURCE_DIR)/tb/itic_bench_probe.sv $(SOURCE_DIR)/tb/itic_tb.sv
WORKLOAD_FILES = $(SOURCE_DIR)/model/itic_model_pkg.sv sim/itic_sram_probe.sv $(BENCH_SOURCES) $(CHECK_NETLIST) \
  $(CELL_MODELS) sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
WORKLOADS := full one idle
CLK_PERIOD_NS ?= 0.889
POWER_FULL_LIMIT_MW ?=

OWN_CHECKS := scan-check four-state-check power-check metrics-check
BAD_CHECKS := scan-check-bad scan-spare-check-bad four-state-check-bad power-check-bad metrics-check-bad

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(BAD_CHECKS)

# Stop with a message when an input is missing
require = for file in $(1); do test -f $$file || { echo "$(2): FAIL missing $$file"; exit 1; }; done

# Run every check and count the results
own-checks own-checks-bad:
	@passed=0; failed=0; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(BAD_CHECKS)); do \
	  echo "== $$check"; \
	  if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Cell models of every flavor
$(CELL_MODELS): scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $@

# Scan shift through every chain
# SCAN_REFERENCE may name the judge log of an earlier layout, or a table of lines
# such as "chain 0 length 368", to give the chains whose length changed since. It
# is copied before the run because it may be the judge log that the run rewrites.
SCAN_MAX_LENGTH ?= 1024
SCAN_REFERENCE ?=

scan-check: $(CELL_MODELS)
	@$(call require,$(CHECK_NETLIST),scan)
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "scan: shifting every chain of $(CHECK_NETLIST)"
	@$(call check_sim,$(CHECKS_DIR)/scan/shift.log,scan_shift_tb,scripts/scan_shift.sv $(CHECK_NETLIST) $(NETLIST_MODELS) +max_length=$(SCAN_MAX_LENGTH)) \
	  || { tail -20 $(CHECKS_DIR)/scan/shift.log; echo "scan: FAIL the shift simulation stopped"; exit 1; }
	@grep "^scan:" $(CHECKS_DIR)/scan/shift.log
	@$(if $(SCAN_REFERENCE),cp $(SCAN_REFERENCE) $(CHECKS_DIR)/scan/reference.txt \
	  || { echo "scan: FAIL cannot read $(SCAN_REFERENCE)"; exit 1; })
	@CHECK_NETLIST=$(CHECK_NETLIST) CHECK_LOG=$(CHECKS_DIR)/scan/shift.log \
	  CHECK_REFERENCE=$(if $(SCAN_REFERENCE),$(CHECKS_DIR)/scan/reference.txt) $(OPENROAD_CHECK) scripts/scan_shift.tcl \
	  > $(CHECKS_DIR)/scan/judge.log 2>&1; status=$$?; grep "^scan:" $(CHECKS_DIR)/scan/judge.log; exit $$status

# Four-state run after reset, on the synthesized netlist and on the one under check
four-state-check: $(CELL_MODELS)
	@$(call require,$(SYNTH_NETLIST) $(CHECK_NETLIST),four-state)
	@mkdir -p $(CHECKS_DIR)/four_state
	@status=0; \
	for netlist in $(SYNTH_NETLIST) $(CHECK_NETLIST); do \
	  log=$(CHECKS_DIR)/four_state/$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v).log; \
	  echo "four-state: resetting $$netlist"; \
	  $(call check_sim,$$log,four_state_tb,scripts/four_state.sv $$netlist $(NETLIST_MODELS)) \
	    || { tail -20 $$log; echo "four-state: FAIL the simulation of $$netlist stopped"; status=1; continue; }; \
	  grep "^four-state:" $$log; \
	  grep -q "^four-state: PASS" $$log || status=1; \
	done; \
	exit $$status

# Workload runs on the netlist
# The four-state run prints the window and the latency, and the two-state run
# records the activity inside the window.
$(CHECKS_DIR)/workload/%.log: $(CHECK_NETLIST) $(BENCH_SOURCES) $(CELL_MODELS)
	@mkdir -p $(@D)
	@echo "power: $* workload on $(CHECK_NETLIST)"
	@$(call check_sim,$@.run,itic_tb,$(WORKLOAD_FILES) +test=workload +load=$* +period_ns=$(CLK_PERIOD_NS)) \
	  || { tail -20 $@.run; echo "power: FAIL the $* workload run stopped"; exit 1; }
	@grep "^FIGURE\|BENCH" $@.run
	@mv $@.run $@

# Keep the workload logs, which hold the window and the bench result
.SECONDARY: $(foreach load,$(WORKLOADS),$(CHECKS_DIR)/workload/$(load).log)

$(CHECKS_DIR)/workload/%.saif: $(CHECKS_DIR)/workload/%.log
	@start=$$(sed -n 's/^FIGURE window_start_ns \([0-9][0-9]*\)$$/\1/p' $<); \
	end=$$(sed -n 's/^FIGURE window_end_ns \([0-9][0-9]*\)$$/\1/p' $<); \
	test -n "$$start" && test -n "$$end" && test $$end -gt $$start || { echo "power: FAIL no window in $<"; exit 1; }; \
	echo "power: $* activity from $$start to $$end ns"; \
	$(call activity_sim,$@.run,$(@:.saif=.activity.log),$(@:.saif=.status),$${start}000,$${end}000,$(WORKLOAD_FILES) +test=workload +load=$* +period_ns=$(CLK_PERIOD_NS)); \
	$(call activity_ended,$(@:.saif=.status)) || { tail -5 $(@:.saif=.activity.log); echo "power: FAIL the $* activity run did not reach $$end ns"; exit 1; }; \
	mv $@.run $@

# Power of the three workloads and the gated-flop share
ACTIVITY_DIR ?= $(CHECKS_DIR)/workload

power-check: $(foreach load,$(WORKLOADS),$(ACTIVITY_DIR)/$(load).saif)
	@$(call require,$(CHECK_DEF),power)
	@mkdir -p $(CHECKS_DIR)/power
	@CHECK_DEF=$(CHECK_DEF) CHECK_ACTIVITY=$(ACTIVITY_DIR) CHECK_OUT=$(CHECKS_DIR)/power POWER_FULL_LIMIT_MW=$(POWER_FULL_LIMIT_MW) \
	  $(OPENROAD_CHECK) scripts/power.tcl \
	  > $(CHECKS_DIR)/power/power.log 2>&1; status=$$?; grep "^power:" $(CHECKS_DIR)/power/power.log; exit $$status

# SLVT share, utilization, aspect and latency
LATENCY_LOG ?= $(CHECKS_DIR)/workload/full.log

metrics-check: $(LATENCY_LOG)
	@$(call require,$(CHECK_DEF),metrics)
	@mkdir -p $(CHECKS_DIR)/metrics
	@$(call require,$(OUTLINE_DEF),metrics)
	@METRICS_SCOPE=outline CHECK_DEF=$(OUTLINE_DEF) CHECK_LOG=$< $(OPENROAD_CHECK) scripts/metrics.tcl \
	  > $(CHECKS_DIR)/metrics/outline.log 2>&1; status=$$?; grep "^metrics:" $(CHECKS_DIR)/metrics/outline.log; \
	METRICS_SCOPE=layout CHECK_DEF=$(CHECK_DEF) CHECK_LOG=$< $(OPENROAD_CHECK) scripts/metrics.tcl \
	  > $(CHECKS_DIR)/metrics/metrics.log 2>&1 || status=1; grep "^metrics:" $(CHECKS_DIR)/metrics/metrics.log; exit $$status

# Bad inputs
# Each check must fail on its case in tests/cases and name every fault listed in
# the case's expected.txt.
BAD_CASES := tests/cases

define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "$(1): running on $(2)"
	@if $(CHECKS_MAKE) $(1) CHECKS_DIR=$(abspath $(CHECKS_DIR))/bad/$(1) $(3) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
	  cat $(CHECKS_DIR)/bad/$(1).log; echo "$(1): FAIL a bad input passed"; exit 1; \
	fi
	@missing=0; while read -r fault; do \
	  if grep -qF -- "$$fault" $(CHECKS_DIR)/bad/$(1).log; then echo "rejected as expected: $$fault"; \
	  else echo "not rejected: $$fault"; missing=1; fi; \
	done < $(2)/expected.txt; \
	test $$missing -eq 0
endef

scan-check-bad:
	$(call expect_failure,scan-check,$(BAD_CASES)/scan_bad,CHECK_NETLIST=$(BAD_CASES)/scan_bad/itic.v)

# Spare flops in a chain, of the wrong cell, tied from another cluster, or in use
# outside the chains or on a tie clock, a functional flop left out, and chains that
# changed length against the case's table
.PHONY: scan-spare-check-bad
scan-spare-check-bad: override CHECKS_DIR := $(CHECKS_DIR)/spare_case
scan-spare-check-bad:
	$(call expect_failure,scan-check,$(BAD_CASES)/scan_spare_bad,CHECK_NETLIST=$(BAD_CASES)/scan_spare_bad/itic.v SCAN_REFERENCE=$(BAD_CASES)/scan_spare_bad/chains.txt)

four-state-check-bad:
	$(call expect_failure,four-state-check,$(BAD_CASES)/four_state_bad,SYNTH_NETLIST=$(BAD_CASES)/four_state_bad/itic.sv CHECK_NETLIST=$(BAD_CASES)/four_state_bad/itic.sv)

power-check-bad:
	$(call expect_failure,power-check,$(BAD_CASES)/power_bad,ACTIVITY_DIR=$(BAD_CASES)/power_bad POWER_FULL_LIMIT_MW=1.0)

metrics-check-bad:
	$(call expect_failure,metrics-check,$(BAD_CASES)/metrics_bad,CHECK_DEF=$(BAD_CASES)/metrics_bad/itic.def OUTLINE_DEF=$(BAD_CASES)/metrics_bad/itic.def LATENCY_LOG=$(BAD_CASES)/metrics_bad/workload.log)

# Clock insertion, port register skew and clock pin slew at each corner, from the views' parasitics
# The insertion is judged at SS, where CLOCK_INSERTION_LIMIT_PS gives its limit.
CLOCK_CHECK_DIR = $(CHECKS_DIR)/clock
CLOCK_INSERTION_LIMIT_PS ?=
CLOCK_SKEW_LIMIT_PS ?= 44.5
CLOCK_SLEW_LIMIT_PS ?= 60
clock_check_run = CLOCK_CORNER=$(1) CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF=$(BUILD)/views/$(DESIGN)_$(2).spef \
  CLOCK_INSERTION_LIMIT_PS=$(3) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
  $(OPENROAD_CHECK) scripts/clock_check.tcl > $(CLOCK_CHECK_DIR)/$(1).log 2>&1; \
  status=$$?; grep "^clock:" $(CLOCK_CHECK_DIR)/$(1).log; test $$status -eq 0 || failed=1

.PHONY: clock-check clock-check-bad

clock-check:
	@mkdir -p $(CLOCK_CHECK_DIR)
	@failed=0; \
	$(call clock_check_run,ss,ss,$(CLOCK_INSERTION_LIMIT_PS)); \
	$(call clock_check_run,tt,ss,); \
	$(call clock_check_run,ff,ff,); \
	test $$failed -eq 0

# The check must fail on the same layout under limits that it cannot meet
clock-check-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(CHECKS_MAKE) clock-check CHECKS_DIR=$(abspath $(CHECKS_DIR))/bad/clock CLOCK_INSERTION_LIMIT_PS=150 \
	    CLOCK_SKEW_LIMIT_PS=0.5 CLOCK_SLEW_LIMIT_PS=20 > $(CHECKS_DIR)/bad/clock.log 2>&1; then \
	  echo "clock check: FAIL impossible limits passed"; exit 1; \
	fi
	@missing=0; for fault in "FAIL ss clk insertion" "FAIL ss clk port register skew" "FAIL ff pclk port register skew" \
	    "FAIL tt largest clock pin slew"; do \
	  if grep -qF -- "$$fault" $(CHECKS_DIR)/bad/clock.log; then echo "rejected as expected: $$fault"; \
	  else echo "not rejected: $$fault"; missing=1; fi; \
	done; test $$missing -eq 0
