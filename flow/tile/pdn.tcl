# ============================================================================
# pdn.tcl : tile power grid on M1 to M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M6 straps are the tile's supply pins; the top lands on them from M7.
define_pdn_grid -name tile -pins M6

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps
# M5 pitch is five top-level M3/M5/M7 steps (0.576 um), so the straps of every
# tile copy fall on the same top tracks. At twice this pitch the 32 result
# shadow gates, which stand together midway between two straps, dropped 0.72%
# through the M1 and M2 rails, over the tile's 0.5%.
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 2.880 -offset 1.152
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.350

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
