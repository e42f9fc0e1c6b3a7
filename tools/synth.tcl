# ============================================================================
# synth.tcl : gatesyn synthesis script for every level
# ============================================================================
# Settings come from the environment (tools.mk exports them):
#   SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_LIBS, SYNTH_EXTRA_LIBS,
#   SYNTH_BLACKBOXES, SYNTH_DONT_USE, SYNTH_NETLIST, SYNTH_STAGES,
#   SYNTH_REPORTS, THREADS

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return [string trim $::env($name)] }
    return $default
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports

set_thread_count [setting THREADS 1]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first (the first sets the units), then macros and hardened
# blocks, which stay instances by their Liberty models.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_EXTRA_LIBS]] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# ----------------------------------------------------------------------------
# Registers and design rules
# ----------------------------------------------------------------------------
# Registers keep their names, and constant or equal ones are not merged, so
# that the sign-off register match and the scan chains find every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

# Scan enable stays free, as in the layout flow.
set ::free_scan_enable 1
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
    file delete -force $stages
    synthesize -stages $stages -removed $reports/synth_removed.txt
} else {
    synthesize -removed $reports/synth_removed.txt
}

report_results
report_cell_usage
report_estimate -path_count 4
report_checks -path_count 10

write_netlist $netlist
write_register_record $reports/synth_registers.tsv
write_cell_counts -netlist $netlist -top $top $reports/synth_cell_counts.txt
