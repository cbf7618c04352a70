include = "signoff/fec_slice.limits.toml"
design = "designs/fec_slice.json"

[files]
synth = "build/flow/fec_slice/results/asap7/fec_slice/base/1_2_yosys.v"
odb = "build/eco1/fec_slice/results/asap7/fec_slice/eco1/6_final.odb"
gds = "build/eco1/fec_slice/results/asap7/fec_slice/eco1/6_final.gds"

# FROZEN DESIGN
# The round starts from the routed base database and may only resize, swap Vt
# and insert buffers.
[frozen]
start = "build/flow/fec_slice/results/asap7/fec_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

[[goal]]
figure = "period_ns"
max = 0.8971                    # 1.1146 GHz

[[goal]]
figure = "added_or_moved_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fec_slice.sdc"]
vars = { FEC_LINE_PERIOD = "897.1" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_slice.sdc"]
vars = { FEC_LINE_PERIOD = "897.1" }

# PORT BUDGETS
# The slice is registered at its edge and gets 35% of the period inside, so
# the top keeps 65% for its own logic and the channel wires.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chain is stitched after placement"

# POWER
# The fakeram view has no power tables, so each SRAM counts at the device's
# figure for a 256 x 128 single-port array.
# The workload runs the line clock at the raised period, as the power check
# asks.
[power]
macro_mw.fakeram_256x128 = 1.5
workload = "test=workload +period_ns=0.8971"
