# Release 1.7: release 1.6 with the input ready flops mended

# A copy of the 1.3 sources takes the handshake patch after the CLIP and OVERRUN patches, and is laid out with the
# scripts and outline of 1.6, with settings of its own on top of those of 1.6, which the stages' stamps also
# read. The 1.6 layout is built beside it as the start of the frozen pins and outline.
HANDSHAKE := $(BUILD)/handshake
HANDSHAKE_SOURCES := $(HANDSHAKE)/src
HANDSHAKE_PATCH := eco/handshake.patch
HANDSHAKE_CONFIG := signoff/itic_handshake.toml
HANDSHAKE_NAME := itic-handshake
HANDSHAKE_RTL := $(patsubst rtl/%,$(HANDSHAKE_SOURCES)/rtl/%,$(RTL_FILES))
HANDSHAKE_SETTINGS := flow/handshake_settings.tcl
HANDSHAKE_SETTINGS_BASE := flow/power_settings.tcl flow/compact_settings.tcl
HANDSHAKE_MAKE = $(call compact_make,$(HANDSHAKE),$(HANDSHAKE_RTL),$(HANDSHAKE_SETTINGS)) \
  FLOW_SETTINGS_BASE="$(HANDSHAKE_SETTINGS_BASE)"
HANDSHAKE_CHECKS = $(call compact_checks,$(HANDSHAKE),$(HANDSHAKE_SOURCES),$(HANDSHAKE_NAME),$(HANDSHAKE_SETTINGS)) \
  FLOW_SETTINGS_BASE="$(HANDSHAKE_SETTINGS_BASE)"

.PHONY: handshake-sources handshake-synth handshake-place handshake-final handshake-views handshake-pictures \
        handshake-doc-pictures handshake-sim

# Patch a copy of the sources, CLIP and OVERRUN first
handshake-sources: $(HANDSHAKE_SOURCES)/patched

$(HANDSHAKE_SOURCES)/inputs.stamp: $(RTL_FILES) model/itic_model_pkg.sv $(sort $(wildcard tb/*.sv)) tb/run_bench.sh \
    $(CLIP_PATCH) $(OVERRUN_PATCH) $(HANDSHAKE_PATCH) FORCE
	$(call stamp,handshake sources)

$(HANDSHAKE_SOURCES)/patched: $(HANDSHAKE_SOURCES)/inputs.stamp
	rm -rf $(HANDSHAKE_SOURCES)/rtl $(HANDSHAKE_SOURCES)/model $(HANDSHAKE_SOURCES)/tb
	cp -r rtl model tb $(HANDSHAKE_SOURCES)/
	for patch in $(CLIP_PATCH) $(OVERRUN_PATCH) $(HANDSHAKE_PATCH); do \
	  patch --directory=$(HANDSHAKE_SOURCES) --strip=1 --no-backup-if-mismatch --force < $$patch || exit 1; \
	done
	touch $@

handshake-synth: handshake-sources
	$(HANDSHAKE_MAKE) synth

handshake-place: handshake-sources
	$(HANDSHAKE_MAKE) place

handshake-final: handshake-sources
	$(HANDSHAKE_MAKE) final

handshake-views: handshake-final
	$(HANDSHAKE_MAKE) views

handshake-pictures: handshake-final
	$(HANDSHAKE_MAKE) unit-picture clock-picture

# Copy the pictures of the units and the clock tree into the documents
handshake-doc-pictures: handshake-pictures
	cp $(HANDSHAKE)/final/$(DESIGN)_units.png doc/handshake_layout.png
	cp $(HANDSHAKE)/final/$(DESIGN)_clock.png doc/handshake_clock_tree.png

# Run every run of the release 1.7 bench on the patched RTL with the checkers bound
handshake-sim: handshake-sources
	SIM=$(bench_simulator) SIM_THREADS=$(SIM_THREADS) BENCH_DESIGN=eco/itic_handshake_design.json \
	  BENCH_CONFIG=$(HANDSHAKE_CONFIG) sh $(HANDSHAKE_SOURCES)/tb/run_bench.sh $(HANDSHAKE)/sim

# Sign-off and own checks, with the limits of 1.6
.PHONY: handshake-signoff handshake-own-checks handshake-floorplan-check handshake-path-classes handshake-lib-ports

handshake-signoff: handshake-views
	status=0; \
	$(SIGNOFF_RUN) $(HANDSHAKE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory handshake-own-checks || status=1; \
	$(MAKE) --no-print-directory handshake-floorplan-check || status=1; \
	$(MAKE) --no-print-directory handshake-path-classes || status=1; \
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN_BUILD=$(HANDSHAKE) || status=1; \
	$(MAKE) --no-print-directory handshake-pictures || status=1; \
	exit $$status

handshake-own-checks:
	$(call compact_own_checks,$(HANDSHAKE_CHECKS))

handshake-path-classes:
	$(MAKE) --no-print-directory path-classes $(HANDSHAKE_CHECKS)

handshake-floorplan-check: handshake-final
	$(call compact_floorplan_check,$(HANDSHAKE_MAKE),$(HANDSHAKE))

# Liberty ports against 1.6
handshake-lib-ports: compact-views handshake-views
	$(MAKE) --no-print-directory lib-ports LIB_PORTS_BEFORE=$(COMPACT)/views LIB_PORTS_AFTER=$(HANDSHAKE)/views \
	  LIB_PORTS_BEFORE_LABEL=1.6 LIB_PORTS_AFTER_LABEL=1.7 LIB_PORTS_DOC=doc/generated/handshake_lib_ports.rst

# CI: lock, design, bench, coverage, mutants and the planted faults, then the flow through placement with its
# checks, equivalence with the patched RTL, early sign-off and the floorplan check
.PHONY: ci-handshake-bench ci-handshake-flow ci-handshake-equivalence ci-handshake-early ci-handshake-floorplan-check

ci-handshake-bench: handshake-sources
	signoff run $(HANDSHAKE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults \
	  --out $(BUILD)/signoff/ci-handshake-bench

ci-handshake-flow: handshake-sources
	$(HANDSHAKE_MAKE) placed-checks

ci-handshake-equivalence: handshake-sources
	$(HANDSHAKE_MAKE) equivalence

ci-handshake-early: handshake-place
	signoff run $(HANDSHAKE_CONFIG) -j $(SIGNOFF_JOBS) --early $(HANDSHAKE)/place/$(DESIGN).def \
	  --out $(BUILD)/signoff/ci-handshake-early

ci-handshake-floorplan-check: handshake-sources
	$(HANDSHAKE_MAKE) floorplan-check
