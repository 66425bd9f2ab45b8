# Simulator commands of the project's own checks

# Netlist run in four states, from an unknown start: log, top, files and plusargs
check_sim = timeout $(CHECK_SECONDS) $(SIMULATOR) sim --top $(2) -nospecify --threads $(CHECK_THREADS) $(3) > $(1) 2>&1

# Activity of the workload window: SAIF, log, status, start and end in ps, files and plusargs
# The block runs in two states from a random start. In four states its datapath
# stays unknown from the first segment on, and unknown nets would count no
# toggles. The run stops at the window's end.
activity_sim = timeout $(CHECK_SECONDS) $(SIMULATOR) sim --top itic_tb -nospecify --threads $(CHECK_THREADS) \
  --two-state=random:1 --two-state-module $(DESIGN) \
  --activity $(1) --activity-scope itic_tb.dut --activity-from $(4) -timeout $(5) \
  --status $(3) --status-ended $(6) > $(2) 2>&1

# The status file of a run that stopped at its time limit: status
activity_ended = grep -q "^timeout " $(1)
