#!/usr/bin/env bash
# ============================================================================
# sim_bench.sh
# poppy runs of one testbench from one build
# ============================================================================
# usage: sim_bench.sh TOP FILE_LIST RUNS OUT_DIR
# Each line of RUNS holds the plusargs of one run. Run N (from 1) leaves
# OUT_DIR/N.log and OUT_DIR/N.status, which reads "exit CODE", "timeout",
# "no build" or "not run". Cell timing is off, as in sim_check.sh.
# SIM_THREADS sets how many runs go side by side and SIM_TIMEOUT the
# seconds of a run.

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: sim_bench.sh TOP FILE_LIST RUNS OUT_DIR" >&2
    exit 2
fi
top=$1
list=$2
runs=$3
out=$4
threads=${SIM_THREADS:-1}
limit=${SIM_TIMEOUT:-600}
batch=$out/batch
mkdir -p "$out"
rm -rf "$batch" "$out"/*.log "$out"/*.status

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
# Runs take one thread each and go side by side, which is faster than
# threads inside one gate-level run.
poppy batch --plain -f "$list" --top "$top" -nospecify --timescale 1ns/1ps --seed 1 \
    --threads 1 --build-threads "$threads" -j "$threads" \
    --timeout "$limit" --compile-timeout "$limit" \
    --lanes "$runs" --out "$batch" > "$out/batch.log" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Logs and states
# ----------------------------------------------------------------------------
# Build errors on stderr go ahead of the run's output, so that the log ends
# with the testbench's last line.
built=yes
grep -q "^compiled" "$batch/run.txt" 2>/dev/null || built=no
count=$(grep -c . "$runs")
for ((row = 0; row < count; row++)); do
    number=$((row + 1))
    cat "$batch/rows/$row/stderr" "$batch/rows/$row/stdout" > "$out/$number.log" 2>/dev/null
    record=$(awk -v row=$row '$1 == row' "$batch/records.txt" 2>/dev/null)
    case "$record" in
        *"EXIT status="*) state="exit ${record##*status=}" ;;
        *timeout*)        state=timeout ;;
        *)                state="not run" ;;
    esac
    [ $built = yes ] || state="no build"
    echo "$state" > "$out/$number.status"
done
exit $status
