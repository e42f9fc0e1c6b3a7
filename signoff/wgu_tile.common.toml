# ============================================================================
# wgu_tile.common.toml : the tile's sign-off settings shared by both grades
# ============================================================================
# Included by wgu_tile.toml (1.0625 GHz grade, 941 ps) and
# wgu_tile_g1200.toml (1.2 GHz grade, 833 ps), which sign off the one layout.

[files]
synth = "build/wgu_tile/1_synth.v"
def   = "build/wgu_tile/6_final.def"
gds   = "build/wgu_tile/6_final.gds"

# The top testbench that tests the tile in place also holds the buffer macros.
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top keeps 565 ps of each tile port's cycle, as the constraints state.
[[timing.port]]
name      = ["act_*", "grad_*", "res_*", "rst_n", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["act_data[71]", "grad_data[71]"]
reason = "bit 7 of a block's E4M3 scale byte is zero by the specification, so the tile does not read it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed LEF and Liberty views equal the ones that make views builds.
[[rebuilt]]
committed = "views/wgu_tile/*.lef"
built     = "build/wgu_tile/views/*.lef"

[[rebuilt]]
committed = "views/wgu_tile/*.lib"
built     = "build/wgu_tile/views/*.lib"
