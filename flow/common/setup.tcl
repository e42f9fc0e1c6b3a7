# ============================================================================
# setup.tcl : common start of every layout stage
# ============================================================================

set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $results $reports

source $::env(LEVEL_SETTINGS)

# Tool-specific settings live in hook files outside the flow.
proc hook {name} {
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {![file exists $file]} {
        error "no hook $name ($file)"
    }
    uplevel #0 [list source $file]
}

proc read_physical {} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}

proc read_timing {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc read_libraries {} {
    read_physical
    read_timing
}

# Slow and fast corners in one session, for the stages that repair hold.
proc read_corners {} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

# The flow leaves scan enable free, so that shift paths get hold repair.
proc read_constraints {} {
    set ::free_scan_enable 1
    read_sdc $::env(SDC_FILE)
    set_dont_use $::env(DONT_USE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    hook after_constraints
}

# Extracted wires reach the timer through a SPEF file.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
