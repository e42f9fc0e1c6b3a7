# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================
# Targets come from the environment (the make files state the specification's
# numbers); the flow's settings and the placed database are checked against
# them. A target that is not given is not checked. Every miss is printed,
# and the script ends in an error if any.

set level_settings $::env(LEVEL_SETTINGS)
source $level_settings
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set scale  [expr {double([$tech getDbUnitsPerMicron])}]
set misses {}
set notes  {}

proc miss {text} { lappend ::misses $text }
proc note {text} { lappend ::notes  $text }
proc um {value}  { expr {$value / $::scale} }
proc target {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
proc level_of {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
note [format "outline %.3f x %.3f um" $width $height]

set aspect [target CHECK_ASPECT]
if {$aspect ne "" && abs($height / $width - $aspect) > 0.01 * $aspect} {
    miss [format "outline height over width is %.3f, target %s" [expr {$height / $width}] $aspect]
}
foreach {size step what} [list $width 0.054 "width in sites" $height 0.270 "height in rows"] {
    if {abs($size / $step - round($size / $step)) > 1e-6} { miss "$what is not whole: $size um" }
}
set x_step [target CHECK_X_STEP]
if {$x_step ne "" && abs($width / $x_step - round($width / $x_step)) > 1e-6} {
    miss "width $width um is not a multiple of $x_step um"
}

set cell_area 0.0
set unplaced  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { miss "$unplaced cells are not placed" }
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
note [format "utilization %.1f%%" [expr {100 * $utilization}]]
set limit [target CHECK_UTILIZATION]
if {$limit ne "" && $utilization > $limit} {
    miss [format "utilization %.1f%% over the target %.1f%%" [expr {100 * $utilization}] [expr {100 * $limit}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set edge       [target CHECK_PIN_EDGE]
set pin_layers [target CHECK_PIN_LAYERS]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {![llength $boxes]} { miss "pin [$bterm getName] has no shape"; continue }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$pin_layers ne "" && $layer ni $pin_layers} { miss "pin [$bterm getName] is on $layer" }
    set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
                    [$box xMin] == [$die xMin] ? "west"  : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {$edge ne "" && $side ne $edge} { miss "pin [$bterm getName] is on the $side edge" }
    lappend pins [list [$box xMin] [$bterm getName]]
}

# Pin order as committed, west to east
set order_file [target CHECK_PIN_ORDER]
if {$order_file ne ""} {
    set expected {}
    set order [open $order_file]
    foreach line [split [read $order] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
            set step [expr {$first > $last ? -1 : 1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend expected "$name\[$bit\]" }
        } else {
            lappend expected $line
        }
    }
    close $order
    set found [lmap pin [lsort -integer -index 0 $pins] { lindex $pin 1 }]
    if {$found ne $expected} { miss "pins do not follow the order in $order_file" }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [target CHECK_TOP_LAYER]
set top_supply_layer [target CHECK_TOP_SUPPLY_LAYER]
if {$top_layer ne ""} {
    foreach setting [list $signal_layers $clock_layers] {
        set highest [lindex [split $setting -] end]
        if {[level_of $highest] > [level_of $top_layer]} { miss "routing layers $setting reach above $top_layer" }
    }
    foreach pin $pins {
        set bterm [$block findBTerm [lindex $pin 1]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > [level_of $top_layer]} { miss "pin [lindex $pin 1] lies above $top_layer" }
            }
        }
    }
}
if {$top_supply_layer ne ""} {
    set highest 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    if {$highest == 0} { miss "no power grid" }
    if {$highest > [level_of $top_supply_layer]} { miss "power grid reaches above $top_supply_layer" }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN pins, past
# any buffers and inverters, to its scan_out port.
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                foreach next [chain_next [$output getNet]] { lappend found $next }
            }
        }
    }
    return $found
}
proc chain_ends_at {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [chain_ends_at [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}

set chains     [target CHECK_SCAN_CHAINS]
set max_length [target CHECK_SCAN_MAX_LENGTH]
set chained    {}
if {$chains ne ""} {
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { incr flops; continue }
        if {![[$inst getMaster] isSequential] || [string match ICG* $master]} continue
        # Spare flops sit in no chain
        set excluded [string match ${spare_prefix}_* [$inst getName]]
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { miss "flop [$inst getName] ($master) is no scan flop" }
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port_in [$block findBTerm "scan_in\[$chain\]"]
        if {$port_in eq "NULL"} { miss "no port scan_in\[$chain\]"; continue }
        set net [$port_in getNet]
        set length 0
        while {$net ne "NULL" && ![chain_ends_at $net "scan_out\[$chain\]"]} {
            set next [lsearch -all -inline -index 0 [chain_next $net] flop]
            if {[llength $next] != 1} { miss "chain $chain breaks after $length flops ([llength $next] next flops)"; break }
            set inst [lindex $next 0 1]
            if {[dict exists $chained [$inst getName]]} { miss "chain $chain loops at [$inst getName]"; break }
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        note "chain $chain: $length flops"
        if {$max_length ne "" && $length > $max_length} { miss "chain $chain holds $length flops, over $max_length" }
        if {$length == 0} { miss "chain $chain is empty" }
    }
    if {[dict size $chained] != $flops} { miss "[expr {$flops - [dict size $chained]}] of $flops scan flops are on no chain" }
}

# ----------------------------------------------------------------------------
# Keep-out, macro orientations and channels
# ----------------------------------------------------------------------------
proc overlaps {box x0 y0 x1 y1} {
    expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 &&
          [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}

# Nothing at all in the keep-out: no cell, macro, pin, wire or via.
set keepout [target CHECK_KEEPOUT]
if {$keepout ne ""} {
    lassign $keepout x0 y0 x1 y1
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { miss "instance [$inst getName] lies in the keep-out" }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps $box $x0 $y0 $x1 $y1]} { miss "pin [$bterm getName] lies in the keep-out" }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $x0 $y0 $x1 $y1]} { miss "a wire of [$net getName] lies in the keep-out"; break }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [overlaps [$wire getBBox] $x0 $y0 $x1 $y1]} {
            miss "the route of [$net getName] enters the keep-out"
        }
    }
}

