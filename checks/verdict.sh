#!/bin/bash
# ============================================================================
# verdict.sh : pass only on a clean verdict line in a log
# ============================================================================
# A run that crashed, timed out or stopped before its verdict fails here,
# whatever its exit code was.

log=$1
name=$2

if [ ! -s "$log" ]; then
    echo "$name FAIL: no log $log"
    exit 1
fi
if grep -q "^$name FAIL" "$log"; then
    exit 1
fi
if ! grep -q "^$name PASS" "$log"; then
    echo "$name FAIL: no verdict in $log"
    exit 1
fi
