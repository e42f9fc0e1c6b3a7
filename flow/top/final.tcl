# ============================================================================
# final.tcl : top level hand-off views and final reports
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# DEF and netlist come before extraction, which drops the router's patches.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v
write_abstract_lef -bloat_occupied_layers $results/wgu.lef

# The timer sees the extracted wires only through the SPEF.
extract_parasitics -ext_model_file $platform/$rc_rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
# The port budgets take their reference register when the constraints are
# read, so they are read again on the wires, as the sign-off reads them.
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
hook routed_checks
set markers $router_markers
set wiring  $wiring_faults
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/final_hold_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner slow > $reports/final_hold_slow_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
source $flow_top/clock_report.tcl
source $flow_top/summary.tcl
write_summary $reports/6_final_summary.txt [list router_markers $markers wiring_faults $wiring]
