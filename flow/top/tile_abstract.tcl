# ============================================================================
# tile_abstract.tcl : tile abstract with its pin edge in detail
# ============================================================================
# An abstract that blocks each of the tile's layers whole, pins included,
# and 0.023 um beyond its edge, makes every wire that lands on a tile pin
# read as a short. This abstract keeps the tile's shapes within 1 um of its
# edge and blocks the rest; the command that writes it is in the hooks.

read_db $::env(TILE_DB)
source [file join $::env(FLOW_HOOKS) tile_abstract.tcl]
