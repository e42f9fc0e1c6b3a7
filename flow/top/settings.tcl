# ============================================================================
# settings.tcl : top level layout settings
# ============================================================================

set flow_top [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Floorplan, in um
# ----------------------------------------------------------------------------
# Tile origins step by 0.576 um, the pitch common to the vertical tracks of
# M3, M5 and M7, so that every copy's pins land on the top's tracks. Channels
# between tiles, and between a tile row and the macro band, stay within
# 12 um. Each macro pair faces a 12 um channel, which holds the write and
# capture registers and the hold buffers of its 276 macro inputs. The band
# starts 30 um in from the west edge, so that both stream inputs (port,
# skid and control registers, about 1,600 um2) sit beside their pins.
# The two pairs of an operand stand 0.576 um apart: backed onto each other,
# their M4 blockages were 0.04 um apart, under the router's spacing rule,
# and the pipelines give up that width.
set core_site        asap7sc7p5t
set site_width       0.054
set row_height       0.270
set tile_x_grid      0.576

set edge_margin      5.0
set tile_channel     10.0
set channel_limit    12.0
set tile_to_macro    12.0
set pair_channel     12.0
set band_west        30.0
set pair_gap         0.576
set pipeline_width   58.8
set east_strip       30.0
set keepout_size     30.0

set macro_halo_x     1.0
set macro_halo_y     0.54
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# Buffer macros by operand, pair and half; each pattern must match exactly
# one instance of fakeram_256x128.
set macro_names [dict create \
  act_0_low   {*act_pair_0*low*}   act_0_high  {*act_pair_0*high*} \
  act_1_low   {*act_pair_1*low*}   act_1_high  {*act_pair_1*high*} \
  grad_0_low  {*grad_pair_0*low*}  grad_0_high {*grad_pair_0*high*} \
  grad_1_low  {*grad_pair_1*low*}  grad_1_high {*grad_pair_1*high*}]

# Registers kept to one area because of the data flow; the boxes follow
# from the floorplan (floorplan.tcl). A stream's 2-entry skid buffer is
# enabled by control registers that the placer otherwise pulls toward the
# configuration registers, 230 um away. The collector sits at the result
# pins, the AXI4-Lite registers (cfg_clk) by their pins. The core side of
# the configuration (crossing and job queue) is left free, since it feeds
# both streams in the west and the sequencer in the centre.
set regions [dict create \
  streams    {u_act_stream.* u_grad_stream.*} \
  collector  {u_result_collect.*} \
  config     {u_config.u_regs.*}]
set region_logic_depth 3
# Input ports whose gates count as the region's own: a skid buffer's
# multiplexers read the stream inputs beside the region's registers. Left
# outside, they stood above the region, and the input nets went round it
# to reach them (record 107).
set region_ports [dict create \
  streams    {s_act_tdata* s_act_tvalid s_act_tlast s_grad_tdata* s_grad_tvalid s_grad_tlast}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_order_file   $flow_top/wgu.pins
set pin_layers_h     {M4 M6}
set pin_layers_v     {M5 M7}

# ----------------------------------------------------------------------------
# Power grid, in um
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps as in the tile, M7 over the tiles onto
# their M6 straps, and M8 and M9 over the whole die for the bumps. M7, M8
# and M9 are at twice the density first tried, which took the estimated
# worst drop from 4.6% to 3.5%.
set pdn_script       $flow_top/pdn.tcl
set grid_m5          {width 0.120 spacing 0.072 pitch  5.400 offset 0.300}
set grid_m6          {width 0.288 spacing 0.096 pitch  5.400 offset 0.513}
set grid_m7          {width 0.544 spacing 2.156 pitch  5.400 offset 2.000}
set grid_m8          {width 1.600 spacing 1.525 pitch  6.250 offset 3.000}
set grid_m9          {width 1.600 spacing 1.525 pitch  6.250 offset 2.500}
set cut_pitch_v6     0.078
set cut_pitch_v8     0.114

# Each rail has a bump every 50 um, VSS half a pitch off VDD in x and y,
# fed over a 20 um pad.
set bump_pitch       50.0
set bump_pad         20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 11 on clk, chain 12 on cfg_clk; the tiles' chains pass through.
# The buffer macros and tiles are sequential blocks with no scan twin.
set scan_domains     {clk 12 cfg_clk 1}
set scan_max_length  1000
set scan_exclude     {u_act_pair_* u_grad_pair_* u_tile_*}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.60

# Longest unbuffered wire in um, and the area that repair may spend for 1%
# of the period. Bounds of 160 and 200 um left the repeaters as they
# were (runs 134 and 136): the slew limit, not this bound, decides them.
set repair_max_wire  80
set area_per_period  20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of the control logic's kinds start on a 36 um lattice, each point
# moved onto the nearest free row; every unit then gets one among its own
# cells, and each place farther than 25 um from a cluster gets another. The
# 5 um under the 30 um bound is for legalization and a cluster's spread. A
# cluster holds a flop on each clock whose flops lie within 30 um.
set spare_prefix       spare_top
set spare_main_clock   clk
set spare_pitch        36.0
set spare_cover        25.0
set spare_units        {u_config.* u_result_collect.* u_act_stream.* u_grad_stream.*
                        u_act_buffer.* u_grad_buffer.* u_act_pipe.* u_grad_pipe.*
                        g_column*0*.* g_column*1*.* g_column*2*.* g_column*3*.*}
set spare_keep         {u_config.u_regs.g_revision*}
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
# Slew is aimed below the 60 ps limit at typical, because the tree is built
# at the slow corner. The stream and collector regions are full, so their
# leaf buffers stand outside them: small clusters keep those leaves' slew
# and arrival close to the rest. With clusters up to 30 um across, the
# stream registers were reached 47.3 ps after the mean at SS, over the
# sign-off's 47.05 ps port bound (run 145); 20 um brought the flow's figure
# from 46.7 to 33.1 ps (run 148).
set clock_estimate_layer   M5
set clock_root_buffer      BUFx24_ASAP7_75t_R
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_slew         50
set clock_max_skew         70
set clock_repair_skew      30
set clock_cluster_size     16
set clock_cluster_diameter 20

# Buffers at the cfg_clk root until its registers' mean arrival is within
# half a buffer delay of clk's
set cfg_delay_buffer       BUFx4_ASAP7_75t_R
set cfg_balance_tolerance  12
set cfg_delay_limit        12

# Setup slack aimed at by the repairs of the placement, after the tree and
# on global routes, so that paths keep a margin for the routed wires, the
# sign-off's extraction and its derates (record 109)
set repair_setup_margin    30

# Cells on the worst paths to the endpoints under these setup slacks (ps)
# are made SLVT before each repair after the tree: at the 1.2 GHz grade the
# feeder's butterfly stages are chains of some 20 full adders and majority
# gates, most of them low threshold (record 113). At most this many
# endpoints are taken.
set vt_upgrade_margin        40
set vt_upgrade_margin_routed 60
set vt_upgrade_paths         5000

# Hold slack aimed at beyond the 10 ps uncertainty, for the routed wires
set hold_margin            5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7 (M1 only to reach pins); M8 and M9 carry power.
# The stream inputs' nets leave the west end of the band over the macros,
# where M2 to M4 are blocked, so global routing keeps more of M5 to M7.
set route_adjustment   {M2 0.40 M3 0.30 M4 0.20 M5 0.10 M6 0.10 M7 0.10}
set route_iterations   64
set filler_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                        FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules           rcx_patterns.rules
set eco_rounds         4
# Setup and hold slack aimed at on extracted wires, for the sign-off's
# margins: its hold read 1 ps below the flow's (run 142) and 2.3 ps below
# on a scan path from an SLVT register (run 157: +7.0 ps in the flow, +4.7 ps
# at sign-off), and its setup on the core reset's port paths 13.5 ps below
# (run 148, where an aim of 28 ps left +17.4 ps at sign-off). The repair
# meets the higher aim by sizing.
set eco_setup_margin   55
set eco_hold_margin    9
# Port registers are kept within 35 ps of their mean clock arrival, against
# the sign-off's bound of 41.65 ps at 833 ps: one farther is moved to a leaf
# within 40 um whose registers are reached within 28 ps of that mean, at most
# four to a leaf, the one closest to its own arrival. Two port registers on
# leaves of the gradient pipeline were 67 ps late (record 111).
set port_skew_aim      35
set port_leaf_window   28
set port_move_radius   40
set port_leaf_capacity 4
