# Eisenach-WGU tile: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling for synthesis: twice the planned 13,000 cells, the first synthesis
# at two columns, since synthesis settings alone move the count by half.
cells = 26000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks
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

# Frozen outline, 46.656 x 93.420 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4359
