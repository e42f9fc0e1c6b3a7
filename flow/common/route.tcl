# ============================================================================
# route.tcl : detailed route
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/5_1_grt.odb
read_guides $results/5_1_grt.guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_route_antennas.rpt
report_wire_length -summary -detailed_route

# The database is written before extraction.
write_db $results/5_2_route.odb

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
read_extracted $results/5_2_route.spef
report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} -digits 1 \
    > $reports/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/route_hold_fast_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
source $::env(FLOW_COMMON)/summary.tcl
write_summary $reports/5_2_route_summary.txt
