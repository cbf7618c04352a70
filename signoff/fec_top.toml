include = ["signoff/fec_top.limits.toml", "signoff/fec_top.bumps.toml"]
design = "design.json"

# axi_clk is made from the line clock's source with its rising edges on those
# of clk, so crossings between them are synchronous.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/fec_top/results/asap7/fec_top/base/1_2_yosys.v"
odb = "build/flow/fec_top/results/asap7/fec_top/base/6_final.odb"
gds = "build/flow/fec_top/results/asap7/fec_top/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fec_slice"
lef = "build/flow/fec_slice/results/asap7/fec_slice/base/fec_slice.lef"
gds = "build/flow/fec_slice/results/asap7/fec_slice/base/6_final.gds"
lib = { slow = "build/flow/fec_slice/results/asap7/fec_slice/base/fec_slice_slow.lib", typical = "build/flow/fec_slice/results/asap7/fec_slice/base/fec_slice_typical.lib", fast = "build/flow/fec_slice/results/asap7/fec_slice/base/fec_slice_fast.lib" }

[[macro]]
name = "fec_outer"
lef = "build/flow/fec_outer/results/asap7/fec_outer/base/fec_outer.lef"
gds = "build/flow/fec_outer/results/asap7/fec_outer/base/6_final.gds"
lib = { slow = "build/flow/fec_outer/results/asap7/fec_outer/base/fec_outer_slow.lib", typical = "build/flow/fec_outer/results/asap7/fec_outer/base/fec_outer_typical.lib", fast = "build/flow/fec_outer/results/asap7/fec_outer/base/fec_outer_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after placement"

# POWER
# The feed points of the device's bumps are in signoff/fec_top.bumps.toml,
# which flow/bump_sources.tcl writes from the routed top.
[power]
macro_mw.fakeram_256x128 = 1.5
