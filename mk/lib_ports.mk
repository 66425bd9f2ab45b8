# Liberty port figures of two releases

LIB_PORTS_BEFORE ?= $(BUILD)/overrun/views
LIB_PORTS_AFTER ?= $(BUILD)/power/views
LIB_PORTS_BEFORE_LABEL ?= 1.3
LIB_PORTS_AFTER_LABEL ?= 1.4
LIB_PORTS_DOC ?= doc/generated/lib_ports.rst
LIB_PORTS_WORK ?= $(BUILD)/lib_ports
LIB_PORTS_FILES = $(foreach corner,$(VIEW_CORNERS), \
  $(LIB_PORTS_BEFORE_LABEL)=$(LIB_PORTS_BEFORE)/$(DESIGN)_$(corner).lib \
  $(LIB_PORTS_AFTER_LABEL)=$(LIB_PORTS_AFTER)/$(DESIGN)_$(corner).lib)

.PHONY: lib-ports lib-ports-bad

# Compare the models at SS and FF
lib-ports:
	python3 scripts/lib_ports.py $(LIB_PORTS_DOC) $(LIB_PORTS_FILES)

# Bad models
# The cases run in their own folder, so that the messages name the files as the case list does. The good model
# must pass against itself first, so that each refusal comes from the fault of its case.
LIB_PORTS_CASE := tests/cases/lib_ports_bad
LIB_PORTS_CASE_DIR = $(abspath $(LIB_PORTS_WORK))/bad
lib_ports_run = cd $(LIB_PORTS_CASE) && python3 $(CURDIR)/scripts/lib_ports.py $(LIB_PORTS_CASE_DIR)/$(1).rst \
  1.3=$(2) 1.4=$(3) > $(LIB_PORTS_CASE_DIR)/$(1).log 2>&1

lib-ports-bad:
	@$(call require,$(LIB_PORTS_CASE)/cases.txt $(LIB_PORTS_CASE)/good.lib,lib ports)
	@rm -rf $(LIB_PORTS_CASE_DIR) && mkdir -p $(LIB_PORTS_CASE_DIR)
	@echo "lib ports: running the good model against itself"
	@if ! ( $(call lib_ports_run,good,good.lib,good.lib) ); then \
	  cat $(LIB_PORTS_CASE_DIR)/good.log; echo "lib ports: FAIL the good model was refused"; exit 1; \
	fi
	@echo "passed as expected: $$(tail -1 $(LIB_PORTS_CASE_DIR)/good.log)"
	@status=0; cases=0; \
	while read -r name before after expected; do \
	  case "$$name" in ""|"#"*) continue;; esac; \
	  cases=$$((cases + 1)); \
	  echo "lib ports: running the case $$name"; \
	  if ( $(call lib_ports_run,$$name,$$before,$$after) ); then \
	    cat $(LIB_PORTS_CASE_DIR)/$$name.log; echo "lib ports: FAIL the case $$name passed"; status=1; \
	  elif test -e $(LIB_PORTS_CASE_DIR)/$$name.rst; then \
	    echo "lib ports: FAIL the case $$name was refused but wrote its table"; status=1; \
	  elif refusal=$$(grep "^lib ports: FAIL " $(LIB_PORTS_CASE_DIR)/$$name.log | grep -F -m 1 -- "$$expected"); then \
	    echo "rejected as expected: $$refusal"; \
	  else \
	    cat $(LIB_PORTS_CASE_DIR)/$$name.log; echo "not rejected: $$expected"; status=1; \
	  fi; \
	done < $(LIB_PORTS_CASE)/cases.txt; \
	if [ $$cases -eq 0 ]; then echo "lib ports: FAIL $(LIB_PORTS_CASE)/cases.txt lists no case"; status=1; fi; \
	exit $$status

# Run with the project's own bad cases
BAD_CHECKS += lib-ports-bad
