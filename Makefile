# ITIC block build

DESIGN := itic
TAPS ?= $(shell sed -n "s/^ *parameter int TAPS = \([0-9][0-9]*\).*/\1/p" rtl/itic.sv)
FLOW_THREADS ?= 8
SIM_THREADS ?= 2
BUILD ?= build
RTL_FILES ?= rtl/itic_pkg.sv $(filter-out rtl/itic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/itic_func.sdc
SDC_INCLUDE_DIR ?= /opt/signoff
SIGNOFF_CONFIG := signoff/itic.toml
READY_CLOCK_BRANCHES ?= 1
REPAIR_AFTER_TREE ?= 1
FLOW_SETTINGS ?=
FLOW_SETTINGS_BASE ?=

export DESIGN TAPS FLOW_THREADS SIM_THREADS RTL_FILES SDC_FILE SDC_INCLUDE_DIR READY_CLOCK_BRANCHES REPAIR_AFTER_TREE \
  FLOW_SETTINGS
export BUILD_DIR := $(abspath $(BUILD))
export QT_QPA_PLATFORM := offscreen

include tools/tools.mk

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_SETTINGS_BASE) $(FLOW_SETTINGS)
SDC_ALL := $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))
EQUIV_LIBS = $(shell tclsh flow/list_files.tcl libs SS)

.PHONY: all synth floorplan place cts route eco final views ci-flow equivalence picture unit-boxes unit-picture doc-picture \
        rtl-lint sim early signoff clean FORCE
.DELETE_ON_ERROR:

all: final views

# Content stamps
# A stamp is rewritten only when the contents of its inputs or the settings change,
# so a stage reruns on a real change and not on a newer date.
# Sign-offs that run side by side may look at one stamp together, so each writes its own next file.
define stamp
	@mkdir -p $(@D); next=$@.next.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$next; \
	  if cmp -s $$next $@; then rm -f $$next; else mv $$next $@; echo "inputs changed: $@"; fi
endef

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.stamp: $(RTL_FILES) $(SDC_ALL) tools/synth.tcl tools/tools.mk flow/settings.tcl $(FLOW_SETTINGS_BASE) \
    $(FLOW_SETTINGS) FORCE
	$(call stamp,TAPS=$(TAPS) RTL=$(RTL_FILES) SDC=$(SDC_FILE))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.stamp
	@echo "synthesis: TAPS=$(TAPS)"
	rm -rf $(BUILD)/synth/stages
	export SYNTH_DIR=$(abspath $(BUILD)/synth); $(call synth_run,$(BUILD)/synth)
	@grep -h -i "cells\|area" $(BUILD)/synth/area.rpt | head -5

# Floorplan: macros, pins, grid, taps, scan flop swap
# A build with an outline of its own names its floorplan script and the scripts that it reads.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_FILES ?= flow/itic_macros.tcl flow/itic_pins.tcl flow/itic_regions.tcl flow/pdn.tcl flow/scan_swap.tcl

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.stamp: $(BUILD)/synth/$(DESIGN).v $(SDC_ALL) $(FLOW_COMMON) \
    $(FLOORPLAN_SCRIPT) $(FLOORPLAN_FILES) FORCE
	$(call stamp,floorplan)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.stamp
	$(call layout_run,$(FLOORPLAN_SCRIPT),$(BUILD)/floorplan/floorplan.log)

# Placement: global, scan stitch, repair, detailed
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/inputs.stamp: $(BUILD)/floorplan/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) \
    flow/place.tcl flow/gate_placement.tcl flow/scan_stitch.tcl flow/spare_clusters.tcl flow/spare_settings.tcl \
    FORCE
	$(call stamp,place)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.stamp
	$(call layout_run,flow/place.tcl,$(BUILD)/place/place.log)

