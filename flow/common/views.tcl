# ============================================================================
# views.tcl : abstract and timing view of a placed block
# ============================================================================
# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output at every corner.

source $::env(FLOW_COMMON)/setup.tcl

read_timing
read_db $results/$::env(VIEW_SOURCE).odb
set ::timing_view 1
read_constraints
estimate_parasitics -placement

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
