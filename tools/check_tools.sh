#!/usr/bin/env bash
# ============================================================================
# check_tools.sh
# Programs that the flow needs and no package provides
# ============================================================================
set -u
missing=0
for tool in gatesyn laypnr poppy eqcheck openroad sta signoff; do
    if ! command -v "$tool" > /dev/null; then
        echo "check_tools: $tool is not installed"
        missing=1
    fi
done
exit $missing
