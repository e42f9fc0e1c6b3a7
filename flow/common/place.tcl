# ============================================================================
# place.tcl : chains, timing-driven placement and repair
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_timing
read_db $results/2_floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A first placement gives the flops' places, by which the chains are stitched.
global_placement -density $place_density
source $::env(FLOW_COMMON)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
source $::env(FLOW_COMMON)/spares.tcl
estimate_parasitics -placement

# Port buffers give the top a known drive and load at every pin.
buffer_ports
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $reports/place_input_paths.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $reports/place_output_paths.txt
set cells 0
set flops 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set summary [open $reports/place_summary.txt w]
puts $summary [format "%-16s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $summary [format "%-16s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-16s %.1f" hold_wns_ps  [sta::worst_slack -min]]
puts $summary [format "%-16s %d"   cells        $cells]
puts $summary [format "%-16s %d"   flops        $flops]
puts $summary [format "%-16s %.1f" slvt_pct     [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-16s %.1f" cell_area_um2 $area]
puts $summary [format "%-16s %.1f" core_area_um2 [expr {[um [$core dx]] * [um [$core dy]]}]]
close $summary

source $::env(FLOW_COMMON)/checks.tcl

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v

# Functional netlist for the equivalence check: the RTL ties the scan
# outputs low and has no spares, so both are taken off.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
set spare_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${spare_prefix}_*]
set spare_nets  [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] ${spare_prefix}_*]
foreach name $spare_nets  { [$block findNet $name] setDoNotTouch 0 }
foreach name $spare_insts { [$block findInst $name] setDoNotTouch 0 }
foreach name $spare_insts { odb::dbInst_destroy [$block findInst $name] }
foreach name $spare_nets  { odb::dbNet_destroy [$block findNet $name] }
write_verilog $results/3_place_functional.v
