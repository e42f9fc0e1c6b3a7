# ============================================================================
# repair_price.tcl : area that timing repair may spend
# ============================================================================

# Cell area that repair may add for each period's worth of slack gained.
set_opt_config -area_per_period $::area_per_period
