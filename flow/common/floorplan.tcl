# ============================================================================
# floorplan.tcl : outline, pins, taps, power grid and scan flops
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist figures
# ----------------------------------------------------------------------------
set cell_area 0.0
set cells     0
set flops     0
set gates     0
set slvt      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    if {[string match ICG* [$master getName]]} {
        incr gates
    } elseif {[$master isSequential]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set stats [open $reports/synth_stats.txt w]
puts $stats [format "%-16s %d"   cells     $cells]
puts $stats [format "%-16s %d"   flops     $flops]
puts $stats [format "%-16s %d"   clock_gates $gates]
puts $stats [format "%-16s %.1f" area_um2  $cell_area]
puts $stats [format "%-16s %.1f" slvt_pct  [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized for the final utilization: the synthesized cells, the
# extra area of their scan twins, and a share for repair buffers and the
# clock tree. It is then rounded to whole steps, so that the outline is made
# of whole rows and sites and lands on the top's tracks. The nearest step is
# taken, since a width step of 1.728 um rounded up can add 7% to the core,
# which is four points of the final utilization.
set db [ord::get_db]
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_$flavour]
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]]
                                     - [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $stats [format "%-16s %.1f" scan_um2  $scan_area]
close $stats
set core_area [expr {($cell_area * (1.0 + $design_growth) + $scan_area) / $design_utilization}]
set width_steps  [expr {int(round(sqrt($core_area / $design_aspect) / $width_step))}]
set width        [expr {$width_steps * $width_step}]
set height_steps [expr {int(round($width * $design_aspect / $height_step))}]
set height       [expr {$height_steps * $height_step}]
puts [format "outline %.3f x %.3f um for %.1f um2 of cells and %.1f um2 for scan" \
    $width $height $cell_area $scan_area]
if {[info exists frozen_outline]} {
    lassign $frozen_outline width height
    puts [format "outline frozen at %.3f x %.3f um" $width $height]
}

initialize_floorplan -site $core_site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source $pdn_script
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan_swap.tcl
global_connect

report_design_area
write_db $results/2_floorplan.odb
