# ============================================================================
# pins.tcl : pins in the committed order along one edge
# ============================================================================
# Pins sit on a slot pitch that is a whole number of M3 and M5 tracks, on the
# two layers in turn. Slots over the power grid's straps and via stacks are
# skipped, and the run of slots is centred on the edge.

set pin_bits {}
set order [open $pin_order_file]
foreach line [split [read $order] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend pin_bits "$name\[$bit\]"
        }
    } else {
        lappend pin_bits $line
    }
}
close $order

# Every port of the design must be in the order, once.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
foreach port $ports {
    if {[lsearch -exact $pin_bits $port] < 0} { error "pin order lacks port $port" }
}
foreach bit $pin_bits {
    if {[lsearch -exact $ports $bit] < 0} { error "pin order names $bit, which is no port" }
}
if {[llength [lsort -unique $pin_bits]] != [llength $pin_bits]} { error "pin order names a port twice" }

# Blocked stretches of the edge
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[um [$box yMin]] > $pin_depth + $pin_clearance} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] < 3} continue
            lappend blocked [list [expr {[um [$box xMin]] - $pin_clearance}] [expr {[um [$box xMax]] + $pin_clearance}]]
        }
    }
}

# Free slots
set die_width [um [[$block getDieArea] dx]]
set free {}
for {set slot 1} {($slot + 1) * $pin_pitch < $die_width} {incr slot} {
    set layer  [lindex $pin_layers [expr {$slot % 2}]]
    set offset [dict get $pin_track_offsets $layer]
    set x [expr {$slot * $pin_pitch + $offset}]
    set half [expr {[dict get $pin_widths $layer] / 2.0}]
    set clear 1
    foreach span $blocked {
        if {$x + $half > [lindex $span 0] && $x - $half < [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend free [list $x $layer] }
}
set count [llength $pin_bits]
if {[llength $free] < $count} { error "edge has [llength $free] free pin slots for $count pins" }

# Centred run of slots
set best_start 0
set best_gap   $die_width
for {set start 0} {$start + $count <= [llength $free]} {incr start} {
    set middle [expr {([lindex $free $start 0] + [lindex $free [expr {$start + $count - 1}] 0]) / 2.0}]
    set gap [expr {abs($middle - $die_width / 2.0)}]
    if {$gap < $best_gap} { set best_gap $gap; set best_start $start }
}

set y [expr {$pin_edge eq "south" ? $pin_depth / 2.0 : [um [[$block getDieArea] dy]] - $pin_depth / 2.0}]
set placed [open $reports/pins.txt w]
foreach bit $pin_bits slot [lrange $free $best_start [expr {$best_start + $count - 1}]] {
    lassign $slot x layer
    place_pin -pin_name $bit -layer $layer -location [list $x $y] \
        -pin_size [list [dict get $pin_widths $layer] $pin_depth]
    puts $placed [format "%-16s %-3s %9.3f %9.3f" $bit $layer $x $y]
}
close $placed
