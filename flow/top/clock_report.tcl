# ============================================================================
# clock_report.tcl : insertion delay and skew across tiles and macros
# ============================================================================
# Each sink's figure is the rising edge's arrival, midway between its early
# and late value. A tile's clock pin counts with the tile's own insertion
# delay from its timing view, so the tile row stands for its registers.

# The tile's view gives its insertion delay as a table over the clock pin's
# slew (max_clock_tree_path, late, and min_clock_tree_path, early); the
# rising edge's two values are taken midway at the pin's own slew.
proc tile_insertion {lib slew} {
  set text [read [set file [open $lib]]]
  close $file
  set delays {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \u007b\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "clock_report: no ${kind}_clock_tree_path in $lib"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend delays [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] \
      {lu_table_template\(TEMPLATE\) \u007b[^\u007d]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock_report: no index of $template in $lib"
    }
    set index [split $index ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set delay [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
  if {![regexp {\((cfg_clk|clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "clock_report: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
set groups [dict create registers {} cfg_registers {} port_registers {} macros {} tiles {}]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} continue
  if {$cell eq "fakeram_256x128"} {
    dict lappend groups macros $pin
  } elseif {$cell eq "wgu_tile"} {
    dict lappend groups tiles $pin
  } else {
    dict lappend groups registers $pin
  }
}
foreach pin [all_registers -rise_clock cfg_clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} { dict lappend groups cfg_registers $pin }
}

# Registers on the data ports' paths; resets and scan reach every register
# and are left out.
set data_inputs  [get_ports {s_act_* s_grad_* m_res_tready s_axil_*}]
set data_outputs [get_ports {s_act_tready s_grad_tready m_res_tdata* m_res_tvalid m_res_tlast s_axil_* irq}]
set port_cells [concat \
  [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to $data_outputs -startpoints_only -only_cells]]
foreach inst [lsort -unique [lmap cell $port_cells { get_full_name $cell }]] {
  if {$inst eq ""} continue
  set cell [get_property [get_cells $inst] ref_name]
  if {[string match ICG* $cell] || $cell in {fakeram_256x128 wgu_tile}} continue
  set pin [get_pins -quiet $inst/CLK]
  if {$pin ne ""} { dict lappend groups port_registers $pin }
}

# ----------------------------------------------------------------------------
# Arrivals by corner
# ----------------------------------------------------------------------------
set tile_libs [dict create \
  slow [lsearch -inline -glob $::env(LIB_FILES) *wgu_tile*] \
  fast [lsearch -inline -glob $::env(FAST_LIB_FILES) *wgu_tile*]]

set clock_file [open $reports/clock_tree.txt w]
puts $clock_file [format "%-6s %-15s %6s %9s %9s %9s %9s" corner group sinks min_ps mean_ps max_ps spread_ps]
foreach corner {slow fast} {
  set tile_lib [dict get $tile_libs $corner]
  set inside_all {}
  set clk_all {}
  dict for {group pins} $groups {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      if {$group eq "tiles"} {
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 [get_full_name $pin]]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          error "clock_report: no rising slew at [get_full_name $pin]"
        }
        set slew [expr {max($early, $late)}]
        set inside [tile_insertion $tile_lib $slew]
        lappend inside_all $inside
        set arrival [expr {$arrival + $inside}]
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} { error "clock_report: no sinks in group $group" }
    if {$group in {registers macros tiles}} { lappend clk_all {*}$arrivals }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $corner $group $mean
    puts $clock_file [format "%-6s %-15s %6d %9.1f %9.1f %9.1f %9.1f" $corner $group [llength $arrivals] \
      [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  set clk_all [lsort -real $clk_all]
  puts $clock_file [format "%-6s %-15s %6d %9.1f %9s %9.1f %9.1f" $corner clk_sinks [llength $clk_all] \
    [lindex $clk_all 0] - [lindex $clk_all end] [expr {[lindex $clk_all end] - [lindex $clk_all 0]}]]
  puts $clock_file [format "%-6s tile insertion delay from its view %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$inside_all] [tcl::mathfunc::max {*}$inside_all]]
}
puts $clock_file ""
close $clock_file

report_clock_latency -include_internal_latency -digits 1 >> $reports/clock_tree.txt
report_clock_skew -setup -include_internal_latency -digits 1 >> $reports/clock_tree.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $reports/clock_tree.txt
