# ============================================================================
# wgu.toml : sign-off configuration of the top level, 1.0625 GHz grade (941 ps)
# ============================================================================
include  = ["signoff/wgu.limits.toml", "signoff/wgu_power.toml", "signoff/wgu.common.toml"]
design   = "designs/wgu.json"
patience = 3

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional constraints take the grade's core clock period in ps;
# cfg_clk is clk divided by two.
[[mode]]
name = "func"
sdc  = ["constraints/wgu_func.sdc"]
vars = { WGU_CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/wgu_shift.sdc"]

# ----------------------------------------------------------------------------
# The hardened tile
# ----------------------------------------------------------------------------
# The tile is hardened on its own and placed eight times. Its views serve
# both grades; the levels check and each copy's power read the tile's
# sign-off run of the same grade.
[[macro]]
name   = "wgu_tile"
lef    = "build/wgu/wgu_tile_abstract.lef"
gds    = "build/wgu_tile/6_final.gds"
lib    = { slow = "build/wgu_tile/wgu_tile_slow.lib", typical = "build/wgu_tile/wgu_tile_typical.lib", fast = "build/wgu_tile/wgu_tile_fast.lib" }
report = "build/signoff/wgu_tile/report.json"
