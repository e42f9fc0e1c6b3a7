# ============================================================================
# views.tcl : timing view of the routed top at one corner
# ============================================================================
# One corner a session, as for the tile, because with several corners loaded
# every view takes the slow clock-to-output.

source $::env(FLOW_COMMON)/setup.tcl

read_timing
read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------
# A timing model counts an input's driving cell into every arc, and the top's
# constraints set one on every input. They are read from a copy without the
# set_driving_cell commands, since the constraints themselves are an input of
# every layout stage and stay as they are.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file

set kept {}
set command {}
set dropped 0
foreach line $lines {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    append kept $command
  }
  set command {}
}
if {!$dropped} { error "no set_driving_cell in $::env(SDC_FILE)" }

set copy [file join $::env(VIEW_WORK) $::env(VIEW_NAME).sdc]
file mkdir $::env(VIEW_WORK)
set file [open $copy w]
puts -nonewline $file $kept
close $file
puts "constraints: $dropped set_driving_cell commands left out of $::env(SDC_FILE)"

set ::env(SDC_FILE) $copy
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted wires and the model
# ----------------------------------------------------------------------------
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN) $::env(VIEW_LIB)
