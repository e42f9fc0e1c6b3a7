# ============================================================================
# ir.tcl : static drop of a routed block's own grid
# ============================================================================
# Typical corner, extracted wires, the supplies fed over the block's top
# straps. The activity is given at the inputs and propagated through the
# logic; clocks toggle every cycle. This stands in for the workload's
# activity while the testbench cannot run on the layout.

source $::env(FLOW_COMMON)/setup.tcl

read_timing
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_extracted $reports/ir.spef

set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power > $reports/ir_power.txt

set limit $::env(IR_LIMIT_PCT)
set ir_file [open $reports/ir.txt w]
set worst 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
    set supply [expr {$::env(IR_SUPPLY)}]
    set csv [open $reports/ir_$net.csv]
    gets $csv
    set drop 0.0
    while {[gets $csv line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set this [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$this > $drop} { set drop $this }
    }
    close $csv
    set percent [expr {100.0 * $drop / $supply}]
    puts $ir_file [format "%-4s worst drop %.2f mV, %.3f%% (limit %.2f%%)" $net [expr {1000 * $drop}] $percent $limit]
    if {$percent > $worst} { set worst $percent }
}
close $ir_file
if {$worst > $limit} { error [format "static drop %.3f%% over the limit of %.2f%%" $worst $limit] }
