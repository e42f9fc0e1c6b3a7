# ============================================================================
# wgu_func.sdc : top level, functional mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core clock's period is the speed grade's (Eisenach-WGU Specification,
# Section 7): 941 ps at 1.0625 GHz and 833 ps at 1.2 GHz. Each grade's
# sign-off configuration and the layout flow pass it as WGU_CLK_PERIOD_PS, so
# that this one file serves both grades.
if {![info exists ::env(WGU_CLK_PERIOD_PS)]} {
  error "WGU_CLK_PERIOD_PS is not set: give the speed grade's core clock period in ps"
}
set clk_period $::env(WGU_CLK_PERIOD_PS)

create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk is divided by two from clk outside the block, rising edges aligned.
# Declaring it as generated from clk keeps every path between the two clocks
# timed as synchronous, so no clock groups or false paths stand between them.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 \
  [get_ports cfg_clk]
set cfg_period [expr {2 * $clk_period}]

set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer macro has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The layout flow sets free_scan_enable, so that shift paths through the
# scan flops' SI pins are timed and get hold repair there too.
if {![info exists ::free_scan_enable]} {
  # Scan enable is low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set stream_in   [get_ports {s_act_tdata[*] s_act_tvalid s_act_tlast
                            s_grad_tdata[*] s_grad_tvalid s_grad_tlast}]
set stream_out  [get_ports {s_act_tready s_grad_tready}]
set result_out  [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast}]
set result_in   [get_ports m_res_tready]
set axil_in     [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*]
                            s_axil_wstrb[*] s_axil_wvalid s_axil_bready
                            s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out    [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*]
                            s_axil_bvalid s_axil_arready s_axil_rdata[*]
                            s_axil_rresp[*] s_axil_rvalid irq}]

# The top's own chains come first and end with the one chain on cfg_clk;
# the tiles' 32 chains follow. Every other chain is on clk.
set chains    [llength [get_ports scan_in*]]
set cfg_chain [expr {$chains - 32 - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $cfg_chain} continue
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports [concat scan_en $core_scan_in]]
set core_scan_out [get_ports $core_scan_out]
set cfg_scan_in   [get_ports "scan_in\[$cfg_chain\]"]
set cfg_scan_out  [get_ports "scan_out\[$cfg_chain\]"]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock  [at_mean_arrival cfg_clk]

# The stream, result and AXI4-Lite budgets are absolute, the same at both
# speed grades: they are the delays of the cluster network and of the
# controller outside the block, which do not shrink with the core clock
# (Eisenach-WGU Specification, Section 7). The resets and scan ports take a
# share of the period.

# operand streams, cluster network next door
set_input_delay  {*}$core_clock -max 423 $stream_in
set_input_delay  {*}$core_clock -min 0   $stream_in
set_output_delay {*}$core_clock -max 423 $stream_out
set_output_delay {*}$core_clock -min 0   $stream_out

# result stream
set_output_delay {*}$core_clock -max 376 $result_out
set_output_delay {*}$core_clock -min 0   $result_out
set_input_delay  {*}$core_clock -max 376 $result_in
set_input_delay  {*}$core_clock -min 0   $result_in

# AXI4-Lite and interrupt, distant cluster controller
set_input_delay  {*}$cfg_clock -max 941 $axil_in
set_input_delay  {*}$cfg_clock -min 0   $axil_in
set_output_delay {*}$cfg_clock -max 941 $axil_out
set_output_delay {*}$cfg_clock -min 0   $axil_out

# resets, half of their own clock
set_input_delay  {*}$core_clock -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay  {*}$cfg_clock  -max [expr {0.5 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay  {*}$cfg_clock  -min 0 [get_ports cfg_rst_n]

# scan, 40% of the chain's clock
set_input_delay  {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay  {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay  {*}$cfg_clock  -max [expr {0.4 * $cfg_period}] $cfg_scan_in
set_input_delay  {*}$cfg_clock  -min 0 $cfg_scan_in
set_output_delay {*}$cfg_clock  -max [expr {0.4 * $cfg_period}] $cfg_scan_out
set_output_delay {*}$cfg_clock  -min 0 $cfg_scan_out

# ----------------------------------------------------------------------------
# Layout flow only
# ----------------------------------------------------------------------------
if {[info exists ::free_scan_enable]} {
  # scan_en is free here for the hold repair of the shift paths. It is held
  # at 0 in functional mode and switches only in scan shift, whose clocks run
  # at 10 ns, so its setup is given ten core cycles here and its hold stays
  # on the launch edge.
  set_multicycle_path -setup 10 -end -from [get_ports scan_en]
  set_multicycle_path -hold  9  -end -from [get_ports scan_en]
}
