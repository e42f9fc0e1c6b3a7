# ============================================================================
# cts.tcl : top level clock tree and timing repair
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/regions.tcl

read_corners
read_db $results/3_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, as routed, not with the platform's
# average clock wire, which has over twice its resistance.
set_wire_rc -clock -layer $clock_estimate_layer

# No skew is spent on purpose: the port budgets count from the registers'
# mean arrival, and registers on port paths must stay close to it.
set clock_tree_options {}
hook top_clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
estimate_parasitics -placement
hook clock_tree_even
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# cfg_clk balanced with clk
# ----------------------------------------------------------------------------
# Every path between the two clocks is timed within one core cycle, but the
# small cfg_clk tree comes out well ahead of the core tree. Buffers go in at
# its root until the two registers' mean arrivals at the slow corner agree.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in {fakeram_256x128 wgu_tile}} continue
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_full_name $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising $clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$total / $count}]
}

set cfg_delays 0
while {[set lag [expr {[mean_arrival clk] - [mean_arrival cfg_clk]}]] > $cfg_balance_tolerance} {
  if {[incr cfg_delays] > $cfg_delay_limit} { error "cfg_clk still $lag ps ahead of clk" }
  insert_buffer -net cfg_clk -buffer_cell $cfg_delay_buffer \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  estimate_parasitics -placement
}
puts [format "cfg_clk: %d delay buffers, %.1f ps from clk" $cfg_delays $lag]
join_region_groups
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
# The port budgets take their reference register when the constraints are
# read, so they are read again on the wires, as the sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer

report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/cts_hold_before.txt
set tree_wns  [sta::worst_slack -max]
set tree_hold [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with a margin, since the buffer macros'
# inputs ask 50 ps at every corner and their channels are narrow. This is
# the last hold repair before routing: on placement estimates the tree's
# skew agrees with extraction, on global routes it does not (record 109).
repair_design -max_wire_length $repair_max_wire
hook repair_price
source $::env(FLOW_COMMON)/vt_upgrade.tcl
upgrade_late_cells $vt_upgrade_margin $vt_upgrade_paths
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
join_region_groups
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
join_region_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/cts_hold_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner slow > $reports/cts_hold_slow_paths.txt
set failing_paths_file $reports/cts_failing.tsv
hook failing_paths
source $flow_top/summary.tcl
write_summary $reports/4_cts_summary.txt [list tree_wns_ps [format %.1f $tree_wns] tree_hold_ps [format %.1f $tree_hold]]

write_db  $results/4_cts.odb
write_def $results/4_cts.def

source $flow_top/clock_report.tcl
