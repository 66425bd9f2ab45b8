#!/bin/sh
# Testbench runs
#
# Usage: SIM=COMMAND tb/run_bench.sh [OUTPUT_DIR [FILTER]]
# COMMAND is called once a run as: COMMAND FILE_LIST TOP PLUSARGS...
# FILTER keeps the runs whose plusargs contain it.

set -u

if [ -z "${SIM:-}" ]; then
  echo "bench: SIM is not set" >&2
  exit 2
fi

out=${1:-build/sim}
filter=${2:-}
mkdir -p "$out" || exit 2

# List sources: probe first, then SRAM and clock-gate models, RTL, model and bench
# The bench files are those of the sign-off's bound bench, so that these RTL runs carry the checkers.
python3 - "$out" <<'EOF' || exit 2
import json
import sys
import tomllib

out = sys.argv[1]
design = json.load(open("design.json"))
with open("signoff/itic.toml", "rb") as handle:
    config = tomllib.load(handle)
bound = [bench for bench in config.get("extra_bench", []) if bench["top"] == design["bench"]["top"]]
if len(bound) != 1:
    sys.exit("bench: expected one bound bench of %s in signoff/itic.toml, found %d" % (design["bench"]["top"], len(bound)))
models = ["sim/itic_sram_probe.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_256x32.sv", "sim/icg_cell.sv"]
files = models + design["files"] + [f for f in bound[0]["files"] if f not in models]
with open(out + "/files.f", "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(out + "/runs.txt", "w") as handle:
    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
with open(out + "/bench.txt", "w") as handle:
    handle.write("%s %s\n" % (design["bench"]["top"], design["clocks"][0]["period_ns"]))
EOF

read -r top period < "$out/bench.txt"
status=0
count=0

# Run each plusargs entry as the sign-off does, with the clock period last
while read -r args; do
  [ -n "$args" ] || continue
  case "$args" in
    *"$filter"*) ;;
    *) continue ;;
  esac
  name=$(echo "$args" | tr -d '+' | tr ' =' ',-')
  log="$out/$name.log"
  echo "bench: $args"
  start=$(date +%s)
  # shellcheck disable=SC2086
  $SIM "$out/files.f" "$top" $args "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  last=$(tail -n 1 "$log")
  # These runs are on the RTL, where the register covers must be bound
  if grep -q "covers NOT bound" "$log"; then
    echo "bench: FAIL in ${seconds} s, the covers were not bound in the RTL, see $log"
    status=1
  elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench: pass in ${seconds} s"
  else
    echo "bench: FAIL in ${seconds} s (exit $code, last line: $last), see $log"
    grep -m 5 "ERROR" "$log"
    status=1
  fi
  grep "^FIGURE" "$log"
  count=$((count + 1))
done < "$out/runs.txt"

if [ "$count" -eq 0 ]; then
  echo "bench: FAIL, no run matched '$filter'"
  exit 1
fi
exit $status
