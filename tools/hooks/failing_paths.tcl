# ============================================================================
# failing_paths.tcl : failing endpoints by cause
# ============================================================================

# One row per failing register, telling logic, wire or skew as the cause.
report_failing_paths -format tsv -file $::failing_paths_file
