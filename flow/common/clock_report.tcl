# ============================================================================
# clock_report.tcl : insertion delay and skew of the built tree
# ============================================================================
# The arrival of the rising clock edge at every register clock pin, midway
# between its early and late figure, at each corner. Clock gates are left
# out, as the sign-off's port budgets leave them out.

set clock_file [open $reports/clock_tree.txt w]
puts $clock_file [format "%-8s %6s %9s %9s %9s %9s" corner sinks min_ps mean_ps max_ps spread_ps]
foreach corner {slow fast} {
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        } else {
            error "clock_report: no rising clock arrival at [get_full_name $pin]"
        }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $clock_file [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f" $corner [llength $arrivals] \
        [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $clock_file

report_clock_latency -digits 1 >> $reports/clock_tree.txt
report_clock_skew -setup -digits 1 >> $reports/clock_tree.txt
report_clock_skew -hold -digits 1 >> $reports/clock_tree.txt
