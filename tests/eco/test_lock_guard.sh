#!/usr/bin/env bash
# ============================================================================
# test_lock_guard.sh
# Planted fault for the lock guard of an ECO copy
# ============================================================================
# usage: test_lock_guard.sh SIGNOFF WORK
# A copy of the committed files inside WORK, where sign-off finds no lock,
# must fail the guard, and the project's own folder must pass it.

set -euo pipefail

signoff=$1
work=$(realpath -m "$2")
rm -rf "$work" && mkdir -p "$work/copy"
git archive HEAD | tar -x -C "$work/copy"

if flow/eco/signoff_copy.sh "$signoff" "$work/copy" signoff/cie_partition.toml "$work/copy.log" \
        --only lock --out "$work/copy_out" > "$work/guard.txt"; then
    echo "test_lock_guard: FAIL, a copy without a lock passed"; exit 1
fi
grep -q "the lock was not compared" "$work/guard.txt" \
    || { echo "test_lock_guard: FAIL, no message"; cat "$work/guard.txt"; exit 1; }

flow/eco/signoff_copy.sh "$signoff" . signoff/cie_partition.toml "$work/project.log" \
    --only lock --out "$work/project_out" > "$work/project.txt" \
    || { echo "test_lock_guard: FAIL, the project's folder failed"; cat "$work/project.txt"; exit 1; }

echo "test_lock_guard: PASS, the copy without a lock failed and the project's folder passed"
