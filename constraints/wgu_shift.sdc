# ============================================================================
# wgu_shift.sdc : top level, scan shift at 100 MHz
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports at 100 MHz with aligned edges.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 \
  [get_ports cfg_clk]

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
# scan_en is left free, so shift and capture cycles are both timed at the
# tester's rate.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {s_act_tdata[*] s_act_tvalid s_act_tlast
                             s_grad_tdata[*] s_grad_tvalid s_grad_tlast
                             m_res_tready rst_n scan_en}]
set core_outputs [get_ports {s_act_tready s_grad_tready
                             m_res_tdata[*] m_res_tvalid m_res_tlast}]
set cfg_inputs   [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*]
                             s_axil_wstrb[*] s_axil_wvalid s_axil_bready
                             s_axil_araddr[*] s_axil_arvalid s_axil_rready
                             cfg_rst_n}]
set cfg_outputs  [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*]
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
set core_inputs  [concat $core_inputs  [get_ports $core_scan_in]]
set core_outputs [concat $core_outputs [get_ports $core_scan_out]]
set cfg_inputs   [concat $cfg_inputs   [get_ports "scan_in\[$cfg_chain\]"]]
set cfg_outputs  [concat $cfg_outputs  [get_ports "scan_out\[$cfg_chain\]"]]

# ----------------------------------------------------------------------------
# Port budgets, 40% of the port's clock
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock  [at_mean_arrival cfg_clk]
set budget     [expr {0.4 * $shift_period}]

set_input_delay  {*}$core_clock -max $budget $core_inputs
set_input_delay  {*}$core_clock -min 0       $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0       $core_outputs
set_input_delay  {*}$cfg_clock  -max $budget $cfg_inputs
set_input_delay  {*}$cfg_clock  -min 0       $cfg_inputs
set_output_delay {*}$cfg_clock  -max $budget $cfg_outputs
set_output_delay {*}$cfg_clock  -min 0       $cfg_outputs
