# ============================================================================
# endpoints.tcl : every setup endpoint under a slack, at the slow corner
# ============================================================================
# Reads a routed database, extracts its wires as the flow does, and writes
# one row per endpoint whose setup slack is under ENDPOINT_SLACK_PS: slack,
# clock group, start, end, cell stages and the arrival at the start (ps). The period is the one that WGU_CLK_PERIOD_PS gives the
# constraints. endpoint_classes.py sorts the rows into classes.

source $::env(FLOW_COMMON)/setup.tcl

read_timing
read_db $::env(ENDPOINT_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_extracted $::env(ENDPOINT_SPEF)

# Path properties are in the libraries' time unit, ps.
set limit $::env(ENDPOINT_SLACK_PS)
set out [open $::env(ENDPOINT_TABLE) w]
puts $out [join {slack_ps group start end stages launch_ps} \t]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max $limit] {
    set path   [get_property $end points]
    set start  [get_full_name [get_property [lindex $path 0] pin]]
    set finish [get_full_name [get_property [lindex $path end] pin]]
    # Cell stages: the points that are cell outputs after the launch
    set stages 0
    foreach point [lrange $path 1 end] {
        set pin [get_property $point pin]
        if {![catch {get_property $pin direction} direction] && $direction eq "output"} { incr stages }
    }
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock eq "" ? "--" : [get_full_name $clock]}]
    # Arrival at the start: a register's clock arrival and clock to output
    set launch [get_property [lindex $path 0] arrival]
    puts $out [format "%.1f\t%s\t%s\t%s\t%d\t%.1f" [get_property $end slack] \
        $group $start $finish $stages $launch]
    incr count
}
close $out
puts "endpoints: $count under [expr {$::env(ENDPOINT_SLACK_PS)}] ps written to $::env(ENDPOINT_TABLE)"
