#!/usr/bin/env bash
# ============================================================================
# base_fails.sh
# An ECO's new cases run on the release they fix
# ============================================================================
# usage: base_fails.sh OUT_DIR PATCH CASES BASE_RTL NETLIST...
# PATCH is the ECO's patch, CASES its list of cases that show a fix (one
# case folder name a line, then what it shows; # starts a comment),
# BASE_RTL the release's rtl/ folder and NETLIST the release's final
# netlists of the top and the partition. The bench runs that hold a listed
# case go on the release RTL and on both netlists flat, with the patched
# cases. Every listed case must fail in both views, and its mismatch lines
# go to OUT_DIR/mismatches.txt. SIM_BENCH, SIM_THREADS and CHECK_MODELS
# come from the Makefile.

set -uo pipefail

label=base-fails
if [ $# -lt 6 ]; then
    echo "usage: base_fails.sh OUT_DIR PATCH CASES BASE_RTL NETLIST..." >&2
    exit 2
fi
if [ -z "${SIM_BENCH:-}" ] || [ -z "${CHECK_MODELS:-}" ]; then
    echo "$label: FAIL, SIM_BENCH and CHECK_MODELS are not set (run it through make)"
    exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
sim_bench=$(cd "$(dirname "$SIM_BENCH")" && pwd)/$(basename "$SIM_BENCH")
rm -rf "$1"
mkdir -p "$1"
out=$(cd "$1" && pwd)
patch_file=$(realpath "$2")
case_file=$(realpath "$3")
base_rtl=$(realpath "$4")
shift 4
netlists=()
for netlist in "$@"; do
    [ -f "$netlist" ] || { echo "$label: FAIL, no netlist $netlist"; exit 1; }
    netlists+=("$(realpath "$netlist")")
done
[ -f "$base_rtl/cie_pkg.sv" ] || { echo "$label: FAIL, no release RTL in $base_rtl"; exit 1; }

# ----------------------------------------------------------------------------
# Listed cases and their runs
# ----------------------------------------------------------------------------
mapfile -t cases < <(sed -e 's/#.*//' "$case_file" | awk 'NF { print $1 }')
[ ${#cases[@]} -gt 0 ] || { echo "$label: FAIL, no case in $case_file"; exit 1; }
runs=()
for name in "${cases[@]}"; do
    run=${name%_*}
    [[ " ${runs[*]} " == *" $run "* ]] || runs+=("$run")
done

# ----------------------------------------------------------------------------
# Patched cases
# ----------------------------------------------------------------------------
# The bench reads tests/cases from the folder that it runs in. The patched
# RTL in the copy is not simulated.
copy=$out/copy
mkdir -p "$copy"
git -C "$root" archive HEAD tb tests/cases rtl model | tar -x -C "$copy"
patch -p1 -s --fuzz=0 -d "$copy" < "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; echo "$label: FAIL, the patch does not apply"; exit 1; }
for name in "${cases[@]}"; do
    [ -f "$copy/tests/cases/$name/case.hex" ] || { echo "$label: FAIL, the patched cases have no $name"; exit 1; }
done
printf '+test=%s +period_ns=7.69\n' "${runs[@]}" > "$out/runs.txt"

# ----------------------------------------------------------------------------
# Release RTL and release netlists
# ----------------------------------------------------------------------------
sram_models=()
cell_models=()
for model in $CHECK_MODELS; do
    case "$model" in
        */sg13g2_sram/*) sram_models+=("$model") ;;
        *)               cell_models+=("$model") ;;
    esac
done
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "+incdir+$base_rtl"
    printf '%s\n' "$base_rtl/cie_pkg.sv"
    ls "$base_rtl"/*.sv | grep -v '_pkg\.sv$'
    printf '%s\n' "${sram_models[@]}" "$root/build/verif/bench/tie_cells.v" \
        "$copy/tb/sg13g2_slgcp_1.v" "$copy/tb/tacna_cie_tb.sv"
} > "$out/rtl.f"
{
    echo "+define+FUNCTIONAL"
    for model in "${cell_models[@]}" "${sram_models[@]}"; do
        echo "-v $model"
    done
    printf '%s\n' "$base_rtl/cie_pkg.sv" "$copy/tb/sg13g2_slgcp_1.v" "${netlists[@]}" "$copy/tb/tacna_cie_tb.sv"
} > "$out/gate.f"
[ -f "$root/build/verif/bench/tie_cells.v" ] || { echo "$label: FAIL, no tie cell models (make them first)"; exit 1; }

for view in rtl gate; do
    (cd "$copy" && "$sim_bench" tacna_cie_tb "$out/$view.f" "$out/runs.txt" "$out/$view")
done

# ----------------------------------------------------------------------------
# Mismatches of each listed case
# ----------------------------------------------------------------------------
# A run's log closes each step with a "done" line. The mismatches ahead of
# it belong to that step, and those after the last one to the step that
# was running when the bench stopped.
failures=0
: > "$out/mismatches.txt"
for view in rtl gate; do
    for index in "${!runs[@]}"; do
        run=${runs[$index]}
        log=$out/$view/$((index + 1)).log
        state=$(cat "$out/$view/$((index + 1)).status" 2>/dev/null || echo "not run")
        echo "$label $view +test=$run: simulator $state"
        python3 - "$copy/tests/cases/$run.hex" "$log" "$run" "$view" >> "$out/mismatches.txt" <<'PYTHON'
import re
import sys

steps_file, log_file, run, view = sys.argv[1:]
steps = []
for line in open(steps_file):
    match = re.match(r"([12])_([0-9a-f]{4})", line)
    if match:
        kind, number = int(match[1]), int(match[2], 16)
        steps.append(f"{run}_{number}" if kind == 1 else f"procedure {number}")
current = 0
found = {step: [] for step in steps}
closed = set()
for line in open(log_file, errors="replace"):
    line = line.rstrip("\n")
    done = re.match(r"case tests/cases/(\S+) done|procedure (\d+) done", line)
    if done:
        closed.add(done[1] or f"procedure {done[2]}")
        current += 1
    elif line.startswith("MISMATCH") and current < len(steps):
        found[steps[current]].append(line)
for step in steps:
    state = "done" if step in closed else "not done"
    for line in found[step]:
        print(f"{view} {step} ({state}): {line}")
    if not found[step]:
        print(f"{view} {step} ({state}): no mismatch")
PYTHON
    done
done
for name in "${cases[@]}"; do
    for view in rtl gate; do
        first=$(grep -m 1 "^$view $name (.*): MISMATCH" "$out/mismatches.txt")
        if [ -n "$first" ]; then
            echo "$label: $first"
        else
            echo "$label: FAIL, $name passes on the release $view or was not reached"
            failures=$((failures + 1))
        fi
    done
done

if [ $failures -eq 0 ]; then
    echo "$label: PASS, all ${#cases[@]} listed cases fail on the release RTL and netlists"
    exit 0
fi
echo "$label: FAIL, $failures of $((2 * ${#cases[@]})) case runs did not fail"
exit 1
