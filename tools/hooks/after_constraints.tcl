# ============================================================================
# after_constraints.tcl : router settings after the constraints are read
# ============================================================================

# Keep the reset gates that synthesis put before registers, so that the
# netlist stays provable against the RTL register by register.
set_opt_config -keep_reset_gates 1
