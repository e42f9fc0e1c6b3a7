# ============================================================================
# tile_abstract.tcl : tile abstract with its pin edge in detail
# ============================================================================

# Shapes within TILE_EDGE_DETAIL microns of the edge are kept, the rest of
# each busy layer is closed.
write_abstract_lef -edge_detail $::env(TILE_EDGE_DETAIL) $::env(TILE_ABSTRACT)
