#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a netlist against the RTL
# ============================================================================
# Settings from the environment:
#   EQUIV_DIR        work folder (its real path is used)
#   EQUIV_TOP        top module
#   EQUIV_RTL        RTL files
#   EQUIV_NETLIST    netlist to prove, without the ports in EQUIV_REMOVE
#   EQUIV_STAGES     synthesis stages, as hints
#   EQUIV_LIBS       Liberty files
#   EQUIV_CLOCKS     clock inputs
#   EQUIV_CONSTANTS  inputs held, as name=value
#   EQUIV_REMOVE     outputs that the RTL has and the netlist lacks
#   EQUIV_IGNORED    physical cells without logic (taps)
#   EQUIV_WALL_S, THREADS

set -euo pipefail

mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# eqcheck refuses paths through links and inputs in its own folder, so the
# inputs are copied one folder below it.
cp "$EQUIV_NETLIST" "$work/in/net.v"
cp -r "$EQUIV_STAGES" "$work/in/stages"

remove=()
for port in $EQUIV_REMOVE; do remove+=(--remove-port "$port"); done
libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${remove[@]}" \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" $EQUIV_RTL

list() { local sep=""; printf '['; for word in "$@"; do printf "%s'%s'" "$sep" "$word"; sep=", "; done; printf ']'; }
constants=""
for pair in $EQUIV_CONSTANTS; do constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"; done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(list $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $EQUIV_CLOCKS)
constants: {$constants}
hints: ['in/stages']
ignored_cells: $(list $EQUIV_IGNORED)
budget_wall_s: $EQUIV_WALL_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
