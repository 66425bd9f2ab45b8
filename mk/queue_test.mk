# Output queue test of release 1.5

QUEUE_TEST := $(BUILD)/queue_test
QUEUE_PERIOD_NS := 0.800
QUEUE_BAD_CASES := queue_shallow_bad queue_port_credit_bad
queue_run = SIM=$(bench_simulator) SIM_THREADS=$(SIM_THREADS) sh tests/queue/run_queue.sh $(1) $(2) $(QUEUE_PERIOD_NS)

.PHONY: queue-test queue-test-bad

queue-test: fast-sources
	@$(call queue_run,$(FAST_SOURCES),$(QUEUE_TEST)/fast)

# Each bad case is a copy of the patched sources with one change of tests/cases, on which the test must fail with
# every message of the case's list
queue-test-bad: fast-sources
	@status=0; \
	for name in $(QUEUE_BAD_CASES); do \
	  case_dir=tests/cases/$$name; \
	  copy=$(QUEUE_TEST)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(FAST_SOURCES)/rtl $(FAST_SOURCES)/model $$copy/ || exit 1; \
	  if ! patch --directory=$$copy --strip=1 --no-backup-if-mismatch --force --quiet < $$case_dir/change.patch; then \
	    echo "queue test: FAIL $$case_dir/change.patch does not apply"; status=1; continue; \
	  fi; \
	  echo "queue test: running on $$case_dir"; \
	  if $(call queue_run,$$copy,$$copy/runs) > $$copy/run.log 2>&1; then \
	    cat $$copy/run.log; echo "queue test: FAIL the bad case $$name passed"; status=1; continue; \
	  fi; \
	  while read -r fault; do \
	    if cat $$copy/runs/*.log | grep -qF -- "$$fault"; then echo "rejected as expected: $$fault"; \
	    else echo "not rejected: $$fault"; status=1; fi; \
	  done < $$case_dir/expected.txt; \
	done; \
	exit $$status
