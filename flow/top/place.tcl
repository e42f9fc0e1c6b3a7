# ============================================================================
# place.tcl : top level chains, placement and repair
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/regions.tcl

read_libraries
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
# Placement and design repair
# ----------------------------------------------------------------------------
# The timing-driven placement weighs nets by their slack, but its own
# buffering and sizing are not kept: they are judged on ideal clocks, and
# kept at least 12,175 cells in release 1.0 (record 108). The repairs below
# and after the tree buffer what the timing then needs (record 109).
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
source $::env(FLOW_COMMON)/spares.tcl
estimate_parasitics -placement

# Nets cross the macro band and the tiles, where no buffer can stand, and
# within the slew limit a wire can still run 270 um unbuffered at 260 ps;
# a bound on wire length puts repeaters in the channels instead.
buffer_ports
repair_design -max_wire_length $repair_max_wire
estimate_parasitics -placement

set design_wns [sta::worst_slack -max]
set design_tns [sta::total_negative_slack -max]
set failing_paths_file $reports/place_failing_design.tsv
hook failing_paths

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Sizing and buffering only, so that every register and gate keeps its
# place in the netlist for the equivalence check. The top's free area is
# about three times its cell area, so repair may spend area on paths that
# miss by far (the repair's stock price stops at such paths). Each repair
# aims at a setup margin, which the tree and the routed wires take back.
hook repair_price
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
join_region_groups
detailed_placement
estimate_parasitics -placement

# Buffers that the repair puts over the tiles and macros are legalized up
# to 230 um away, which undoes part of it on the long paths, so the legal
# placement is repaired once more.
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin
join_region_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
set failing_paths_file $reports/place_failing.tsv
hook failing_paths
report_design_area > $reports/place_area.txt

set cells 0
set flops 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "%-20s %.1f" design_wns_ps $design_wns]
puts $summary [format "%-20s %.1f" design_tns_ps $design_tns]
puts $summary [format "%-20s %.1f" setup_wns_ps  [sta::worst_slack -max]]
puts $summary [format "%-20s %.1f" setup_tns_ps  [sta::total_negative_slack -max]]
puts $summary [format "%-20s %.1f" hold_wns_ps   [sta::worst_slack -min]]
puts $summary [format "%-20s %d"   cells         $cells]
puts $summary [format "%-20s %d"   flops         $flops]
puts $summary [format "%-20s %.1f" slvt_pct      [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-20s %s"   area          [string trim [read [open $reports/place_area.txt]]]]
close $summary

source $::env(FLOW_COMMON)/checks.tcl

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v
