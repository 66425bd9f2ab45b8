# Clock tree picture

CLOCK_DEF ?= $(BUILD)/final/$(DESIGN).def
CLOCK_TREE ?= $(BUILD)/final/$(DESIGN)_clock_tree.txt
CLOCK_PICTURE ?= $(BUILD)/final/$(DESIGN)_clock.png
CLOCK_THREADS ?= 4
CLOCK_CASE := tests/cases/clock_picture_bad
CLOCK_CASE_DIR = $(BUILD)/clock_picture_bad

.PHONY: clock-picture clock-picture-bad

clock-picture: $(CLOCK_PICTURE)

# Walk one layout: DEF, tree file, log
clock_walk = CLOCK_DEF=$(1) CLOCK_TREE=$(2) openroad -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_tree.tcl > $(3) 2>&1

# Walk the tree of the final layout
# A missing DEF forces the walk, which then reports it, to avoid a picture from
# an older tree.
$(CLOCK_TREE): $(or $(wildcard $(CLOCK_DEF)),FORCE) scripts/clock_tree.tcl scripts/clock_trace.tcl flow/settings.tcl flow/spare_settings.tcl
	@mkdir -p $(@D)
	@$(call clock_walk,$(CLOCK_DEF),$@,$(@:.txt=.log)); \
	status=$$?; grep "^clock tree:" $(@:.txt=.log); \
	if [ $$status -eq 0 ] && ! grep -q "^clock tree: wrote $@," $(@:.txt=.log); then echo "clock tree: FAIL no tree written"; status=1; fi; \
	exit $$status

$(CLOCK_PICTURE): $(CLOCK_TREE) scripts/clock_picture.py
	klayout -zz -rd tree_file=$< -rd out=$@ -r scripts/clock_picture.py

# Bad inputs
# The small case must pass as it stands. Copies of it are made here with the clock
# pins of a flop and an SRAM cut from the tree, with both ports cut from their
# roots, and cut short, and each of them and a missing DEF must fail. Each line
# of expected.txt gives a case and a line that its log must hold.
clock-picture-bad:
	@rm -rf $(CLOCK_CASE_DIR)
	@mkdir -p $(CLOCK_CASE_DIR)
	@echo "clock tree: walking $(CLOCK_CASE)/clock.def"
	@$(call clock_walk,$(CLOCK_CASE)/clock.def,$(CLOCK_CASE_DIR)/good.txt,$(CLOCK_CASE_DIR)/good.log) \
	  || { grep "^clock tree:" $(CLOCK_CASE_DIR)/good.log; echo "clock tree: FAIL the case without faults failed"; exit 1; }
	@grep "^clock tree:" $(CLOCK_CASE_DIR)/good.log
	@sed '/( reg_2 CLK )/d; /( sram_0 clk )/d' $(CLOCK_CASE)/clock.def > $(CLOCK_CASE_DIR)/cut.def
	@sed '/( root_buf A )/d; /( pclk_inv_0 A )/d' $(CLOCK_CASE)/clock.def > $(CLOCK_CASE_DIR)/empty.def
	@head -n 30 $(CLOCK_CASE)/clock.def > $(CLOCK_CASE_DIR)/short.def
	@for case in cut empty short missing; do \
	  echo "clock tree: walking $(CLOCK_CASE_DIR)/$$case.def"; \
	  if $(call clock_walk,$(CLOCK_CASE_DIR)/$$case.def,$(CLOCK_CASE_DIR)/$$case.txt,$(CLOCK_CASE_DIR)/$$case.log); then \
	    grep "^clock tree:" $(CLOCK_CASE_DIR)/$$case.log; echo "clock tree: FAIL $$case.def passed"; exit 1; \
	  fi; \
	done
	@missing=0; while read -r case fault; do \
	  if grep -qF -- "$$fault" $(CLOCK_CASE_DIR)/$$case.log; then echo "rejected as expected: $$case: $$fault"; \
	  else echo "not rejected: $$case: $$fault"; missing=1; fi; \
	done < $(CLOCK_CASE)/expected.txt; \
	test $$missing -eq 0
