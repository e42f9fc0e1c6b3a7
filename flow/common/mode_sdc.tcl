# ============================================================================
# mode_sdc.tcl : constraints of one mode as sign-off reads them
# ============================================================================
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read on the routed database with its extracted wires and
# written out with every reference pin resolved.

source $::env(FLOW_COMMON)/setup.tcl

read_timing
read_db $results/6_final.odb
read_spef $::env(MODE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

write_sdc -digits 6 $::env(MODE_SDC_OUT)
