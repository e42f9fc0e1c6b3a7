# ============================================================================
# clock_tree.tcl : clock tree cells, depth, wire and sinks
# ============================================================================

set clock_name [expr {[info exists ::env(CLOCK_TREE_CLOCK)] ? $::env(CLOCK_TREE_CLOCK) : "clk"}]

# Database or DEF
if {[info exists ::env(CLOCK_TREE_DB)]} {
    read_db $::env(CLOCK_TREE_DB)
} else {
    foreach lef $::env(CLOCK_TREE_LEFS) { read_lef $lef }
    read_def $::env(CLOCK_TREE_DEF)
}
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]

set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "CLOCK TREE FAIL: no connected port $clock_name in [$block getName]"
    exit 1
}

# ----------------------------------------------------------------------------
# Walk from the port to the sinks
# ----------------------------------------------------------------------------
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc signal_pins {master direction} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { incr count }
    }
    return $count
}

array set count {buffers 0 inverters 0 gates 0 registers 0 macros 0 other 0}
set clock_nets {}
set depths {}
set gate_depths {}
set others {}
set queue [list [list [$port getNet] 0 0]]
array set seen [list [[$port getNet] getName] 1]
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth gated
    set queue [lrange $queue 1 end]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        set next   {}
        if {[string match ICG* $name]} {
            incr count(gates)
            set next [list [expr {$depth + 1}] [expr {$gated + 1}]]
        } elseif {[$master getType] eq "BLOCK"} {
            incr count(macros)
            lappend depths $depth
            lappend gate_depths $gated
        } elseif {[signal_pins $master INPUT] == 1 && [signal_pins $master OUTPUT] == 1} {
            if {[string match INV* $name] || [string match CKINV* $name]} {
                incr count(inverters)
            } else {
                incr count(buffers)
            }
            set next [list [expr {$depth + 1}] $gated]
        } elseif {[$mterm getName] eq "CLK" && [regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
            incr count(registers)
            lappend depths $depth
            lappend gate_depths $gated
        } else {
            incr count(other)
            lappend others "[$inst getName]/[$mterm getName]"
        }
        if {$next eq ""} continue
        foreach out [output_nets $inst] {
            if {[info exists seen([$out getName])]} continue
            set seen([$out getName]) 1
            lappend queue [list $out {*}$next]
        }
    }
}

# ----------------------------------------------------------------------------
# Routed wire by layer
# ----------------------------------------------------------------------------
array set layer_length {}
set routed 0.0
set unrouted 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    # Some database builds hand back the length as a pointer; the layer sum then stands alone.
    set length [$wire getLength]
    if {[string is double -strict $length]} {
        set routed [expr {$routed + $length / $scale}]
    } else {
        set routed NaN
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            # A segment's box runs half a width past each end point.
            set length [expr {(max($dx, $dy) - min($dx, $dy)) / $scale}]
            set layer [[$shape getTechLayer] getName]
            if {![info exists layer_length($layer)]} { set layer_length($layer) 0.0 }
            set layer_length($layer) [expr {$layer_length($layer) + $length}]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc histogram {values} {
    array set bins {}
    foreach value $values { incr bins($value) }
    set parts {}
    foreach key [lsort -integer [array names bins]] { lappend parts "$key:$bins($key)" }
    return [join $parts " "]
}

set sinks [expr {$count(registers) + $count(macros)}]
if {$sinks == 0} {
    puts "CLOCK TREE FAIL: no sinks behind $clock_name in [$block getName]"
    exit 1
}
set name_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]

puts "Clock tree of $clock_name in [$block getName]"
puts ""
puts [format "%-34s %10s" "item" "value"]
puts [format "%-34s %10d" "buffers" $count(buffers)]
puts [format "%-34s %10d" "inverters" $count(inverters)]
puts [format "%-34s %10d" "clock gates" $count(gates)]
puts [format "%-34s %10d" "cells named clkbuf_*" $name_count]
puts [format "%-34s %10d" "register clock pins" $count(registers)]
puts [format "%-34s %10d" "macro and block clock pins" $count(macros)]
puts [format "%-34s %10d" "sinks" $sinks]
puts [format "%-34s %10d" "other loads" $count(other)]
puts [format "%-34s %10d" "clock nets" [llength $clock_nets]]
puts [format "%-34s %10d" "clock nets without wire" $unrouted]
set buffer_depths [lmap depth $depths gated $gate_depths {expr {$depth - $gated}}]
puts [format "%-34s %10d" "cell levels to a sink, max" [tcl::mathfunc::max {*}$depths]]
puts [format "%-34s %10d" "cell levels to a sink, min" [tcl::mathfunc::min {*}$depths]]
puts [format "%-34s %10d" "cell levels to a sink, median" [median $depths]]
puts [format "%-34s %10d" "buffer levels to a sink, max" [tcl::mathfunc::max {*}$buffer_depths]]
puts [format "%-34s %10d" "buffer levels to a sink, median" [median $buffer_depths]]
puts [format "%-34s %10d" "clock gates to a sink, max" [tcl::mathfunc::max {*}$gate_depths]]
puts [format "%-34s %10s" "routed wire um, database" [expr {$routed eq "NaN" ? "-" : [format %.1f $routed]}]]
set summed 0.0
foreach layer [lsort -dictionary [array names layer_length]] {
    puts [format "%-34s %10.1f" "routed wire um, $layer" $layer_length($layer)]
    set summed [expr {$summed + $layer_length($layer)}]
}
puts [format "%-34s %10.1f" "routed wire um, sum of layers" $summed]
puts ""
puts "cell levels:sinks [histogram $depths]"
puts "buffer levels:sinks [histogram $buffer_depths]"
foreach load [lrange $others 0 19] { puts "other load $load" }
if {$count(other) > 0 || $unrouted > 0} {
    puts "CLOCK TREE FAIL: $count(other) loads of unknown kind, $unrouted nets without wire"
    exit 1
}
puts "CLOCK TREE DONE"
