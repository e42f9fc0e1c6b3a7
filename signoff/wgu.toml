# ============================================================================
# wgu.toml : sign-off configuration of the top level
# ============================================================================
include  = ["signoff/wgu.limits.toml", "signoff/wgu_power.toml"]
design   = "designs/wgu.json"
patience = 3

[files]
synth = "build/wgu/1_synth.v"
def   = "build/wgu/6_final.def"
gds   = "build/wgu/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wgu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wgu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# The tile is hardened on its own and placed eight times.
[[macro]]
name = "wgu_tile"
lef  = "build/wgu_tile/wgu_tile.lef"
gds  = "build/wgu_tile/6_final.gds"
lib  = { slow = "build/wgu_tile/wgu_tile_slow.lib", typical = "build/wgu_tile/wgu_tile_typical.lib", fast = "build/wgu_tile/wgu_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in after the floorplan and chained after the first placement; the RTL ties scan_out[6:0] low"
