# ============================================================================
# eco.tcl : last timing repairs on the routed database
# ============================================================================
# One incremental round on extracted wires, taken only where the routed tile
# misses setup or hold at either corner, or a slew, load or fanout limit.
# Repaired nets lose their wires and are routed again; the rest stays.

source $::env(FLOW_COMMON)/setup.tcl

read_corners
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc routed_misses {} {
    read_extracted $::results/5_3_eco.spef
    set misses 0
    foreach corner {slow fast} {
        if {[worst_slack -max -corner $corner] < 0} { incr misses }
        if {[worst_slack -min -corner $corner] < 0} { incr misses }
    }
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    incr misses [sta::max_fanout_violation_count]
    return $misses
}

set eco_file [open $reports/5_3_eco.txt w]
set misses [routed_misses]
puts $eco_file "misses before: $misses"

# ----------------------------------------------------------------------------
# Incremental repair
# ----------------------------------------------------------------------------
if {$misses} {
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    detailed_placement

    # Nets of new, resized or moved cells are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts $eco_file "nets routed again: [dict size $touched]"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    set misses [routed_misses]
    puts $eco_file "misses after: $misses"
}
close $eco_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/summary.tcl
write_summary $reports/5_3_eco_summary.txt

write_db $results/5_3_eco.odb
