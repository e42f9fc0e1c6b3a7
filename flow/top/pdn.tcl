# ============================================================================
# pdn.tcl : top level power grid, M1 rails to M9 straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 stop at the tiles, which own those layers. M7 runs over the tiles
# and lands on their M6 straps. The M9 straps are the supply pins, fed at the
# bumps above them.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set grid_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# ----------------------------------------------------------------------------
# Tiles and buffer macros
# ----------------------------------------------------------------------------
define_pdn_grid -name tiles -macro -cells wgu_tile -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_v6

define_pdn_grid -name buffers -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
