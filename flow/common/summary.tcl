# ============================================================================
# summary.tcl : timing and area figures of a stage
# ============================================================================

proc write_summary {file} {
    set block [ord::get_db_block]
    set cells 0
    set slvt  0
    set area  0.0
    set taps  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $cell_area}]
            continue
        }
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    set out [open $file w]
    puts $out [format "%-18s %.1f" setup_wns_ps      [worst_slack -max -corner slow]]
    puts $out [format "%-18s %.1f" setup_tns_ps      [total_negative_slack -max -corner slow]]
    puts $out [format "%-18s %.1f" hold_wns_slow_ps  [worst_slack -min -corner slow]]
    puts $out [format "%-18s %.1f" hold_wns_fast_ps  [worst_slack -min -corner fast]]
    puts $out [format "%-18s %.1f" hold_tns_fast_ps  [total_negative_slack -min -corner fast]]
    puts $out [format "%-18s %d"   cells             $cells]
    puts $out [format "%-18s %.1f" slvt_pct          [expr {100.0 * $slvt / $cells}]]
    puts $out [format "%-18s %.1f" cell_area_um2     $area]
    puts $out [format "%-18s %.1f" utilization_pct   [expr {100.0 * ($area + $taps) / $core_area}]]
    close $out
}
