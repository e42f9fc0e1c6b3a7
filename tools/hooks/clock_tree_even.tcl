# ============================================================================
# clock_tree_even.tcl : evening out of the built tree
# ============================================================================

# The built tree is evened out once, to the repair skew bound, without
# trading skew for timing.
repair_clock_tree -max_slew $::clock_max_slew -max_skew $::clock_repair_skew -no_timing
