# ============================================================================
# top_clock_tree.tcl : the top tree builder's bounds
# ============================================================================

# Slew and skew bounds of the builder, and no skew spent on purpose, since
# the port budgets count from the registers' mean arrival.
set ::clock_tree_options [list -max_slew $::clock_max_slew -max_skew $::clock_max_skew -useful_skew 0]
