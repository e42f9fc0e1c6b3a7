# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================
# Each clock domain is cut into strips of equal flop count, one chain a strip.
# A chain runs from the scan pins' edge (scan_edge, south or north) along
# the west half of its strip and comes back along the east half, so both of
# its ends lie at that edge.

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} { set source [$inst getFirstInput] }
        if {$source eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

# Removes logic that only drove a port before the port was rewired.
proc prune {block net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { prune $block $input }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "[$inst getName] has no clock from a port" }
    dict lappend domains $root [list {*}[centre $inst] $inst]
}
foreach root [dict keys $domains] {
    if {![dict exists $scan_domains $root]} { error "scan flops on clock $root, which has no chains" }
}

if {![info exists scan_edge]} { set scan_edge south }
set away   [expr {$scan_edge eq "south" ? "-increasing" : "-decreasing"}]
set toward [expr {$scan_edge eq "south" ? "-decreasing" : "-increasing"}]

set chain_file  [open $reports/scan_chains.txt w]
set order_file  [open $results/scan_chains.tsv w]
set chain 0
dict for {root count} $scan_domains {
    if {![dict exists $domains $root]} { error "no scan flops on clock $root" }
    set flops [lsort -integer -index 0 [dict get $domains $root]]
    set total [llength $flops]

    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set out  [lsort -integer {*}$away -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set back [lsort -integer {*}$toward -index 1 [lrange $members $half end]]
        set path [concat $out $back]
        if {[llength $path] > $scan_max_length} {
            error "chain $chain holds [llength $path] flops, over $scan_max_length"
        }

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        foreach entry $path {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
                $output connect $net
            }
            puts $order_file "$chain\t$position\t[$inst getName]"
            incr position
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {$old ne "NULL"} { prune $block $old }

        puts $chain_file [format "%-3d %-8s %5d  scan_in\[%d\] -> scan_out\[%d\]" \
            $chain $root [llength $path] $chain $chain]
        incr chain
    }
}
close $chain_file
close $order_file