# Clock tree and timing repair
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.stamp: $(BUILD)/place/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) flow/cts.tcl FORCE
	$(call stamp,cts $(CTS_ARGS) READY_CLOCK_BRANCHES=$(READY_CLOCK_BRANCHES) REPAIR_AFTER_TREE=$(REPAIR_AFTER_TREE))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.stamp
	$(call layout_run,flow/cts.tcl,$(BUILD)/cts/cts.log)

# Routing
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.stamp: $(BUILD)/cts/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) flow/route.tcl FORCE
	$(call stamp,route REPAIR_AFTER_TREE=$(REPAIR_AFTER_TREE))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.stamp
	$(call layout_run,flow/route.tcl,$(BUILD)/route/route.log)

# Post-route ECO on extracted parasitics
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/inputs.stamp: $(BUILD)/route/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) flow/eco.tcl FORCE
	$(call stamp,eco)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.stamp
	$(call layout_run,flow/eco.tcl,$(BUILD)/eco/eco.log)

# Fill and GDS
final: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/inputs.stamp: $(BUILD)/eco/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON) flow/final.tcl flow/gds.py FORCE
	$(call stamp,final)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.stamp
	$(call layout_run,flow/final.tcl,$(BUILD)/final/final.log)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	klayout -zz -rd def_file=$(BUILD)/final/$(DESIGN).def -rd out=$@ -rd lyt="$$(tclsh flow/list_files.tcl lyt)" \
	  -rd lefs="$$(tclsh flow/list_files.tcl lefs)" -rd cell_gds="$$(tclsh flow/list_files.tcl gds)" -r flow/gds.py

# Hand-off views: LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner
# Each corner is written in a session of its own, because a model written with
# several corners loaded takes the slow clock-to-output at the fast corner. The
# SDC of a mode is written at each corner, since the register nearest the mean
# clock arrival can differ between corners.
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
VIEWS_DIR := $(BUILD)/views
VIEW_INPUTS := $(BUILD)/final/$(DESIGN).odb $(SDC_ALL) $(FLOW_COMMON)
export VIEW_CORNERS

views: $(BUILD)/final/$(DESIGN).gds \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib \
      $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS) flow/views.tcl $(VIEWS_TIMER_HOOK)
	mkdir -p $(@D)
	export VIEW_CORNER=$*; $(call layout_run,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

# Constraints of a mode, timed and written at one corner
view_constraints = export VIEW_CORNER=$(1) VIEW_MODE=$(2) SDC_FILE=$(dir $(SDC_FILE))$(DESIGN)_$(2).sdc; \
  $(call layout_run,flow/view_constraints.tcl,$(VIEWS_DIR)/constraints_$(2)_$(1).log)

$(VIEWS_DIR)/$(DESIGN)_func_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEW_INPUTS) flow/view_constraints.tcl
	$(call view_constraints,$*,func)

$(VIEWS_DIR)/$(DESIGN)_shift_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEW_INPUTS) flow/view_constraints.tcl
	$(call view_constraints,$*,shift)

# Pictures of the placed and the routed layout
picture: $(BUILD)/place/$(DESIGN).png $(BUILD)/final/$(DESIGN).png

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).odb flow/picture.tcl
	PICTURE_STAGE=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl

# Unit boxes and the picture of the placed units, from a stage's DEF
unit-boxes: $(BUILD)/final/units.log

unit-picture: $(BUILD)/final/$(DESIGN)_units.png

$(BUILD)/%/units.log $(BUILD)/%/unit_cells.txt: $(BUILD)/%/$(DESIGN).odb scripts/unit_boxes.tcl scripts/clock_trace.tcl flow/spare_settings.tcl
	UNIT_DEF=$(BUILD)/$*/$(DESIGN).def UNIT_CELLS=$(BUILD)/$*/unit_cells.txt \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/unit_boxes.tcl > $(BUILD)/$*/units.run 2>&1; \
	  status=$$?; grep "^units:" $(BUILD)/$*/units.run; test $$status -eq 0 && mv $(BUILD)/$*/units.run $(BUILD)/$*/units.log

