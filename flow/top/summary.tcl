# ============================================================================
# summary.tcl : timing and area figures of a top level stage
# ============================================================================

proc write_summary {file {extra {}}} {
  set block [ord::get_db_block]
  set cells 0
  set slvt  0
  set area  0.0
  set fixed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch [$master getType] {
      CORE_SPACER   { continue }
      CORE_WELLTAP  { set fixed [expr {$fixed + $size}]; continue }
      BLOCK         { set fixed [expr {$fixed + $size}]; continue }
    }
    if {[string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  set out [open $file w]
  foreach {name value} $extra {
    puts $out [format "%-18s %s" $name $value]
  }
  puts $out [format "%-18s %.1f" setup_wns_ps     [sta::worst_slack -max -corner slow]]
  puts $out [format "%-18s %.1f" setup_tns_ps     [sta::total_negative_slack -max -corner slow]]
  puts $out [format "%-18s %.1f" hold_wns_slow_ps [sta::worst_slack -min -corner slow]]
  puts $out [format "%-18s %.1f" hold_wns_fast_ps [sta::worst_slack -min -corner fast]]
  puts $out [format "%-18s %.1f" hold_tns_fast_ps [sta::total_negative_slack -min -corner fast]]
  puts $out [format "%-18s %d"   cells            $cells]
  puts $out [format "%-18s %.1f" slvt_pct         [expr {100.0 * $slvt / $cells}]]
  puts $out [format "%-18s %.1f" cell_area_um2    $area]
  puts $out [format "%-18s %.1f" utilization_pct  [expr {100.0 * ($area + $fixed) / $core_area}]]
  close $out
}
