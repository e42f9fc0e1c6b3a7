# ============================================================================
# routed_checks.tcl : router markers and wiring faults
# ============================================================================

detailed_route -check_only -output_drc $::reports/6_final_drc.rpt -verbose 0
set drc_file [open $::reports/6_final_drc.rpt]
set ::router_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set ::wiring_faults [check_wiring]
