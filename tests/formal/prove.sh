#!/bin/sh
# ============================================================================
# prove.sh : one proof from fresh RTL copies, with a verdict line
# ============================================================================
# Usage: prove.sh NAME WALL_SECONDS PATCH RTL_FILE...
#
# Only a k-induction that the solver closes passes. A failed or undecided
# proof, a time-out and a run that ends without a status all fail.

set -u

name=$1
wall=$2
patch_file=$3
shift 3

folder=$(pwd)/build/formal/$name

if ! tests/formal/mutate.sh "$patch_file" "$folder" "$@"; then
    echo "PROOF $name FAIL: the RTL copies could not be made"
    exit 1
fi

start=$(date +%s)
# The proof files name their sources relative to tests/formal.
(cd tests/formal && timeout "$wall" sby -f -d "$folder/run" "$name.sby")
code=$?
seconds=$(( $(date +%s) - start ))

status=$(cut -d' ' -f1 "$folder/run/status" 2>/dev/null)
if [ "$code" -eq 124 ]; then
    echo "PROOF $name FAIL: no answer within $wall s"
    exit 1
fi
if [ "$code" -ne 0 ] || [ "$status" != PASS ] \
   || ! grep -q 'successful proof by k-induction' "$folder/run/logfile.txt"; then
    echo "PROOF $name FAIL: status ${status:-missing}, exit code $code"
    exit 1
fi
echo "PROOF $name PASS: k-induction closed in $seconds s"
