# CLIP ECO on the routed 1.0 block

# The frozen 1.0 sources stay as they are. The patch in eco/ applies to a copy, which the patched
# synthesis, the ECO configuration's bench and the checks of the ECO'd layout read.
CLIP := $(BUILD)/clip
CLIP_SOURCES := $(CLIP)/src
CLIP_PATCH := eco/clip.patch
CLIP_CONFIG := signoff/itic_clip.toml
CLIP_NAME := itic-clip
CLIP_RTL := $(patsubst rtl/%,$(CLIP_SOURCES)/rtl/%,$(RTL_FILES))
CLIP_LOGIC_FILES := $(sort $(wildcard eco/logic/*.sv)) eco/itic_clip_logic.sdc
CLIP_MAKE = $(MAKE) --no-print-directory BUILD=$(CLIP) -o $(CLIP)/route/$(DESIGN).odb
CLIP_CHECKS = BUILD=$(CLIP) SOURCE_DIR=$(CLIP_SOURCES) OUTLINE_DEF=$(BUILD)/floorplan/$(DESIGN).def \
  SIGNOFF_TIMING=$(BUILD)/signoff/$(CLIP_NAME)/timing PATHS_SPEF_DIR=$(BUILD)/signoff/$(CLIP_NAME)/parasitics \
  PATHS_ECO=clip

.PHONY: clip-sources clip-synth clip-logic clip-route clip-final clip-views clip-signoff clip-own-checks \
        clip-path-classes ci-clip-bench ci-clip-design

# Patch a copy of the sources
clip-sources: $(CLIP_SOURCES)/patched

$(CLIP_SOURCES)/inputs.stamp: $(RTL_FILES) model/itic_model_pkg.sv $(sort $(wildcard tb/*.sv)) $(CLIP_PATCH) FORCE
	$(call stamp,clip sources)

$(CLIP_SOURCES)/patched: $(CLIP_SOURCES)/inputs.stamp
	rm -rf $(CLIP_SOURCES)/rtl $(CLIP_SOURCES)/model $(CLIP_SOURCES)/tb
	cp -r rtl model tb $(CLIP_SOURCES)/
	patch --directory=$(CLIP_SOURCES) --strip=1 --no-backup-if-mismatch --force < $(CLIP_PATCH)
	touch $@

# Synthesize the patched RTL, the netlist that equivalence holds the ECO'd layout to
clip-synth: clip-sources
	$(MAKE) --no-print-directory BUILD=$(CLIP) RTL_FILES="$(CLIP_RTL)" $(CLIP)/synth/$(DESIGN).v

# Synthesize the ECO logic alone
clip-logic: $(CLIP)/logic/itic_clip_logic.v

$(CLIP)/logic/inputs.stamp: $(CLIP_LOGIC_FILES) tools/clip_synth.tcl tools/tools.mk flow/settings.tcl FORCE
	$(call stamp,clip logic)

$(CLIP)/logic/itic_clip_logic.v: $(CLIP)/logic/inputs.stamp
	export SYNTH_DIR=$(abspath $(CLIP)/logic); $(call clip_synth_run,$(CLIP)/logic)
	@grep -h "^cells\|^registers" $(CLIP)/logic/synth.log

# Add the logic to the 1.0 database, place, stitch, clock and route it
clip-route: $(CLIP)/route/$(DESIGN).odb

$(CLIP)/route/inputs.stamp: $(BUILD)/final/$(DESIGN).odb $(CLIP)/logic/itic_clip_logic.v $(SDC_ALL) $(FLOW_COMMON) \
    flow/clip_eco.tcl flow/clip_settings.tcl FORCE
	$(call stamp,clip route)

$(CLIP)/route/$(DESIGN).odb: $(CLIP)/route/inputs.stamp
	export BUILD_DIR=$(abspath $(CLIP)) ECO_START=$(BUILD)/final/$(DESIGN).odb CLIP_LOGIC=$(CLIP)/logic/itic_clip_logic.v; \
	  $(call layout_run,flow/clip_eco.tcl,$(CLIP)/route/route.log)

# Repair, fill and views with the flow's own stages
clip-final: $(CLIP)/route/$(DESIGN).odb
	$(CLIP_MAKE) $(CLIP)/final/$(DESIGN).gds

clip-views: clip-final
	$(CLIP_MAKE) views

# Sign-off of the ECO'd layout and its own checks
clip-signoff: clip-synth clip-views
	status=0; \
	$(SIGNOFF_RUN) $(CLIP_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clip-own-checks || status=1; \
	$(MAKE) --no-print-directory clip-path-classes || status=1; \
	$(MAKE) --no-print-directory clip-mutants || status=1; \
	exit $$status

clip-own-checks:
	$(MAKE) --no-print-directory own-checks $(CLIP_CHECKS)

clip-path-classes:
	$(MAKE) --no-print-directory path-classes $(CLIP_CHECKS)

# CI: the ECO configuration's lock, design and bench on the patched sources
# CI runs the lock and design alone, since the 1.3 bench holds the CLIP runs as well.
ci-clip-bench: clip-sources
	signoff run $(CLIP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-clip-bench

ci-clip-design: clip-sources
	signoff run $(CLIP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/ci-clip-design

# Hand-made mutants of the CLIP logic, each of which the patched bench must catch
# The sign-off's draw of mutants may put none into the new logic, so these stand beside it.
CLIP_MUTANTS_DIR = $(CLIP)/mutants
CLIP_MUTANT_JOBS ?= 4
# Each mutant runs the CLIP run, then the same-cycle run, whose CLIP read in the loading cycle catches a count
# loaded ahead of PENDING.
clip_mutants = python3 scripts/clip_mutants.py --sim $(bench_simulator) --source-dir $(CLIP_SOURCES) \
  --design eco/itic_clip_design.json --config $(CLIP_CONFIG) --jobs $(CLIP_MUTANT_JOBS) \
  --run "+test=clip +seed=9" --run "+test=same_cycle +seed=8"

.PHONY: clip-mutants clip-mutants-bad

clip-mutants: clip-sources
	@rm -rf $(CLIP_MUTANTS_DIR)
	$(clip_mutants) --mutants eco/clip_mutants.json --out $(CLIP_MUTANTS_DIR)

# Run the mutants of a bad file, which must fail and name each fault: target, runner, folder, file, faults
define mutants_bad
	@rm -rf $(3) && mkdir -p $(3)
	@if $(2) --mutants $(4) --out $(3) > $(3)/check.log 2>&1; then \
	  cat $(3)/check.log; echo "$(1): FAIL the bad mutants passed"; exit 1; \
	fi
	@missing=0; for fault in $(5); do \
	  if grep -qF -- "$$fault" $(3)/check.log; then echo "rejected as expected: $$fault"; \
	  else echo "not rejected: $$fault"; missing=1; fi; \
	done; \
	test $$missing -eq 0
endef

# Reject an equivalent mutant and one whose text is not in the file
CLIP_MUTANTS_BAD_FAULTS = \
  "clip-mutants: FAIL same_count survived" \
  "clip-mutants: FAIL absent_text: the text to replace stands 0 times"

clip-mutants-bad: clip-sources
	$(call mutants_bad,clip-mutants-bad,$(clip_mutants),$(CLIP_MUTANTS_DIR)-bad,tests/cases/clip_mutants_bad/mutants.json,$(CLIP_MUTANTS_BAD_FAULTS))
