FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SLICE_VIEWS = $(PROJECT_DIR)/build/flow/fec_slice/results/asap7/fec_slice/base
OUTER_VIEWS = $(PROJECT_DIR)/build/flow/fec_outer/results/asap7/fec_outer/base

# DESIGN
# The partitions are hard macros here, read from the views of their routed
# databases. Their own top files are left out, so slang takes each partition
# from its Liberty view as a black box with no parameters. The SRAM view is
# read too, because slang resolves every module it is given, fec_sram among
# them, even where nothing instantiates it.
export PLATFORM = asap7
export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export VERILOG_FILES = $(filter-out %/fec_slice.sv %/fec_outer.sv,\
	$(shell python3 $(FLOW_DIR)/design_files.py $(PROJECT_DIR) design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/fec_top.sdc
# The SDC is read again after the tree, when SDC_FILE is no longer set.
export FEC_SDC = $(SDC_FILE)
export FEC_FLOW_SCAN = 1
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/fec_slice.lef $(OUTER_VIEWS)/fec_outer.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/fec_slice_slow.lib $(OUTER_VIEWS)/fec_outer_slow.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The top's GDS takes the partitions' layouts from their own routed GDS.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds $(OUTER_VIEWS)/6_final.gds

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/fec_slice_slow.lib $(OUTER_VIEWS)/fec_outer_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/fec_slice_fast.lib $(OUTER_VIEWS)/fec_outer_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/fec_slice_typical.lib $(OUTER_VIEWS)/fec_outer_typical.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# The GF packages build their constant tables with functions, which needs more
# elaboration steps and loop unrolling than slang allows by default.
export SYNTH_SLANG_ARGS = --max-constexpr-steps=100000000 --unroll-limit=1000000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 929.8

# Synthesis maps to LVT and RVT only. Timing repair may still swap a critical
# cell to SLVT later, which keeps SLVT to a small share of the cells.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# FLOORPLAN
# Four slices of 105.6 um and three 12 um channels take 458.4 um of the width.
# The height takes a slice (211.2 um), a channel and fec_outer (74.52 um), and
# leaves about 9 um at the north edge. 462 x 308 um keeps the 3:2 outline.
export DIE_AREA = 0 0 462.0 308.0
export CORE_AREA = 1.08 1.08 460.92 306.9
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fec_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/fec_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/fec_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M5 and above. On run T9 the incremental global route
# after slew repair did not end with this setting, and M4 was tried; that
# route is gone (grt_repair.tcl). On T12's tree the first global route with
# clock nets on M4, M5 and M6 and above gave setup -442, -281 and -380 ps
# and slew misses at 357, 211 and 209 pins.
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN CHAINS
# The line clock's chain runs through fec_outer first and then through the
# top's own registers. The AXI clock has a chain of its own.
# After the stitch, post_gpl.tcl removes the middle channel's placement
# blockage (floorplan.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fec_top/post_gpl.tcl
export SCAN_CHAINS = clk:u_outer/scan_out:scan_out[4] axi_clk:scan_in[5]:scan_out[5]

# CLOCK TREE
# The tree builder reads fec_outer's insertion delay from its Liberty view
# and clocks its pin that much earlier. After the tree, leaves wider than
# 60 um are split and the gated trees lined up with the free one
# (gate_balance.tcl); then the slices get branches of their own, lined up by
# the mean latency in their views (slice_clocks.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/fec_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FEC_POST_TREE_TCL = $(FLOW_DIR)/fec_top/gate_balance.tcl $(FLOW_DIR)/fec_top/slice_clocks.tcl
export FEC_SLICE_VIEWS ?= $(SLICE_VIEWS)
export FEC_OUTER_VIEWS ?= $(OUTER_VIEWS)
export SKIP_CTS_REPAIR_TIMING = 1
export FEC_BALANCE_CLOCK = axi_clk:clk
# The partitions' clock pins stand two M5 tracks from their neighbours, which
# leaves no access point for a net with the tree's double-spacing rule, so the
# top's tree is built without it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Run T7's repair after global routing met the 320 ps limit on every pin, and
# 174 pins broke it after detailed routing, up to 796 ps at the far end of
# 250 um write-data nets over fec_outer, which sign-off's coupling loads more
# than the estimate does. Repair aims 30% under the slew limit and 20% under
# the capacitance limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# ROUTING AND FINISH
export FASTROUTE_TCL = $(FLOW_DIR)/fec_top/fastroute.tcl
# On run T9 the incremental global route after slew repair stopped with
# GRT-0232 on 19 gcells at the mouth of the middle channel below fec_outer,
# and with congestion allowed it had not ended after 30 minutes. Run T10 gave
# the three channel mouths their full capacity instead, and its first global
# route then still overflowed in about 580 gcells after 30 rounds, where T9's
# had cleared after 15. Neither setting is kept: a stop at GRT-0232 is the
# known state, and the cause lies in the placement (runs/fourth_routing.rst).
# The floorplan stores the layer settings; they are given again ahead of
# global routing, so that a change reaches a run restarted from the tree.
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)
# The flow's own repair after global routing reroutes the changed nets in an
# incremental global route, which did not end on runs T9 to T11. Repair runs
# in grt_repair.tcl instead, each step followed by a global route of every
# net.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fec_top/grt_repair.tcl
# Slew repair routes each net that it buffers into the global routes at
# once, and stops at the first overflow unless the routes allow congestion:
# on run T13 it stopped with GRT-0232 after the flow's first route, while on
# T12b it ran after a route with congestion allowed. The first route ended
# without overflow on every top so far.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The ECO stage reroutes only the nets that its repairs changed, in an
# incremental global route, and keeps every other wire. Its fresh mode
# (ECO_FRESH_ROUTE = 1), which routes every net again, rerouted the clock
# nets on T12b along global routes that detour, and setup went from +4.1 to
# -328 ps; the incremental route, which did not end on T9, ended on T12b.
export ECO_FRESH_ROUTE = 0
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/fec_top/final_rc.tcl
