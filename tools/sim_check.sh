#!/usr/bin/env bash
# ============================================================================
# sim_check.sh
# poppy run of one own-check testbench
# ============================================================================
# usage: sim_check.sh TOP FILE_LIST LOG
# Cell timing and timing checks are off, so a gate netlist runs with zero
# delay from an unknown start. SIM_THREADS caps the threads.

set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: sim_check.sh TOP FILE_LIST LOG" >&2
    exit 2
fi
top=$1
list=$2
log=$3
threads=${SIM_THREADS:-1}

poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps --seed 1 \
    --threads "$threads" --build-threads "$threads" > "$log" 2>&1
