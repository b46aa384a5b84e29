#!/usr/bin/env bash
# ============================================================================
# gatesim_flat.sh
# Top testbench on the final netlists of both levels
# ============================================================================
# usage: gatesim_flat.sh OUT_DIR NETLIST... -- PLUSARGS...
# NETLIST is the top's final netlist and the partition's. Each PLUSARGS word
# is one run of tb/tacna_cie_tb.sv (+test=workload). SIM_CHECK and
# CHECK_MODELS come from the Makefile. SIM_BENCH names the runner, by
# default sim_bench.sh beside SIM_CHECK.

set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: gatesim_flat.sh OUT_DIR NETLIST... -- PLUSARGS..." >&2
    exit 2
fi
label=gatesim-flat
if [ -z "${SIM_CHECK:-}" ] || [ -z "${CHECK_MODELS:-}" ]; then
    echo "$label: FAIL, SIM_CHECK and CHECK_MODELS are not set (run it through make)"
    exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
sim_bench=${SIM_BENCH:-$(dirname "$SIM_CHECK")/sim_bench.sh}
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift

netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    [ -f "$1" ] || { echo "$label: FAIL, no netlist $1"; exit 1; }
    netlists+=("$(cd "$(dirname "$1")" && pwd)/$(basename "$1")")
    shift
done
if [ ${#netlists[@]} -eq 0 ] || [ $# -lt 2 ]; then
    echo "$label: FAIL, no netlist or no run"
    exit 1
fi
shift
runs=("$@")

# ----------------------------------------------------------------------------
# File list and runs
# ----------------------------------------------------------------------------
# The testbench imports cie_pkg, so the package is the one RTL file in the
# list. The testbench's clock gate model stands in for the kit's, as in the
# RTL runs.
list=$out/files.f
{
    echo "+define+FUNCTIONAL"
    for model in $CHECK_MODELS; do
        echo "-v $model"
    done
    printf '%s\n' "$root"/rtl/*_pkg.sv "$root/tb/sg13g2_slgcp_1.v" "${netlists[@]}" \
        "$root/tb/tacna_cie_tb.sv"
} > "$list"

# Sign-off appends the first clock's period to every run, so it is done
# here too.
printf '%s +period_ns=7.69\n' "${runs[@]}" > "$out/runs.txt"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The testbench reads tests/cases from the repository root.
cd "$root"
"$sim_bench" tacna_cie_tb "$list" "$out/runs.txt" "$out/runs"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
failures=0
for ((index = 0; index < ${#runs[@]}; index++)); do
    name=${runs[$index]#+}
    log=$out/runs/$((index + 1)).log
    state=$(cat "$out/runs/$((index + 1)).status" 2>/dev/null || echo "not run")
    bench_fail=$(grep -m 1 "^BENCH FAIL" "$log" 2>/dev/null)
    if [ "$state" = "exit 0" ] && [ -z "$bench_fail" ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        echo "$label $name: PASS"
    else
        case "$state" in
            "no build") reason="no build" ;;
            timeout)    reason="timed out" ;;
            "not run")  reason="not run" ;;
            *)          reason=${bench_fail:-"no BENCH PASS at the end, simulator $state"} ;;
        esac
        echo "$label $name: FAIL, $reason, see $log"
        failures=$((failures + 1))
    fi
    grep -h "^FIGURE" "$log" 2>/dev/null | sed 's/^/    /'
done

if [ $failures -eq 0 ]; then
    echo "$label: PASS, ${#runs[@]} runs"
    exit 0
fi
echo "$label: FAIL, $failures of ${#runs[@]} runs failed"
exit 1
