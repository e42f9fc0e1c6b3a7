# ============================================================================
# final.tcl : fill, checks and hand-off files of the routed block
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results/6_1_fill.odb

# Every site of every row holds a cell.
set empty 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set empty [expr {$empty + [um [$box dx]]}]
}
foreach inst [$block getInsts] {
    set empty [expr {$empty - [um [[$inst getMaster] getWidth]]}]
}
if {abs($empty) > 0.001} { error "rows are not filled: [format %.3f $empty] um of sites left" }

# ----------------------------------------------------------------------------
# Checks of the routed block
# ----------------------------------------------------------------------------
# A router that cannot count its markers or faults fails the stage.
hook routed_checks
if {![info exists router_markers] || ![info exists wiring_faults]} {
    error "the routed checks did not run"
}
source $::env(FLOW_COMMON)/checks.tcl

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extracted $results/6_final.spef

source $::env(FLOW_COMMON)/clock_report.tcl
report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/final_hold_fast_paths.txt
report_checks -path_delay min -group_path_count 5 -corner slow -digits 1 > $reports/final_hold_slow_paths.txt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -corner slow -digits 1 \
    > $reports/final_input_paths.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -corner slow -digits 1 \
    > $reports/final_output_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_wire_length -summary -detailed_route > $reports/final_wire_length.txt
source $::env(FLOW_COMMON)/summary.tcl
write_summary $reports/6_final_summary.txt
set summary [open $reports/6_final_summary.txt a]
puts $summary [format "%-18s %s" router_markers $router_markers]
puts $summary [format "%-18s %s" wiring_faults  $wiring_faults]
close $summary
