#!/bin/sh
# Output queue test runs
#
# Usage: SIM=COMMAND tests/queue/run_queue.sh SOURCE_DIR OUTPUT_DIR PERIOD_NS
# COMMAND is called once a run as: COMMAND FILE_LIST TOP PLUSARGS...

set -u

if [ -z "${SIM:-}" ] || [ $# -ne 3 ]; then
  echo "queue test: FAIL, usage: SIM=COMMAND $0 SOURCE_DIR OUTPUT_DIR PERIOD_NS" >&2
  exit 2
fi

sources=$1
out=$2
period=$3
mkdir -p "$out" || exit 2

# List sources: SRAM and clock-gate models, RTL with its package first, model and bench
rtl="$sources/rtl/itic_pkg.sv $(ls "$sources"/rtl/*.sv | grep -v '/itic_pkg.sv$' | sort)"
files="sim/itic_sram_probe.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv sim/icg_cell.sv $rtl \
  $sources/model/itic_model_pkg.sv tests/queue/itic_queue_tb.sv"
: > "$out/files.f"
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "queue test: FAIL, $file is missing"
    exit 2
  fi
  echo "$file" >> "$out/files.f"
done

status=0
for test in stall toggle; do
  log="$out/$test.log"
  echo "queue test: $test on $sources"
  start=$(date +%s)
  $SIM "$out/files.f" itic_queue_tb "+test=$test" +seed=1 "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "^\[[0-9]+\] (stall|toggle|depth|credit|slot):" "$log" | sed 's/^\[[0-9]*\] /  /'
  if [ "$code" -eq 0 ] && [ "$(tail -n 1 "$log")" = "QUEUE TEST PASS" ]; then
    echo "queue test: $test PASS in ${seconds} s"
  else
    echo "queue test: $test FAIL in ${seconds} s (exit $code), see $log"
    grep -m 10 "ERROR" "$log"
    status=1
  fi
done
exit $status
