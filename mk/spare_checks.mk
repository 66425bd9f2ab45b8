# Spare cell checks

# Layout under check
# The spare and OVERRUN ECOs and releases 1.4 to 1.6 run their own checks with their folder as the build folder,
# and their final database then stands directly below.
SPARE_DB ?= $(if $(filter spare overrun power fast compact handshake,$(notdir $(BUILD))),$(BUILD),$(BUILD)/spare)/final/$(DESIGN).odb
SPARE_CHECK_DIR = $(CHECKS_DIR)/spare
SPARE_SECONDS ?= 600
SPARE_CASE = $(BAD_CASES)/spare_bad
SPARE_CASE_DIR = $(CHECKS_DIR)/spare_layouts
SPARE_CASE_INPUTS = $(SPARE_CASE)/layout.tcl flow/spare_settings.tcl flow/settings.tcl scripts/read_libraries.tcl

.PHONY: spare-check spare-check-bad spare-check-good

# Check the spares of a layout and write its cluster table
# The database is read by the layout tool that wrote it, because the installed
# OpenROAD reads no newer schema than its own and a DEF does not record dont_touch.
spare-check: FLOW_THREADS = $(CHECK_THREADS)
spare-check:
	@$(call require,$(SPARE_DB),spare)
	@mkdir -p $(SPARE_CHECK_DIR)
	@rm -f $(SPARE_CHECK_DIR)/spare.log
	@export SPARE_DB=$(SPARE_DB) SPARE_TABLE=$(SPARE_CHECK_DIR)/clusters.rst SPARE_USE_TABLE=$(SPARE_CHECK_DIR)/in_use.rst; \
	timeout $(SPARE_SECONDS) $(call layout_run,scripts/spare_check.tcl,$(SPARE_CHECK_DIR)/spare.log) > /dev/null 2>&1; \
	status=$$?; \
	grep "^spare:" $(SPARE_CHECK_DIR)/spare.log; \
	if [ $$status -eq 0 ] && [ "$$(grep "^spare:" $(SPARE_CHECK_DIR)/spare.log | tail -1 | cut -d' ' -f2)" != PASS ]; then \
	  echo "spare: FAIL the check ended without a verdict"; status=1; \
	elif [ $$status -ne 0 ] && ! grep -q "^spare: FAIL [0-9]* problem" $(SPARE_CHECK_DIR)/spare.log; then \
	  tail -5 $(SPARE_CHECK_DIR)/spare.log; echo "spare: FAIL the check stopped with status $$status"; status=1; \
	fi; \
	exit $$status

# Small layouts with and without faults
# They are built at test time, so that the check runs without the routed block.
$(SPARE_CASE_DIR)/bad.odb: $(SPARE_CASE_INPUTS)
	@mkdir -p $(@D)
	@export SPARE_CASE_DB=$@ SPARE_CASE_FAULTS=yes; \
	$(call layout_run,$<,$(@D)/bad.log) > /dev/null 2>&1 || { tail -5 $(@D)/bad.log; echo "spare: FAIL the bad case was not built"; exit 1; }
	@grep "^spare case:" $(@D)/bad.log

$(SPARE_CASE_DIR)/good.odb: $(SPARE_CASE_INPUTS)
	@mkdir -p $(@D)
	@export SPARE_CASE_DB=$@ SPARE_CASE_FAULTS=no; \
	$(call layout_run,$<,$(@D)/good.log) > /dev/null 2>&1 || { tail -5 $(@D)/good.log; echo "spare: FAIL the good case was not built"; exit 1; }
	@grep "^spare case:" $(@D)/good.log

# The check must reject the bad case and name each of its faults
spare-check-bad: $(SPARE_CASE_DIR)/bad.odb
	$(call expect_failure,spare-check,$(SPARE_CASE),SPARE_DB=$(abspath $(SPARE_CASE_DIR)/bad.odb))

# The same layout without its faults must pass
spare-check-good: $(SPARE_CASE_DIR)/good.odb
	@$(CHECKS_MAKE) spare-check CHECKS_DIR=$(abspath $(SPARE_CASE_DIR))/good SPARE_DB=$(abspath $<)
