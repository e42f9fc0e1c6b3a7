# ============================================================================
# wgu_tile_func.sdc : tile constraints, functional mode
# ============================================================================
# Units are those of the ASAP7 Liberty files: ps and fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# The period is the speed grade's (Eisenach-WGU Specification, Section 7):
# 941 ps at 1.0625 GHz and 833 ps at 1.2 GHz. Each grade's sign-off
# configuration and the layout flow pass it as WGU_CLK_PERIOD_PS, so that
# this one file serves both grades.
if {![info exists ::env(WGU_CLK_PERIOD_PS)]} {
    error "WGU_CLK_PERIOD_PS is not set: give the speed grade's core clock period in ps"
}
set clk_period $::env(WGU_CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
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
# port buffer and a short wire, so the top gets 565 ps of the cycle for
# clock-to-output, channel wire and repeaters at both speed grades (60% of
# 941 ps), and the tile keeps the rest: 376 ps at 941 ps, 268 ps at 833 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max 565 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 565 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# ----------------------------------------------------------------------------
# Layout flow only
# ----------------------------------------------------------------------------
if {[info exists ::free_scan_enable] && ![info exists ::timing_view]} {
    # scan_en is free here for the hold repair of the shift paths. It is held
    # at 0 in functional mode and switches only in scan shift, whose clock
    # runs at 10 ns, so its setup is given ten core cycles here, as at the
    # top, and its hold stays on the launch edge. The timing views leave this
    # out, so that their scan_en arcs are those of one cycle.
    set_multicycle_path -setup 10 -end -from [get_ports scan_en]
    set_multicycle_path -hold  9  -end -from [get_ports scan_en]
}
