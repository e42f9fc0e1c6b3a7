# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/3_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, but the tree is routed on
# the upper layers (M5 has 19 ohm/um), so its wires are estimated from M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set clock_tree_options {}
hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup_before_repair.txt

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/clock_report.tcl
report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} -digits 1 \
    > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/cts_hold_fast_paths.txt
report_checks -path_delay min -group_path_count 5 -corner slow -digits 1 > $reports/cts_hold_slow_paths.txt
source $::env(FLOW_COMMON)/summary.tcl
write_summary $reports/4_cts_summary.txt

source $::env(FLOW_COMMON)/checks.tcl

write_db  $results/4_cts.odb
write_def $results/4_cts.def
