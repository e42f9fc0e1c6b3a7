# ============================================================================
# export.tcl : netlist and estimated parasitics of a database
# ============================================================================
# The estimate stands in for the extracted SPEF until sign-off has run.

foreach lib $::env(EXPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(EXPORT_DB)
write_verilog $::env(EXPORT_NETLIST)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
foreach file [list $::env(EXPORT_NETLIST) $::env(EXPORT_SPEF)] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "EXPORT FAIL: $file was not written from $::env(EXPORT_DB)"
        exit 1
    }
}
