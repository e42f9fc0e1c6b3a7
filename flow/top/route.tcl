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
# Job queue entry gate
# ----------------------------------------------------------------------------
# The core reset opens this gate from its pin, and the gate's clock pin is
# reached some 115 ps before the registers' mean. The gate and its copies
# therefore take the SLVT cell, whose enable setup at SS is about 35 ps
# shorter than the regular cell's. The DC cells need about 77 ps of enable
# setup at SS against about 45 ps for the plain ones, and the strongest
# plain cell, x5, still drives a copy's few leaf buffers, so a DC gate
# becomes the plain cell of its drive. The plain cell is narrower and keeps
# its origin. This is done before the detailed route, so that every later
# stage times the gates' nets on their own wires.
set entry_plain [dict create ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5p33DC ICGx5 ICGx6p67DC ICGx5 ICGx8DC ICGx5]
set entry_nets {}
set block [ord::get_db_block]
global_route -start_incremental
foreach cell [get_cells -quiet {u_config.u_queue.u_gate_entry.u_icg clone_*_u_config_u_queue_u_gate_entry_u_icg}] {
  if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base flavour]} continue
  if {[dict exists $entry_plain $base]} {
    set base [dict get $entry_plain $base]
    foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend entry_nets $net }
    }
  } elseif {$flavour eq "SL"} {
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
}
global_route -end_incremental
puts "entry gate: [llength [lsort -unique $entry_nets]] nets on changed gates"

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

