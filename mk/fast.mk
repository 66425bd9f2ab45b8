# Release 1.5: the 1.25 GHz speed grade of 1.4

# A copy of the 1.3 sources takes the grade's patch after the CLIP and OVERRUN patches. The grade is laid out
# under its own constraints and settings, so the builds of 1.0 to 1.4 and their checksums stay as they are.
FAST := $(BUILD)/fast
FAST_SOURCES := $(FAST)/src
FAST_PATCH := eco/fast.patch
FAST_CONFIG := signoff/itic_fast.toml
FAST_NAME := itic-fast
FAST_RTL := $(patsubst rtl/%,$(FAST_SOURCES)/rtl/%,$(RTL_FILES))
FAST_SDC_DIR := constraints/fast
FAST_SDC_ALL := $(wildcard $(FAST_SDC_DIR)/*.sdc) $(SDC_ALL)
FAST_SETTINGS := flow/fast_settings.tcl
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_FILES="$(FAST_RTL)" SDC_FILE=$(FAST_SDC_DIR)/$(DESIGN)_func.sdc \
  SDC_ALL="$(FAST_SDC_ALL)" SDC_INCLUDE_DIR="$(SDC_INCLUDE_DIR) constraints" FLOW_SETTINGS=$(FAST_SETTINGS) CTS_ARGS="$(FAST_CTS_ARGS)"

.PHONY: fast-sources fast-synth fast-place fast-final fast-views

# Patch a copy of the sources, CLIP and OVERRUN first
fast-sources: $(FAST_SOURCES)/patched

$(FAST_SOURCES)/inputs.stamp: $(RTL_FILES) model/itic_model_pkg.sv $(sort $(wildcard tb/*.sv)) $(CLIP_PATCH) \
    $(OVERRUN_PATCH) $(FAST_PATCH) FORCE
	$(call stamp,fast sources)

$(FAST_SOURCES)/patched: $(FAST_SOURCES)/inputs.stamp
	rm -rf $(FAST_SOURCES)/rtl $(FAST_SOURCES)/model $(FAST_SOURCES)/tb
	cp -r rtl model tb $(FAST_SOURCES)/
	for patch in $(CLIP_PATCH) $(OVERRUN_PATCH) $(FAST_PATCH); do \
	  patch --directory=$(FAST_SOURCES) --strip=1 --no-backup-if-mismatch --force < $$patch || exit 1; \
	done
	touch $@

fast-synth: fast-sources
	$(FAST_MAKE) synth

fast-place: fast-sources
	$(FAST_MAKE) place

fast-final: fast-sources
	$(FAST_MAKE) final

fast-views: fast-final
	$(FAST_MAKE) views
