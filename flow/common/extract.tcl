# ============================================================================
# extract.tcl : parasitics of a routed level, as sign-off extracts
# ============================================================================
# Runs in OpenROAD on the level's DEF. The technology LEF gives the cut
# layers no resistance, so they take the via values of the platform's
# setRC.tcl (kohm there, ohm here) before extraction.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $file
if {!$vias} { error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }
puts "via resistance set on $vias cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
