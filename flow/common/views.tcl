# ============================================================================
# views.tcl : abstract and timing view of a hardened block
# ============================================================================
# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output at every corner. The constraints are read
# without the port drivers (timing_view), since a model counts a driver into
# every arc.

source $::env(FLOW_COMMON)/setup.tcl

read_timing
read_db $results/$::env(VIEW_SOURCE).odb
set ::timing_view 1

# A routed block is timed on extracted wires with its propagated clock, so
# that its clock latency is in the arcs; a placed one on estimated wires.
if {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_extracted $results/$::env(VIEW_NAME).spef
} else {
    read_constraints
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
