# Hand-off view checks

VIEWS_CHECK_DIR ?= $(BUILD)/checks/views
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(DESIGN)/timing
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
VIEW_FILES = $(BUILD)/final/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).figures))
VIEWS_ENV = DESIGN=$(DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
  CLK_PERIOD_NS=$(CLK_PERIOD_NS)

.PHONY: views-check views-check-bad

# Run every step and count the results
# The written constraints are timed by the layout tool, which timed them in the
# flow. The block's port slacks and the wrapper are timed by OpenROAD, as the
# sign-off times the block.
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@passed=0; failed=0; \
	note() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	echo "views: checking $(VIEWS_DIR)"; \
	status=0; for file in $(VIEW_FILES); do test -s $$file || { echo "views: FAIL missing $$file"; status=1; }; done; note $$status; \
	$(VIEWS_ENV) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef CHECK_DEF=$(BUILD)/final/$(DESIGN).def \
	  $(VIEWS_OPENROAD) scripts/check_abstract.tcl > $(VIEWS_CHECK_DIR)/abstract.log 2>&1; note $$?; \
	  grep "^views:" $(VIEWS_CHECK_DIR)/abstract.log; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  export $(VIEWS_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner; \
	  $(call layout_run,scripts/check_view_sdc.tcl,$(VIEWS_CHECK_DIR)/sdc_$${mode}_$$corner.log) > /dev/null 2>&1; note $$?; \
	  grep "^views:" $(VIEWS_CHECK_DIR)/sdc_$${mode}_$$corner.log; \
	done; done; \
	for corner in $(VIEW_CORNERS); do \
	  export $(VIEWS_ENV) VIEW_CORNER=$$corner; \
	  $(VIEWS_OPENROAD) scripts/block_ports.tcl > $(VIEWS_CHECK_DIR)/block_$$corner.log 2>&1; note $$?; \
	  grep "^views:" $(VIEWS_CHECK_DIR)/block_$$corner.log; \
	  $(VIEWS_OPENROAD) scripts/check_wrapper.tcl > $(VIEWS_CHECK_DIR)/wrapper_$$corner.log 2>&1; note $$?; \
	  grep "^views:" $(VIEWS_CHECK_DIR)/wrapper_$$corner.log; \
	done; \
	echo "views-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reject bad views
# A copy of the views in the build folder loses the abstract's det_valid pin
# and the FF parasitics, and its SS reference register arrives 20 ps later. The
# check must fail and name each of these faults.
VIEWS_BAD_DIR = $(BUILD)/checks/views_bad
VIEWS_BAD_FAULTS = \
  "views: FAIL missing $(VIEWS_BAD_DIR)/views/$(DESIGN)_ff.spef" \
  "views: FAIL abstract pins_present 287 DEF pins, 1 missing from the abstract det_valid" \
  "views: FAIL sdc func ff cannot read" \
  "views: FAIL block ff cannot read" \
  "views: FAIL wrapper ss pins: 284 in the abstract, 285 in the model, 1 unmatched det_valid" \
  "views: FAIL wrapper ss ports:" \
  "views: FAIL wrapper ss det_in setup"

views-check-bad:
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)/views
	@for file in $(VIEW_FILES); do case $$file in $(VIEWS_DIR)/*) ln -s "$$(readlink -f $$file)" $(VIEWS_BAD_DIR)/views/;; esac; done
	@rm $(VIEWS_BAD_DIR)/views/$(DESIGN).lef $(VIEWS_BAD_DIR)/views/$(DESIGN)_ff.spef $(VIEWS_BAD_DIR)/views/$(DESIGN)_func_ss.figures
	@sed '/^  PIN det_valid$$/,/^  END det_valid$$/d' $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_BAD_DIR)/views/$(DESIGN).lef
	@awk '$$1 == "reference" && $$2 == "clk" { $$5 += 20 } { print }' $(VIEWS_DIR)/$(DESIGN)_func_ss.figures \
	  > $(VIEWS_BAD_DIR)/views/$(DESIGN)_func_ss.figures
	@echo "views-check-bad: running on $(VIEWS_BAD_DIR)/views"
	@if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BAD_DIR)/views VIEWS_CHECK_DIR=$(VIEWS_BAD_DIR)/check \
	  > $(VIEWS_BAD_DIR)/check.log 2>&1; then \
	  cat $(VIEWS_BAD_DIR)/check.log; echo "views-check-bad: FAIL bad views passed"; exit 1; \
	fi
	@missing=0; for fault in $(VIEWS_BAD_FAULTS); do \
	  if grep -qF -- "$$fault" $(VIEWS_BAD_DIR)/check.log; then echo "rejected as expected: $$fault"; \
	  else echo "not rejected: $$fault"; missing=1; fi; \
	done; \
	test $$missing -eq 0

# Run with the project's own checks
OWN_CHECKS += views-check
BAD_CHECKS += views-check-bad
