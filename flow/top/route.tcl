# ============================================================================
# route.tcl : top level detailed route and fill
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
hook route_finish
set markers $router_markers

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The database is written first, because extraction drops the router's
# patches.
write_db $results/5_2_route.odb

# Extraction refuses a layout with shorts; the ECO stage then times it
# after its own routing.
source $flow_top/summary.tcl
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/$rc_rules} message]} {
  puts "route: not extracted, $markers router markers: $message"
  estimate_parasitics -global_routing
}
# The port budgets take their reference register when the constraints are
# read, so they are read again on the wires, as the sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/route_hold_paths.txt
write_summary $reports/5_2_route_summary.txt [list router_markers $markers]

