# ============================================================================
# settings.tcl : tile layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Final utilization 58%. The core holds the synthesized cells, the extra area
# of their scan twins (a third of the tile's cells are flops, so scan alone
# adds some 14%), and 10% of the synthesized area for repair buffers and the
# clock tree. Width steps of 1.728 um are whole sites
# (0.054 um) and whole top-level track steps (0.576 um); height steps are two
# rows, so both edges carry the same rail.
set design_utilization 0.58
set design_growth      0.10
set design_aspect      2.0
set width_step         1.728
set height_step        0.540
set core_site          asap7sc7p5t

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set pdn_script         $::env(LEVEL_DIR)/pdn.tcl

set signal_layers      M2-M6
set clock_layers       M4-M6

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The slot pitch of 0.144 um is four M3 tracks and three M5 tracks.
set pin_order_file     $::env(LEVEL_DIR)/pins.order
set pin_edge           south
set pin_layers         {M3 M5}
set pin_pitch          0.144
set pin_track_offsets  {M3 0.009 M5 0.012}
set pin_widths         {M3 0.018 M5 0.024}
set pin_depth          0.270
set pin_clearance      0.100

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Four chains on clk; the tile has no synchronizer, so no flop is left out.
set scan_domains       {clk 4}
set scan_edge          south
set scan_max_length    1000
set scan_exclude       {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.70