# Orientations, as instance pattern and allowed orientations
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach rule [target CHECK_MACRO_ORIENTS] {
    lassign [split $rule =] pattern allowed
    set matched 0
    foreach inst $macros {
        if {![string match $pattern [$inst getName]]} continue
        incr matched
        if {[$inst getOrient] ni [split $allowed ,]} {
            miss "macro [$inst getName] is [$inst getOrient], not $allowed"
        }
    }
    if {!$matched} { miss "no macro matches $pattern" }
}

# Channels: the gap from each macro of CHECK_CHANNEL_MACROS to its nearest
# such neighbour in the same row, and to the band's edge where it faces it.
set channel_max [target CHECK_CHANNEL_MAX]
if {$channel_max ne ""} {
    set channel_macros {}
    foreach inst $macros {
        if {[string match [target CHECK_CHANNEL_MACROS *] [$inst getName]]} { lappend channel_macros $inst }
    }
    if {![llength $channel_macros]} { miss "no macro for the channel check" }
    foreach inst $channel_macros {
        set box [$inst getBBox]
        set nearest ""
        foreach other $channel_macros {
            set next [$other getBBox]
            if {[$next xMin] < [$box xMax]} continue
            set shared [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
            if {$shared < 0.5 * min([$box dy], [$next dy])} continue
            set gap [um [expr {[$next xMin] - [$box xMax]}]]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap [$other getName]] }
        }
        if {$nearest ne "" && [lindex $nearest 0] > $channel_max} {
            miss [format "channel of %.2f um between %s and %s" [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
        }
    }
    # The band is the box around the macros of CHECK_BAND_MACROS, found in
    # the database.
    set band_pattern [target CHECK_BAND_MACROS]
    if {$band_pattern ne ""} {
        set band {}
        foreach inst $macros {
            if {![string match $band_pattern [$inst getName]]} continue
            set box [$inst getBBox]
            if {![llength $band]} {
                set band [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            } else {
                lassign $band bx0 by0 bx1 by1
                set band [list [expr {min($bx0, [um [$box xMin]])}] [expr {min($by0, [um [$box yMin]])}] \
                               [expr {max($bx1, [um [$box xMax]])}] [expr {max($by1, [um [$box yMax]])}]]
            }
        }
        if {![llength $band]} { miss "no macro matches the band's pattern $band_pattern" }
        lassign [concat $band {0 0 0 0}] bx0 by0 bx1 by1
        note [format "band %.3f %.3f %.3f %.3f" $bx0 $by0 $bx1 $by1]
        foreach inst $channel_macros {
            set box [$inst getBBox]
            if {[um [$box xMax]] <= $bx0 || [um [$box xMin]] >= $bx1} continue
            if {[um [$box yMin]] >= $by1} {
                set gap [expr {[um [$box yMin]] - $by1}]
            } elseif {[um [$box yMax]] <= $by0} {
                set gap [expr {$by0 - [um [$box yMax]]}]
            } else {
                continue
            }
            if {$gap > $channel_max} { miss [format "channel of %.2f um between %s and the band" $gap [$inst getName]] }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text $notes  { puts "  $text" }
foreach text $misses { puts "MISS: $text" }
if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAIL: [llength $misses] misses in $::env(CHECK_DB)"
    exit 1
}
puts "FLOORPLAN CHECK PASS: $::env(CHECK_DB)"
