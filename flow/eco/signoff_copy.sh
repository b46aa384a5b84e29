#!/usr/bin/env bash
# ============================================================================
# signoff_copy.sh
# Sign-off of an ECO copy from its own folder
# ============================================================================
# usage: signoff_copy.sh SIGNOFF COPY CONFIG LOG [ARGUMENT...]
# The run fails where sign-off found no lock to compare, since the copy's
# locked files would then go unchecked.

set -uo pipefail

signoff=$1
copy=$2
config=$3
log=$4
shift 4

(cd "$copy" && $signoff run "$config" "$@") > "$log" 2>&1
status=$?
tail -n 1 "$log"
if ! grep -q '^PASS  lock' "$log"; then
    grep '^[A-Z/]*  *lock ' "$log"
    echo "signoff_copy: FAIL, the lock was not compared in $copy"
    exit 1
fi
exit $status
