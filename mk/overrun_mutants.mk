# OVERRUN bench runs and hand-made mutants

# Run every run of the release 1.3 bench on the patched RTL with the checkers bound
# The design's list has room for twelve runs, so the bound bench's own runs are added to it.
.PHONY: overrun-sim

overrun-sim: overrun-sources
	SIM=$(bench_simulator) SIM_THREADS=$(SIM_THREADS) BENCH_DESIGN=eco/itic_overrun_design.json \
	  BENCH_CONFIG=$(OVERRUN_CONFIG) sh $(OVERRUN_SOURCES)/tb/run_bench.sh $(OVERRUN)/sim

# Hand-made mutants of the OVERRUN logic, each of which the patched bench must catch
# The flag is built from spares in metal, so the sign-off's draw of mutants may put none into it.
OVERRUN_MUTANTS_DIR = $(OVERRUN)/mutants
OVERRUN_MUTANT_JOBS ?= 4
# Each mutant runs the OVERRUN run, then the register run, whose IRQ reads see OVERRUN left set by earlier
# segments.
overrun_mutants = python3 scripts/clip_mutants.py --name overrun-mutants --sim $(bench_simulator) \
  --source-dir $(OVERRUN_SOURCES) --design eco/itic_overrun_design.json --config $(OVERRUN_CONFIG) \
  --jobs $(OVERRUN_MUTANT_JOBS) --run "+test=overrun +seed=10" --run "+test=apb +seed=6"

.PHONY: overrun-mutants overrun-mutants-bad

overrun-mutants: overrun-sources
	@rm -rf $(OVERRUN_MUTANTS_DIR)
	$(overrun_mutants) --mutants eco/overrun_mutants.json --out $(OVERRUN_MUTANTS_DIR)

# Reject an equivalent mutant and one whose text is not in the file
OVERRUN_MUTANTS_BAD_FAULTS = \
  "overrun-mutants: FAIL same_set survived" \
  "overrun-mutants: FAIL absent_text: the text to replace stands 0 times"

overrun-mutants-bad: overrun-sources
	$(call mutants_bad,overrun-mutants-bad,$(overrun_mutants),$(OVERRUN_MUTANTS_DIR)-bad,tests/cases/overrun_mutants_bad/mutants.json,$(OVERRUN_MUTANTS_BAD_FAULTS))
