# ============================================================================
# grt.tcl : top level global route and repair
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/regions.tcl

read_corners
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets take their reference register when the constraints are
# read, so they are read again on the wires, as the sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/grt_setup_before.txt
set route_wns  [sta::worst_slack -max]
set route_hold [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# Design limits were repaired at placement and after the tree. A third
# repair on global routes buffered some 18,000 nets over the tiles and
# macros for sharper edges, which no limit asks for, and lost 95 ps.
# Hold is not repaired here: on global routes the clock wires are estimated
# with up to 90 ps more latency than extraction finds, so the flow saw hold
# misses of up to -51.7 ps that the routed layout does not have, and added
# 3,748 hold buffers for them in release 1.0 (record 109). Hold is repaired
# after the tree, where the estimates agree with extraction in skew, and on
# the extracted wires of the routed top (eco.tcl).
global_route -start_incremental
hook repair_price
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
join_region_groups
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/grt_hold_paths.txt
set failing_paths_file $reports/grt_failing.tsv
hook failing_paths
source $flow_top/summary.tcl
write_summary $reports/5_1_grt_summary.txt [list route_wns_ps [format %.1f $route_wns] route_hold_ps [format %.1f $route_hold]]

write_db $results/5_1_grt.odb
