#!/bin/sh
# Testbench run in the simulator
#
# Called by tb/run_bench.sh as: tools/bench_sim.sh FILE_LIST TOP PLUSARGS...
# The time scale must match the testbench's, or the RTL runs in another unit.

files=$1
top=$2
shift 2
exec poppy sim --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" --timescale 1ns/1ps \
  --top "$top" -f "$files" "$@"
