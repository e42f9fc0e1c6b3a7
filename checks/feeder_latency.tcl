# ============================================================================
# feeder_latency.tcl : register stages from buffer read to tiles
# ============================================================================
# The buffer macro registers its address, so its read is one stage. Inside
# the tile, the operand pins go straight to the operand register, which its
# timing view hides, so that register is added as one more stage.

set macro_master $::env(LATENCY_MACRO)
set tile_master  $::env(LATENCY_TILE)
set limit        $::env(LATENCY_LIMIT)
set planned      $::env(LATENCY_PLAN)
set depth_cap    [expr {$limit + 8}]

read_db $::env(LATENCY_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stage count of the RTL's own assertions
# ----------------------------------------------------------------------------
set rtl [open $::env(LATENCY_RTL)]
set rtl_text [read $rtl]
close $rtl
if {![regexp {READ_TO_TILE_REGISTER\s*=\s*(\d+)} $rtl_text -> rtl_stages]} {
    puts "FEEDER LATENCY FAIL: no READ_TO_TILE_REGISTER in $::env(LATENCY_RTL)"
    exit 1
}

# ----------------------------------------------------------------------------
# Read data nets of the buffer macros
# ----------------------------------------------------------------------------
set level {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    incr macros
    foreach iterm [$inst getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend level [$iterm getNet]
        }
    }
}
if {$macros == 0 || [llength $level] == 0} {
    puts "FEEDER LATENCY FAIL: no connected rd_out pins of $macro_master in $::env(LATENCY_DB)"
    exit 1
}

# ----------------------------------------------------------------------------
# Breadth-first walk, one register stage a level
# ----------------------------------------------------------------------------
# Each net keeps the fewest register stages from any read port, so hold loops
# through a register's own enable do not add stages. Only D pins are
# followed into a flop, which leaves out the scan chains.
set seen [dict create]
set arrivals [dict create]
for {set depth 0} {$depth <= $depth_cap && [llength $level]} {incr depth} {
    set next {}
    while {[llength $level]} {
        set net [lindex $level end]
        set level [lrange $level 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net $depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master getName] eq $tile_master} {
                if {[regexp {^(act_data|grad_data)} $pin]} {
                    set key [list [$inst getName] [string range $pin 0 [expr {[string first "\[" $pin] - 1}]]]
                    dict set arrivals $key $pin $depth
                }
                continue
            }
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {$pin ne "D"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend level [$output getNet] }
            }
        }
    }
    set level $next
}

# ----------------------------------------------------------------------------
# Report by tile and operand
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles [$inst getName] }
}
if {[llength $tiles] == 0} {
    puts "FEEDER LATENCY FAIL: no instance of $tile_master"
    exit 1
}

# Inputs that feed a net: ports and macro outputs, through the data pins of
# any number of registers. A pin fed by none of them carries a constant.
proc sources {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} { lappend found [[lindex [$net getBTerms] 0] getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            set sequential [[$inst getMaster] isSequential]
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {$sequential && [[$input getMTerm] getName] ne "D"} continue
                lappend queue [$input getNet]
            }
        }
    }
    return $found
}

set misses {}
set constants {}
set worst 0
set best 1000
puts [format "%-10s %-10s %5s %15s %7s" tile operand pins "top registers" cycles]
foreach tile [lsort $tiles] {
    foreach operand {act_data grad_data} {
        set key [list $tile $operand]
        set bus_width 0
        foreach iterm [[$block findInst $tile] getITerms] {
            if {[string match "$operand\\\[*" [[$iterm getMTerm] getName]]} { incr bus_width }
        }
        if {![dict exists $arrivals $key]} {
            lappend misses "$tile $operand is not reached from any buffer read"
            continue
        }
        set depths [dict values [dict get $arrivals $key]]
        if {[llength $depths] != $bus_width} {
            set missing {}
            for {set bit 0} {$bit < $bus_width} {incr bit} {
                set pin "$operand\[$bit\]"
                if {[dict exists $arrivals $key $pin]} continue
                set net [[[$block findInst $tile] findITerm $pin] getNet]
                if {$net eq "NULL" || [llength [sources $net]]} {
                    lappend missing $bit
                } else {
                    lappend constants "$tile/$pin"
                }
            }
            if {[llength $missing]} {
                lappend misses "$tile $operand: bits [join $missing {, }] are not reached from a buffer read"
            }
        }
        set low  [tcl::mathfunc::min {*}$depths]
        set high [tcl::mathfunc::max {*}$depths]
        set cycles_low  [expr {$low + 2}]
        set cycles_high [expr {$high + 2}]
        set worst [expr {max($worst, $cycles_high)}]
        set best  [expr {min($best, $cycles_low)}]
        set registers [expr {$low == $high ? $low : "$low-$high"}]
        set cycles    [expr {$low == $high ? $cycles_low : "$cycles_low-$cycles_high"}]
        puts [format "%-10s %-10s %5d %15s %7s" $tile $operand [llength $depths] $registers $cycles]
    }
}

# The pipeline's lanes must all see the same depth, or blocks are torn.
if {$best != $worst} {
    lappend misses "depths differ across tiles or operands: $best to $worst cycles"
}
if {$worst > $limit} {
    lappend misses "$worst cycles, over the limit of $limit"
}
if {$worst != $rtl_stages} {
    lappend misses "$worst cycles in the netlist, $rtl_stages in the RTL's assertions"
}

if {[llength $constants]} {
    puts "constant pins, left out: [llength $constants] ([join [lrange $constants 0 3] {, }] ...)"
}
foreach text $misses { puts "MISS: $text" }
set summary "$worst cycles from buffer read to tile operand register (limit $limit, plan $planned, RTL assertions $rtl_stages), $::env(LATENCY_DB)"
if {[llength $misses]} {
    puts "FEEDER LATENCY FAIL: $summary"
    exit 1
}
puts "FEEDER LATENCY PASS: $summary"
