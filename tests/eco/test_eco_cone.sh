#!/usr/bin/env bash
# ============================================================================
# test_eco_cone.sh
# Passes when a held register fails the cone check
# ============================================================================
# usage: test_eco_cone.sh REGISTER VERDICT COMMAND...
# COMMAND runs the cone check on a netlist in which REGISTER holds its
# value. It must fail, and name a differing point of REGISTER outside the
# cones.

set -uo pipefail

register=$1
verdict=$2
shift 2

"$@" > "$verdict" 2>&1
status=$?

if [ $status -eq 0 ]; then
    echo "test_eco_cone: FAIL, the held register $register passed the cone check"
    exit 1
fi
if ! grep -qF "outside $register" "$verdict"; then
    echo "test_eco_cone: FAIL, the check failed without naming $register outside the cones"
    tail -n 20 "$verdict"
    exit 1
fi
grep -E "^(verdict|cone:)" "$verdict"
grep -E "^ +outside " "$verdict"
echo "test_eco_cone: PASS, the held register $register fails the cone check"
