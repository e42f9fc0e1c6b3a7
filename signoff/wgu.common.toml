# ============================================================================
# wgu.common.toml : the top level's sign-off settings shared by both grades
# ============================================================================
# Included by wgu.toml (1.0625 GHz grade, 941 ps) and wgu_g1200.toml
# (1.2 GHz grade, 833 ps), which sign off the one layout.

[files]
synth = "build/wgu/1_synth.v"
def   = "build/wgu/6_final.def"
gds   = "build/wgu/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in after the floorplan and chained after the first placement; the RTL ties scan_out[12:0] low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Every read is answered OKAY (Eisenach-WGU Interface Specification, Section
# 4.1): offsets that hold no register read 0, so the read response is
# constant.
[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp"]
reason = "every read is answered OKAY, offsets without a register included (Interface Specification, Section 4.1)"

# Accesses are word aligned and address bits 1:0 are ignored (Eisenach-WGU
# Interface Specification, Section 4.1).
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[1]", "s_axil_awaddr[0]", "s_axil_araddr[1]", "s_axil_araddr[0]"]
reason = "accesses are word aligned and address bits 1:0 are ignored (Interface Specification, Section 4.1)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed LEF and Liberty views equal the ones that make views builds.
[[rebuilt]]
committed = "views/wgu/*.lef"
built     = "build/wgu/views/*.lef"

[[rebuilt]]
committed = "views/wgu/*.lib"
built     = "build/wgu/views/*.lib"
