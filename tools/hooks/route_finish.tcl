# ============================================================================
# route_finish.tcl : last repairs of the router's markers
# ============================================================================

# Repairs what the detailed router left and counts the markers that remain.
set ::router_markers [finish_route]
