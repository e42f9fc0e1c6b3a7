# ============================================================================
# top/routed_repair.tcl : the top's timing repair on the extracted, routed
# database
# ============================================================================

# Rounds of setup and hold repair, each timed on freshly extracted wires,
# with setup slack aimed above the sign-off's margin. Rounds go on for any
# gain. Hold delay goes only to the ends that miss the hold margin: padding
# ends that already meet it put 955 buffers on paths that then missed setup
# (record 109). Logic and pins are kept, as in every earlier repair.
repair_routed_timing -rounds $::eco_rounds -more_rounds -all_gains \
  -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args $::extract_args -repair_args {-skip_pin_swap} \
  -hold_args {-skip_pin_swap -hold_missed_only}
