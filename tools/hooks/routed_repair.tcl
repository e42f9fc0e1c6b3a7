# ============================================================================
# routed_repair.tcl : timing repair on the extracted, routed database
# ============================================================================

# Rounds of setup and hold repair, each timed on freshly extracted wires;
# logic and pins are kept, as in every earlier repair.
repair_routed_timing -rounds $::eco_rounds -hold_margin $::hold_margin \
  -extract_args $::extract_args -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap}
