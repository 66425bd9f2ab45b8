# Worst path by timing class

PATHS_DEF ?= $(BUILD)/final/$(DESIGN).def
PATHS_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics
PATHS_DIR ?= $(BUILD)/paths
PATHS_SDC_DIR ?= constraints
PATHS_JOBS ?= 2
PATHS_THREADS ?= 1
PATHS_SESSIONS := SS_func FF_func SS_shift FF_shift
PATHS_BAD := tests/cases/paths_bad

.PHONY: path-classes path-classes-bad

# Time the sessions side by side, then write the table
path-classes:
	@$(call require,$(PATHS_DEF) $(foreach corner,SS FF,$(PATHS_SPEF_DIR)/$(corner).spef),paths)
	@$(MAKE) --no-print-directory -j $(PATHS_JOBS) $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).tsv)
	@tclsh scripts/path_table.tcl $(PATHS_DIR) $(PATHS_DEF) $(PATHS_SPEF_DIR) $(PATHS_SESSIONS)

# Time one corner in one mode
$(PATHS_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "paths: timing $(subst _, in ,$(notdir $*)), log in $(@:.tsv=.log)"
	@PATHS_CORNER=$(firstword $(subst _, ,$(notdir $*))) PATHS_MODE=$(lastword $(subst _, ,$(notdir $*))) PATHS_DEF=$(PATHS_DEF) \
	  PATHS_SPEF=$(PATHS_SPEF_DIR)/$(firstword $(subst _, ,$(notdir $*))).spef PATHS_OUT=$(@:.tsv=) PATHS_SDC_DIR=$(PATHS_SDC_DIR) \
	  openroad -no_init -no_splash -threads $(PATHS_THREADS) -exit scripts/path_classes.tcl > $(@:.tsv=.log) 2>&1; \
	  status=$$?; grep "^paths:" $(@:.tsv=.log); exit $$status

# Bad inputs
# The run must stop on a missing parasitics file, and on a layout whose lane registers were
# renamed, where the lane classes match nothing. Each line of expected.txt must be printed.
path-classes-bad:
	@mkdir -p $(PATHS_DIR)/bad
	@echo "paths: running without parasitics"
	@if $(MAKE) --no-print-directory $(PATHS_DIR)/bad/SS_func.tsv PATHS_DIR=$(PATHS_DIR)/bad PATHS_SPEF_DIR=$(PATHS_BAD) \
	    > $(PATHS_DIR)/bad/missing.log 2>&1; then \
	  cat $(PATHS_DIR)/bad/missing.log; echo "paths: FAIL a missing input passed"; exit 1; \
	fi
	@echo "paths: renaming the lane registers of $(PATHS_DEF)"
	@sed -f $(PATHS_BAD)/rename.sed $(PATHS_DEF) > $(PATHS_DIR)/bad/$(DESIGN).def
	@sed -f $(PATHS_BAD)/rename.sed $(PATHS_SPEF_DIR)/SS.spef > $(PATHS_DIR)/bad/SS.spef
	@if $(MAKE) --no-print-directory $(PATHS_DIR)/bad/SS_func.tsv PATHS_DIR=$(PATHS_DIR)/bad PATHS_DEF=$(PATHS_DIR)/bad/$(DESIGN).def \
	    PATHS_SPEF_DIR=$(PATHS_DIR)/bad > $(PATHS_DIR)/bad/renamed.log 2>&1; then \
	  cat $(PATHS_DIR)/bad/renamed.log; echo "paths: FAIL a renamed layout passed"; exit 1; \
	fi
	@rm -f $(PATHS_DIR)/bad/$(DESIGN).def $(PATHS_DIR)/bad/SS.spef
	@missing=0; while read -r fault; do \
	  if cat $(PATHS_DIR)/bad/missing.log $(PATHS_DIR)/bad/renamed.log | grep -qF -- "$$fault"; then \
	    echo "rejected as expected: $$fault"; \
	  else echo "not rejected: $$fault"; missing=1; fi; \
	done < $(PATHS_BAD)/expected.txt; \
	test $$missing -eq 0
