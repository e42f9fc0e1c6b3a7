#!/bin/sh
# ============================================================================
# mutate.sh : original and mutated RTL copies for one proof
# ============================================================================
# Usage: mutate.sh PATCH FOLDER RTL_FILE...   (PATCH is - for no mutant)
#
# The concurrent assertions are taken out of both copies, because the
# SystemVerilog reader of the formal flow rejects implications in them.
# The patch renames each module that it mutates, so that both copies can
# stand in one harness.

set -eu

patch_file=$1
folder=$2
shift 2

rm -rf "$folder"
mkdir -p "$folder/original" "$folder/mutant"

for source in "$@"; do
    name=$(basename "$source")
    awk '/assert property/ { skip = 1 }
         !skip { print }
         skip && /\);[[:space:]]*$/ { skip = 0 }' "$source" > "$folder/original/$name"
    grep -q 'assert property' "$folder/original/$name" && {
        echo "mutate.sh: an assertion is left in $name" >&2
        exit 1
    }
    cp "$folder/original/$name" "$folder/mutant/$name"
done

if [ "$patch_file" != - ]; then
    patch --no-backup-if-mismatch -s -p1 -d "$folder/mutant" < "$patch_file"
fi
