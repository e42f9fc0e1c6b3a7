# ============================================================================
# top_clock_tree.tcl : the top tree builder's bounds
# ============================================================================

# Slew and skew bounds of the builder, and no skew spent on purpose, since
# the port budgets count from the registers' mean arrival. Clock gates may
# be copied: the job queue's entry gate, which the core reset opens from its
# pin, drove a tree of three levels to its 289 registers and was reached
# 197 ps before the registers' mean, which the reset's port budget of half
# the period could not pay at 833 ps (record 113). Copies, each beside a
# group of its registers, are reached later, and the equivalence check
# proves them.
set ::clock_tree_options [list -max_slew $::clock_max_slew -max_skew $::clock_max_skew -useful_skew 0 \
    -clone_clock_gates]
