# ============================================================================
# wgu_tile_g1200.toml : sign-off configuration of the tile, 1.2 GHz grade (833 ps)
# ============================================================================
include = ["signoff/wgu_tile.limits.toml", "signoff/wgu_tile.common.toml"]
design  = "designs/wgu_tile_g1200.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional constraints take the grade's core clock period in ps.
[[mode]]
name = "func"
sdc  = ["constraints/wgu_tile_func.sdc"]
vars = { WGU_CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/wgu_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# The 1.2 GHz grade's period (Eisenach-WGU Specification, Section 7)
[[goal]]
figure = "period_ns"
max    = 0.833