$(BUILD)/%/$(DESIGN)_units.png: $(BUILD)/%/unit_cells.txt scripts/unit_picture.py
	klayout -zz -rd cells_file=$< -rd out=$@ -r scripts/unit_picture.py

doc-picture: $(BUILD)/final/$(DESIGN)_units.png
	mkdir -p doc
	cp $< doc/layout.png

# CI: through placement, then the placed design's checks
ci-flow: $(BUILD)/place/$(DESIGN).odb
	$(call layout_run,flow/checks.tcl,$(BUILD)/place/checks.log)
	$(call log_check,$(BUILD)/place/checks.log $(BUILD)/floorplan/floorplan.log $(BUILD)/place/place.log)

# Equivalence of the placed netlist, scan outputs removed
equivalence: $(BUILD)/place/$(DESIGN).odb
	$(call equivalence_run,$(realpath $(BUILD))/equivalence,$(realpath $(BUILD))/place/$(DESIGN)_equivalence.v,$(realpath $(BUILD))/synth/stages)

# RTL lint, with the SRAM and clock gate models trusted
BENCH_TOP := itic_tb
SIM_MODELS := sim/itic_sram_probe.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv sim/icg_cell.sv
BENCH_FILES = model/itic_model_pkg.sv $(sort $(wildcard tb/*.sv))

rtl-lint:
	$(call lint_run,$(RTL_FILES),$(SIM_MODELS))

# Testbench runs on the RTL with the project's own SRAM and clock gate models
sim:
	SIM=$(bench_simulator) SIM_THREADS=$(SIM_THREADS) sh tb/run_bench.sh $(BUILD)/sim

early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def

# Sign-off and the project's own checks of the delivered release, 1.7
# The 1.7 layout is built beside that of 1.6, whose pins and outline its frozen table holds and whose views the
# Liberty port comparison reads. The sign-off applies the release bars, under which nothing may be open; give
# SIGNOFF_RELEASE= for a working run. Releases 1.0 to 1.6, with the ECOs of 1.1 to 1.3, are rebuilt and signed off
# by make signoff at commit 1e282bf.
SIGNOFF_RELEASE ?= --release
SIGNOFF_CORES ?=
SIGNOFF_FLAGS = $(SIGNOFF_RELEASE) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
SIGNOFF_LOCK ?=
SIGNOFF_RUN = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK) )signoff run
SIGNOFF_STATUS = $(BUILD)/signoff-status
SIGNOFF_PARTS := handshake comparisons
SERIAL_MAKE = $(MAKE) --no-print-directory -j1

.PHONY: signoff-builds signoff-build-compact signoff-build-handshake signoff-comparisons

signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(SERIAL_MAKE) overrun-sources handshake-sources
	$(MAKE) --no-print-directory -j2 signoff-builds
	-$(SERIAL_MAKE) handshake-signoff && echo pass > $(SIGNOFF_STATUS)/handshake
	-$(SERIAL_MAKE) signoff-comparisons && echo pass > $(SIGNOFF_STATUS)/comparisons
	@status=0; for part in $(SIGNOFF_PARTS); do \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null)" = pass ]; then echo "signoff: $$part passed"; \
	  else echo "signoff: $$part FAILED"; status=1; fi; \
	done; exit $$status

# Layouts and views
signoff-builds: signoff-build-compact signoff-build-handshake

signoff-build-compact:
	$(SERIAL_MAKE) compact-views

signoff-build-handshake:
	$(SERIAL_MAKE) handshake-views

# Comparisons with 1.6
signoff-comparisons:
	status=0; \
	$(SERIAL_MAKE) handshake-lib-ports || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final \
	  $(BUILD)/views $(BUILD)/equivalence $(BUILD)/clip $(BUILD)/spare $(BUILD)/overrun $(BUILD)/power $(BUILD)/fast \
	  $(BUILD)/compact $(BUILD)/handshake

FORCE:

# Project checks and CI
include $(wildcard mk/*.mk)
