#!/usr/bin/env bash
# ============================================================================
# log_check.sh : fails on constraints that matched nothing
# ============================================================================
# The timer only warns when a name in the constraints matches no object
# (STA-0366 and its kin: port, pin, net, instance or clock "not found").

set -euo pipefail
log=$1

if grep -E '\[WARNING STA-[0-9]+\] .* not found' "$log"; then
    echo "log_check: $log: a constraint matches nothing" >&2
    exit 1
fi
