# Layer table of the final GDS

LAYERS_GDS ?= $(BUILD)/final/$(DESIGN).gds
LAYERS_DEF ?= $(LAYERS_GDS:.gds=.def)
LAYERS_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib/asap7_TechLib.layermap
LAYERS_TABLE ?= doc/generated/gds_layers.rst
LAYERS_WORK ?= $(BUILD)/layers
layers_run = klayout -zz -rd gds=$(1) -rd def_file=$(LAYERS_DEF) -rd layermap=$(2) -rd out=$(3) \
  -rd lyt="$$(tclsh flow/list_files.tcl lyt)" -rd lefs="$$(tclsh flow/list_files.tcl lefs)" \
  -rd cell_gds="$$(tclsh flow/list_files.tcl gds)" \
  -rd signal_layers="$$(echo 'source flow/settings.tcl; puts $$signal_layers' | tclsh)" -r scripts/gds_layers.py

.PHONY: gds-layers gds-layers-bad

gds-layers:
	@$(call require,$(LAYERS_GDS) $(LAYERS_DEF) $(LAYERS_MAP),layers)
	@$(call layers_run,$(LAYERS_GDS),$(LAYERS_MAP),$(LAYERS_TABLE))

# Bad inputs
# A copy of the LVT cell library with SDT moved to 63/0 must be refused, and so must the same copy once the map
# names 63/0 as a layer that the classification does not know.
LAYERS_BAD_GDS = $(LAYERS_WORK)/bad/unknown_layer.gds

gds-layers-bad:
	@$(call require,$(LAYERS_DEF) $(LAYERS_MAP),layers)
	@mkdir -p $(LAYERS_WORK)/bad
	@echo "layers: writing $(LAYERS_BAD_GDS) with SDT on 63/0"
	@strm2gds -im "88/0 : 63/0" $(firstword $(shell tclsh flow/list_files.tcl gds)) $(LAYERS_BAD_GDS)
	@{ cat $(LAYERS_MAP); printf 'Fuse\tdrawing\t63\t0\n'; } > $(LAYERS_WORK)/bad/fuse.layermap
	@status=0; \
	for case in "$(LAYERS_MAP) named by neither" "$(LAYERS_WORK)/bad/fuse.layermap cannot classify Fuse"; do \
	  map=$${case%% *}; expected=$${case#* }; \
	  echo "layers: running on $(LAYERS_BAD_GDS) with $$map"; \
	  if $(call layers_run,$(LAYERS_BAD_GDS),$$map,$(LAYERS_WORK)/bad/table.rst) > $(LAYERS_WORK)/bad/run.log 2>&1; then \
	    cat $(LAYERS_WORK)/bad/run.log; echo "layers: FAIL a bad input passed"; status=1; \
	  elif grep -q "^layers: FAIL.*$$expected" $(LAYERS_WORK)/bad/run.log; then \
	    echo "rejected as expected: $$(grep '^layers: FAIL' $(LAYERS_WORK)/bad/run.log)"; \
	  else cat $(LAYERS_WORK)/bad/run.log; echo "not rejected: $$expected"; status=1; fi; \
	done; \
	exit $$status
