# ============================================================================
# grt.tcl : global route and repair on routed wire estimates
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Layer adjustments leave room on the crowded lower layers for the detailed
# router's pin access.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
report_wire_length -summary -global_route
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -corner slow -digits 1 > $reports/grt_setup_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} -digits 1 \
    > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/grt_hold_fast_paths.txt
source $::env(FLOW_COMMON)/summary.tcl
write_summary $reports/5_1_grt_summary.txt

source $::env(FLOW_COMMON)/checks.tcl

write_db  $results/5_1_grt.odb
write_guides $results/5_1_grt.guide
