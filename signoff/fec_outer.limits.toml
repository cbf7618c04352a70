kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0               # a partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9298              # 1.0755 GHz
uncertainty_ns = [0.008, 0.0279]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE
# Frozen with the RTL: the die that 56% utilization of the placed scan
# netlist gives, 74.52 x 74.52 um.
[[goal]]
figure = "die_area_um2"
max = 5553.3
