# Pin and supply tables for the SoC integration of release 1.6

PIN_TABLE_WORK ?= $(BUILD)/pin_table

.PHONY: compact-pin-table pin-table-bad

# Tables of the compact layout, with its edges and pin order held to those of 1.4
compact-pin-table:
	python3 scripts/pin_table.py $(COMPACT)/final/$(DESIGN).def $(COMPACT)/views/$(DESIGN).lef \
	  doc/generated/compact_pins.rst --reference $(POWER)/final/$(DESIGN).def

# Bad layouts and abstracts
# The cases run in their own folder, so that the messages name the files as expected.txt does. The good layout must
# pass against itself first, so that each refusal comes from the fault of its case.
PIN_TABLE_CASE := tests/cases/pin_table_bad
PIN_TABLE_CASE_DIR = $(abspath $(PIN_TABLE_WORK))/bad
pin_table_run = cd $(PIN_TABLE_CASE) && python3 $(CURDIR)/scripts/pin_table.py $(2) $(3) \
  $(PIN_TABLE_CASE_DIR)/$(1).rst $(4) > $(PIN_TABLE_CASE_DIR)/$(1).log 2>&1

pin-table-bad:
	@$(call require,$(PIN_TABLE_CASE)/expected.txt $(PIN_TABLE_CASE)/good.def $(PIN_TABLE_CASE)/good.lef,pin table)
	@rm -rf $(PIN_TABLE_CASE_DIR) && mkdir -p $(PIN_TABLE_CASE_DIR)
	@echo "pin table: running the good layout against itself"
	@if ! ( $(call pin_table_run,good,good.def,good.lef,--reference good.def) ); then \
	  cat $(PIN_TABLE_CASE_DIR)/good.log; echo "pin table: FAIL the good layout was refused"; exit 1; \
	fi
	@echo "passed as expected: $$(grep "edges and order" $(PIN_TABLE_CASE_DIR)/good.log)"
	@status=0; cases=0; \
	while read -r layout abstract reference expected; do \
	  case "$$layout" in ""|"#"*) continue;; esac; \
	  cases=$$((cases + 1)); \
	  name=case$$cases; \
	  option=; if [ "$$reference" != - ]; then option="--reference $$reference"; fi; \
	  echo "pin table: running $$layout $$abstract $${option:-without reference}"; \
	  if ( $(call pin_table_run,$$name,$$layout,$$abstract,$$option) ); then \
	    cat $(PIN_TABLE_CASE_DIR)/$$name.log; echo "pin table: FAIL the case $$layout $$abstract passed"; status=1; \
	  elif test -e $(PIN_TABLE_CASE_DIR)/$$name.rst; then \
	    echo "pin table: FAIL the case $$layout $$abstract was refused but wrote its table"; status=1; \
	  elif refusal=$$(grep "^pin table: FAIL " $(PIN_TABLE_CASE_DIR)/$$name.log | grep -F -m 1 -- "$$expected"); then \
	    echo "rejected as expected: $$refusal"; \
	  else \
	    cat $(PIN_TABLE_CASE_DIR)/$$name.log; echo "not rejected: $$expected"; status=1; \
	  fi; \
	done < $(PIN_TABLE_CASE)/expected.txt; \
	if [ $$cases -eq 0 ]; then echo "pin table: FAIL $(PIN_TABLE_CASE)/expected.txt lists no case"; status=1; fi; \
	exit $$status
