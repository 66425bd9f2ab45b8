# Tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis
synth_run = $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# Layout: script, log
layout_run = $(LAYOUT) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(2) $(1)

# Clock tree options of the layout tool
# The tree builder may spend skew on setup, which can move a port register out
# of its window around the mean arrival. The limit counts about 44 ps that the
# builder holds back for legalizing and routing, so 55 ps leaves some 10 ps of
# skew on purpose. At 20 ps it lengthened the whole tree by 25 ps instead.
CTS_ARGS := -max_skew 55
export CTS_ARGS

# Clock tree options of release 1.4
# The leaves aim at 0.9 / 0.6 of the libraries' slew, 56 ps at the slow corner against 37.5, so that fewer and
# smaller leaf buffers drive the registers. The specification's limit is 60 ps at TT.
POWER_CTS_ARGS := $(CTS_ARGS) -load_ratio 0.9

# Timer settings that the views session reads before it writes the model
VIEWS_TIMER_HOOK := tools/views_timer.tcl
export VIEWS_TIMER_HOOK

# Clock tree options of release 1.5
FAST_CTS_ARGS := $(POWER_CTS_ARGS)

# Clock tree options of release 1.6
COMPACT_CTS_ARGS := $(POWER_CTS_ARGS)

# Constraints that match nothing, in layout logs
# The timer warns of a name that it cannot find and of an exception left empty,
# and goes on.
unmatched_codes := STA-036[0-9]|STA-047[0-9]
log_check = if grep -E "WARNING ($(unmatched_codes))" $(1); then echo "check: FAIL a constraint matches nothing"; exit 1; else echo "check: every constraint matches"; fi

# Lint
lint_run = $(SYNTHESIS) lint --top $(DESIGN) --rules chip $(foreach file,$(2),--ours $(file)) $(1)

# Testbench runs: the command that runs one, as tb/run_bench.sh calls it
bench_simulator := tools/bench_sim.sh

# Equivalence of a netlist against the RTL: folder, netlist, stages
# The prover refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with the inputs one level below.
define equivalence_run
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	for lib in $(EQUIV_LIBS); do case $$lib in *.gz) zcat $$lib > $(1)/in/$$(basename $$lib .gz);; *) cp $$lib $(1)/in/;; esac; done
	$(SYNTHESIS) ref --top $(DESIGN) -G TAPS=$(TAPS) --threads $(FLOW_THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cd $(1) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > job.yaml
	cp -r $(3) $(1)/in/stages
	cd $(1) && $(EQUIVALENCE) --config job.yaml
endef

# Synthesis of the CLIP ECO logic alone: folder
clip_synth_run = $(SYNTHESIS) --run-record $(1)/run.json tools/clip_synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
