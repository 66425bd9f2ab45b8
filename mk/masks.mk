# Mask list of a metal-only change

MASK_OLD ?= $(BUILD)/spare/final/$(DESIGN).gds
MASK_NEW ?= $(BUILD)/overrun/final/$(DESIGN).gds
MASK_LAYERS ?= doc/generated/gds_layers.rst
MASK_WORK ?= $(BUILD)/masks
MASK_TABLE ?= $(MASK_WORK)/mask_list.rst
MASK_DOC ?= doc/generated/mask_list.rst
MASK_THREADS ?= 4
MASK_TILE ?= 20
mask_run = klayout -zz -rd old=$(1) -rd new=$(2) -rd table=$(3) -rd out=$(4) -rd diff=$(5) \
  -rd threads=$(MASK_THREADS) -rd tile=$(MASK_TILE) -r scripts/mask_list.py

.PHONY: mask-list mask-doc mask-list-bad

# Compare the new GDS with the old one, layer by layer
mask-list:
	@$(call require,$(MASK_OLD) $(MASK_NEW) $(MASK_LAYERS),masks)
	@mkdir -p $(MASK_WORK) $(dir $(MASK_TABLE))
	@rm -f $(MASK_WORK)/status
	@{ $(call mask_run,$(MASK_OLD),$(MASK_NEW),$(MASK_LAYERS),$(MASK_TABLE),$(MASK_WORK)/differences.gds) 2>&1; \
	  echo $$? > $(MASK_WORK)/status; } | tee $(MASK_WORK)/mask_list.log
	@status=$$(cat $(MASK_WORK)/status); \
	if [ "$$status" = 0 ] && [ "$$(tail -1 $(MASK_WORK)/mask_list.log)" != "masks: PASS" ]; then \
	  echo "masks: FAIL the check ended without a verdict"; status=1; \
	elif [ "$$status" != 0 ] && ! grep -q "^masks: FAIL" $(MASK_WORK)/mask_list.log; then \
	  echo "masks: FAIL the check stopped with status $$status"; \
	fi; \
	exit $$status

# Write the table into the documents
mask-doc:
	@$(MAKE) --no-print-directory mask-list MASK_TABLE=$(MASK_DOC)

# Bad inputs
# Small layouts are built from kit cells and the description in the case folder, and compared with the release
# stand-in under the 1.2 layer table. The metal-only case must pass and list metal layers only. Each bad case
# must be refused with its own line, and so must a layer table with a line that the parser does not know.
MASK_CASE = tests/cases/mask_list_bad
MASK_CASE_DIR = $(MASK_WORK)/bad
MASK_BAD_CASES = \
  "cell_moved $(MASK_LAYERS) cell placements differ" \
  "base_added $(MASK_LAYERS) base layer 1/0 well differs" \
  "pin_added $(MASK_LAYERS) pin shapes on 40/251 M4 differ" \
  "m1_in_cell $(MASK_LAYERS) 19/0 M1 differs inside the cells" \
  "unknown_layer $(MASK_LAYERS) 63/0 of .* not in the layer table" \
  "metal_only $(MASK_CASE_DIR)/broken_layers.rst .* line [0-9]* not understood"

mask-list-bad:
	@$(call require,$(MASK_LAYERS) $(MASK_CASE)/layout.txt $(MASK_CASE)/make_cases.py,masks)
	@rm -rf $(MASK_CASE_DIR) && mkdir -p $(MASK_CASE_DIR)
	@klayout -zz -rd cell_gds="$$(tclsh flow/list_files.tcl gds)" -rd description=$(MASK_CASE)/layout.txt \
	  -rd out_dir=$(MASK_CASE_DIR) -r $(MASK_CASE)/make_cases.py
	@sed 's/^   \* - 2\/0$$/   * 2\/0 fin drawing base no/' $(MASK_LAYERS) > $(MASK_CASE_DIR)/broken_layers.rst
	@status=0; \
	echo "masks: running the metal-only case"; \
	if ! $(call mask_run,$(MASK_CASE_DIR)/old.gds,$(MASK_CASE_DIR)/metal_only.gds,$(MASK_LAYERS),$(MASK_CASE_DIR)/metal_only.rst,) \
	  > $(MASK_CASE_DIR)/metal_only.log 2>&1 || [ "$$(tail -1 $(MASK_CASE_DIR)/metal_only.log)" != "masks: PASS" ]; then \
	  cat $(MASK_CASE_DIR)/metal_only.log; echo "masks: FAIL the metal-only case was refused"; status=1; \
	elif ! grep -q ": new mask, " $(MASK_CASE_DIR)/metal_only.log || \
	  grep ": \(new mask\|changed\|refused\), " $(MASK_CASE_DIR)/metal_only.log | grep -qv "(metal): new mask, "; then \
	  cat $(MASK_CASE_DIR)/metal_only.log; echo "masks: FAIL the metal-only case did not list metal layers alone"; status=1; \
	else echo "passed as expected: $$(grep -c ': new mask, ' $(MASK_CASE_DIR)/metal_only.log) metal layers," \
	  "$$(grep '^masks: .* new masks: ' $(MASK_CASE_DIR)/metal_only.log | sed 's/.*new masks: //')"; fi; \
	for case in $(MASK_BAD_CASES); do \
	  name=$${case%% *}; rest=$${case#* }; layers=$${rest%% *}; expected=$${rest#* }; \
	  echo "masks: running the case $$name"; \
	  if $(call mask_run,$(MASK_CASE_DIR)/old.gds,$(MASK_CASE_DIR)/$$name.gds,$$layers,$(MASK_CASE_DIR)/$$name.rst,) \
	    > $(MASK_CASE_DIR)/$$name.log 2>&1; then \
	    cat $(MASK_CASE_DIR)/$$name.log; echo "masks: FAIL the case $$name passed"; status=1; \
	  elif grep -q "^masks: FAIL $$expected" $(MASK_CASE_DIR)/$$name.log; then \
	    echo "rejected as expected: $$(grep -m 1 "^masks: FAIL $$expected" $(MASK_CASE_DIR)/$$name.log)"; \
	  else cat $(MASK_CASE_DIR)/$$name.log; echo "not rejected: $$expected"; status=1; fi; \
	done; \
	exit $$status
