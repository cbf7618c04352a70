kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0               # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9298              # 1.0755 GHz
uncertainty_ns = [0.008, 0.0279]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.8596
uncertainty_ns = [0.008, 0.0558]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
load_ff = 10.0

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_pct = [0, 50]
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_frame_cycles"
max = 3264

[[goal]]
figure = "bench_latency_cycles"
max = 16320

[[goal]]
figure = "throughput_gbps"
value = "130560 / (bench_frame_cycles * period_ns)"
min = 43.018

# OUTLINE
# Frozen with the RTL: 462 x 308 um (3:2), the four slices in a row with
# 12 um channels and fec_outer in the band above them.
[[goal]]
figure = "die_area_um2"
max = 142296.1
