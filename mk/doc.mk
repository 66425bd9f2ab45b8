# Layout figures of the integration notes

DOC_DEF ?= $(BUILD)/final/$(DESIGN).def
DOC_VIEWS ?= $(BUILD)/views
DOC_WORK ?= $(BUILD)/doc
DOC_GENERATED := doc/generated
OPENROAD_DOC = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: doc-figures

# Time the clock trees at each corner, then write the tables from the views
# The layout and views are read as they stand, so run make final views first.
doc-figures:
	@test -f $(DOC_DEF) || { echo "doc: FAIL missing $(DOC_DEF)"; exit 1; }
	@mkdir -p $(DOC_WORK) $(DOC_GENERATED)
	@for corner in $(VIEW_CORNERS); do \
	  DOC_CORNER=$$corner DOC_DEF=$(DOC_DEF) DOC_VIEWS=$(DOC_VIEWS) DOC_OUT=$(DOC_WORK)/insertion_$$corner.tsv \
	    $(OPENROAD_DOC) scripts/clock_insertion.tcl > $(DOC_WORK)/insertion_$$corner.log 2>&1; status=$$?; \
	  grep "^doc:" $(DOC_WORK)/insertion_$$corner.log; \
	  test $$status -eq 0 || { tail -5 $(DOC_WORK)/insertion_$$corner.log; echo "doc: FAIL clock timing at $$corner"; exit 1; }; \
	done
	@DOC_VIEWS=$(DOC_VIEWS) DOC_WORK=$(DOC_WORK) DOC_OUT=$(DOC_GENERATED) \
	  DOC_LAYOUT_SUM=$$(sha256sum $(DOC_DEF) | cut -c1-16) tclsh scripts/doc_figures.tcl
