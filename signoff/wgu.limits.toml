# Eisenach-WGU top level: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling for synthesis: twice the planned 41,000 cells of the top's own
# logic, from its first synthesis, since synthesis settings alone move the
# count by half.
cells = 82000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# Clocks
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Ports in functional mode
[[timing.port]]
name = ["s_act_*", "s_grad_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate of the workload run
[[goal]]
figure = "bench_macs_per_cycle"
min = 256

# Frozen outline, 304.128 x 304.560 um, with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 92626
