# ============================================================================
# eco_slack.tcl : extracted slack of a released database
# ============================================================================
# Runs in a session of its own, because extraction drops the router's
# patches from the database that it reads.

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/start.spef
}

report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} -digits 1 \
    > $reports/start_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/start_hold_paths.txt
set file [open $reports/start_slack.txt w]
foreach corner {slow fast} {
    puts $file [format "before %-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $file
