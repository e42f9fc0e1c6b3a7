# ============================================================================
# utilization.tcl : tile utilization against its target
# ============================================================================
# Utilization counts cells, taps and macros over the core, without fill and
# decap cells, as the sign-off report does.

set target    $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)

read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
    incr cells
}
if {$cells == 0 || $core_area <= 0} {
    puts "UTILIZATION FAIL: no cells or no core in $::env(UTILIZATION_DB)"
    exit 1
}

set utilization [expr {100.0 * $cell_area / $core_area}]
set low  [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set summary [format "%s %.1f%% (%.0f of %.0f um2, %d cells), target %.0f%% +/- %.0f points, %s" \
    [$block getName] $utilization $cell_area $core_area $cells $target $tolerance $::env(UTILIZATION_DB)]
if {$utilization < $low || $utilization > $high} {
    puts "UTILIZATION FAIL: $summary"
    exit 1
}
puts "UTILIZATION PASS: $summary"
