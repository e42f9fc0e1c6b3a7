# ============================================================================
# wgu_tile.toml : sign-off configuration of the tile, 1.0625 GHz grade (941 ps)
# ============================================================================
include = ["signoff/wgu_tile.limits.toml", "signoff/wgu_tile.common.toml"]
design  = "designs/wgu_tile.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional constraints take the grade's core clock period in ps.
[[mode]]
name = "func"
sdc  = ["constraints/wgu_tile_func.sdc"]
vars = { WGU_CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/wgu_tile_shift.sdc"]
