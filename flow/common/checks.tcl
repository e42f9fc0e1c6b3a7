# ============================================================================
# checks.tcl : constraint, supply and placement checks of a stage
# ============================================================================

set faults {}

# Every endpoint timed, every register clocked, no loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    lappend faults "constraints leave endpoints, clocks or loops unchecked"
}

# Every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend faults "$open_supplies supply pins are unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "power grid $net: $message" }
}

# Macros fixed, inside the die and apart
set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend faults "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

foreach fault $faults { puts "FAULT: $fault" }
if {[llength $faults]} { error "[llength $faults] checks failed" }
