# ============================================================================
# flat_timing.tcl : timing across the tile boundaries, flat
# ============================================================================
# One mode at one corner a session, as the sign-off runs them. The tiles are
# read as their netlists with their own parasitics under each instance, so
# paths through the tile pins are timed from register to register. The worst
# path of the whole design and the worst inside a tile are reported too.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set check   [expr {$corner eq "slow" ? "max" : "min"}]
set tiles   $::env(FLAT_TILES)
# The least slack that passes, in ps: the grade's setup bar at the slow
# corner, the hold bar at the fast one
set bar     $::env(FLAT_BAR_PS)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Paths through the tile pins
# ----------------------------------------------------------------------------
set into {}
set out  {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "input"} {
            if {![string match */clk $name]} { lappend into $pin }
        } else {
            lappend out $pin
        }
    }
}
if {[llength $into] == 0 || [llength $out] == 0} {
    puts "FLAT TIMING FAIL: no pins found on $tiles"
    exit 1
}

# Path ends give times in seconds. Clock insertion is taken from register
# to register paths only, since ports have none. The launching register's
# insertion is the capturing one's plus the path's clock skew.
proc boundary {pins check} {
    set ends [find_timing_paths -path_delay $check -through $pins \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set launch {}
    set capture {}
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {[$end is_check] && ![[$end startpoint] is_top_level_port]} {
            set target [expr {[$end target_clk_delay] * 1e12}]
            lappend launch  [expr {$target + [$end clk_skew] * 1e12}]
            lappend capture $target
        }
    }
    list $worst [llength $ends] $launch $capture
}

proc spread {values} {
    if {[llength $values] == 0} { return [list 0 0 0] }
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

lassign [boundary $into $check] into_slack into_count top_launch tile_capture
lassign [boundary $out  $check] out_slack  out_count  tile_launch top_capture

set misses {}
puts [format "%-6s %-6s %-6s %-14s %8s %12s" mode corner check direction paths "slack (ps)"]
foreach {direction slack count} [list "into tiles" $into_slack $into_count "out of tiles" $out_slack $out_count] {
    if {$count == 0 || $slack eq ""} {
        lappend misses "no timed path $direction"
        puts [format "%-6s %-6s %-6s %-14s %8d %12s" $mode $corner $check $direction $count --]
        continue
    }
    puts [format "%-6s %-6s %-6s %-14s %8d %12.1f" $mode $corner $check $direction $count $slack]
    if {$slack < $bar} { lappend misses [format "%s %s %s slack %.1f ps, under %s ps" $direction $corner $check $slack $bar] }
}

# ----------------------------------------------------------------------------
# Clock insertion at the registers on both sides of the tile pins
# ----------------------------------------------------------------------------
lassign [spread [concat $tile_capture $tile_launch]] tile_min tile_mean tile_max
lassign [spread [concat $top_launch $top_capture]]   top_min  top_mean  top_max
puts [format "clock insertion (ps)   %-14s min %7.1f  mean %7.1f  max %7.1f" "tile registers" $tile_min $tile_mean $tile_max]
puts [format "clock insertion (ps)   %-14s min %7.1f  mean %7.1f  max %7.1f" "top registers" $top_min $top_mean $top_max]
puts [format "skew of tile against top registers: %.1f ps of means, %.1f ps widest" \
    [expr {$tile_mean - $top_mean}] [expr {max(abs($tile_max - $top_min), abs($top_max - $tile_min))}]]
if {!$::clock_tree_built} {
    puts "note: ideal clocks, no clock tree in these netlists"
}

# ----------------------------------------------------------------------------
# Every path, flat: the tiles' inner paths see the clock as the top's tree
# delivers it, which the tile's own sign-off does not
# ----------------------------------------------------------------------------
set inner_slack ""
set inner_end   ""
set whole_slack ""
set whole_end   ""
foreach end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$whole_slack eq "" || $slack < $whole_slack} {
        set whole_slack $slack
        set whole_end   [get_full_name [[$end path] pin]]
    }
}

# From a tile's register to a register of the same tile
set tile_clock_pins {}
set tile_data_pins  {}
foreach pin [all_registers -clock_pins] {
    if {[string match u_tile_* [get_full_name $pin]]} { lappend tile_clock_pins $pin }
}
foreach pin [all_registers -data_pins] {
    if {[string match u_tile_* [get_full_name $pin]]} { lappend tile_data_pins $pin }
}
set inner_count 0
if {[llength $tile_clock_pins] && [llength $tile_data_pins]} {
    set ends [find_timing_paths -path_delay $check -from $tile_clock_pins -to $tile_data_pins \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set name  [get_full_name [[$end path] pin]]
        set start [get_full_name [[$end startpoint] pin]]
        if {![regexp {^(u_tile_[0-9]+)/} $name -> tile] || ![string match "$tile/*" $start]} { continue }
        incr inner_count
        set slack [expr {[$end slack] * 1e12}]
        if {$inner_slack eq "" || $slack < $inner_slack} {
            set inner_slack $slack
            set inner_end   $name
        }
    }
}
if {$whole_slack eq ""} {
    lappend misses "no timed path in the design"
} else {
    puts [format "%-6s %-6s %-6s %-14s %8s %12.1f  %s" $mode $corner $check "every path" -- \
        $whole_slack $whole_end]
    if {$whole_slack < $bar} { lappend misses [format "a path %s %s slack %.1f ps, under %s ps" $corner $check $whole_slack $bar] }
}
if {$inner_slack eq ""} {
    lappend misses "no timed path inside a tile ([llength $tile_data_pins] register inputs found)"
} else {
    puts [format "%-6s %-6s %-6s %-14s %8d %12.1f  %s" $mode $corner $check "inside tiles" $inner_count \
        $inner_slack $inner_end]
    if {$inner_slack < $bar} { lappend misses [format "inside a tile %s %s slack %.1f ps, under %s ps" $corner $check $inner_slack $bar] }
}

set worst [expr {min($into_slack eq "" ? 0 : $into_slack, $out_slack eq "" ? 0 : $out_slack)}]
set summary [format "%s %s %s, grade %s: worst slack %.1f ps across the tile pins (%d paths), %s ps on every path, %s ps inside a tile, bar %s ps, %s" \
    $mode $corner $check $::env(FLAT_GRADE) $worst [expr {$into_count + $out_count}] \
    [expr {$whole_slack eq "" ? "--" : [format %.1f $whole_slack]}] \
    [expr {$inner_slack eq "" ? "--" : [format %.1f $inner_slack]}] $bar $::env(FLAT_SOURCE)]
foreach text $misses { puts "MISS: $text" }
if {[llength $misses]} {
    puts "FLAT TIMING FAIL: $summary"
    exit 1
}
puts "FLAT TIMING PASS: $summary"
