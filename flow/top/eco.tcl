# ============================================================================
# eco.tcl : repair of the last violations on the routed top
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set extract_args [list -for_timing -ext_model_file $platform/$rc_rules]
extract_parasitics {*}$extract_args
# The port budgets take their reference register when the constraints are
# read, so they are read again on the wires, as the sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]
set routed_wns  [sta::worst_slack -max -corner slow]
set routed_hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/eco_hold_before.txt

# ----------------------------------------------------------------------------
# Port registers' clocks
# ----------------------------------------------------------------------------
# On extracted wires, a port register still far from the port registers'
# mean arrival is moved to a nearby leaf close to it, before the repair, so
# that the repair sees its new clock. Both leaves are routed again.
source $flow_top/port_clock.tcl
global_route -start_incremental
set port_clock_nets [even_port_clocks $port_skew_aim $port_leaf_window $port_move_radius $port_leaf_capacity \
  $reports/eco_port_clock.txt]
foreach net $port_clock_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "port clocks: [llength $port_clock_nets] leaf nets changed"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Fill is taken out first, so that new cells find rows, and laid again after.
remove_fillers
source $::env(FLOW_COMMON)/vt_upgrade.tcl
upgrade_late_cells $vt_upgrade_margin_routed $vt_upgrade_paths
hook top/routed_repair
filler_placement $filler_cells
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
hook route_finish
set markers $router_markers
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The database is written first, because extraction drops the router's
# patches.
write_db $results/5_3_eco.odb
extract_parasitics {*}$extract_args
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/eco_hold_paths.txt
source $flow_top/summary.tcl
write_summary $reports/5_3_eco_summary.txt [list routed_wns_ps [format %.1f $routed_wns] \
  routed_hold_ps [format %.1f $routed_hold] router_markers $markers]

