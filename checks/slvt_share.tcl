# ============================================================================
# slvt_share.tcl : share of SLVT cells at one level
# ============================================================================
# Cells are the standard cells of the level itself: taps, fill and decap
# cells, buffer macros and hardened tiles are not counted.

set limit $::env(SLVT_LIMIT)

read_db $::env(SLVT_DB)
set block [ord::get_db_block]

set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        puts "SLVT SHARE FAIL: cannot tell the threshold of [$master getName]"
        exit 1
    }
    dict incr counts $flavour
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    puts "SLVT SHARE FAIL: no standard cells in $::env(SLVT_DB)"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set summary [format "%s %.1f%% SLVT (%d of %d cells, LVT %d, RVT %d), limit %.0f%%, %s" \
    [$block getName] $share [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] \
    $limit $::env(SLVT_DB)]
if {$share > $limit} {
    puts "SLVT SHARE FAIL: $summary"
    exit 1
}
puts "SLVT SHARE PASS: $summary"
