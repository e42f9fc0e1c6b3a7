# ============================================================================
# wgu_tile_func.sdc : tile constraints, functional mode
# ============================================================================
# Units are those of the ASAP7 Liberty files: ps and fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The layout flow sets free_scan_enable, so that the shift paths through the
# scan flops' SI pins are timed and get hold repair there too.
if {![info exists ::free_scan_enable]} {
    # Scan enable is low in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# The tile's timing views are written without the drivers, because a timing
# model counts a driver into every arc and the top's own cells drive the pins.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Feeder interface (act_, grad_, res_, rst_n, scan_)
# ----------------------------------------------------------------------------
# Every input comes from a repeater register of the top (cycle 10) and is
# captured by the tile's input register at the pin edge (cycle 11); every
# output leaves a tile register for a top register. The tile side holds only a
# port buffer and a short wire, so the top gets 565 ps (60%) of the cycle for
# clock-to-output, channel wire and repeaters, and the tile keeps 376 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max 565 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 565 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
