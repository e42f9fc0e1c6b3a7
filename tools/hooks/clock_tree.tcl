# ============================================================================
# clock_tree.tcl : tree builder's own skew and slew bounds
# ============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it.
set ::clock_tree_options [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
