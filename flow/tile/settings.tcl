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

# The outline was frozen at 46.656 x 93.420 um when the top was floorplanned
# around it, so a smaller synthesis keeps it.
set frozen_outline     {46.656 93.420}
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A cluster of the control logic's kinds and a flop on clk, tied by its own
# tie-low cell, at each point of a 4 x 7 grid. A grid point is at most
# 8.8 um from any place in the core, well under the 20 um bound. The grid
# was 3 x 4 until the accumulators were gated, which took 1,024 enable
# multiplexers out of the frozen outline.
set spare_prefix       spare_tile
set spare_main_clock   clk
set spare_grid         {4 7}
set spare_kinds {
  inv1  INVx1_ASAP7_75t_R    inv2  INVx2_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R    buf4  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R  nor2  NOR2x1_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R   oa21  OA21x2_ASAP7_75t_R
  xor2  XOR2x2_ASAP7_75t_R   ao22  AO22x1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The clock pin slew must stay under 60 ps at the typical corner, so the
# tree aims at 60 ps at SS. The skew bound keeps the port registers within
# 30 ps of the mean arrival, which the top's budgets count from.
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_max_slew     60
set clock_max_skew     25

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is kept 8 ps clear at FF, to leave room for the few ps that the top's
# flat timing can find inside the tile. The setup margins cover the step
# from estimated to routed wires.
set cts_setup_margin   10
set cts_hold_margin    8
set grt_setup_margin   5
set grt_hold_margin    8
set eco_setup_margin   0
set eco_hold_margin    5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments  {M2 0.40 M3 0.30 M4 0.20 M5 0.20 M6 0.10}
set route_bottom_layer M2
set route_top_layer    M6

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The filler placement needs fillers of each threshold flavour in the rows.
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                        FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
