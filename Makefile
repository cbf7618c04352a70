# FLOW
# Each level runs OpenROAD-flow-scripts from its own config under flow/, with
# output in build/flow/<level>/. ORFS rebuilds a stage from file dates, not
# from content. A change to a level's flow scripts or SDC clears its floorplan
# and placement, since ORFS doesn't track those files.
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR := /tmp

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS makes some files as side effects of others, so its stages run one at
# a time even when the levels run side by side.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/flow/$(1)/results/asap7/$(1)/base

FLOW_INPUTS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/partition_pdn.tcl flow/design_files.py

stale = if [ -f $(call results,$(1))/2_1_floorplan.odb ] && \
	[ -n "$$(find $(FLOW_INPUTS) constraints/$(1).sdc flow/$(1) -newer $(call results,$(1))/2_1_floorplan.odb)" ]; then \
	$(call orfs,$(1)) clean_floorplan clean_place; fi

# SYNTHESIS
# flow/restamp.py first keeps a level's results when the content of its inputs
# is unchanged since its last finished run, whatever their dates.
.PHONY: synth-slice synth-outer synth-top
synth-slice:
	python3 flow/restamp.py check fec_slice
	$(call orfs,fec_slice) synth
synth-outer:
	python3 flow/restamp.py check fec_outer
	$(call orfs,fec_outer) synth
synth-top: slice-views outer-views
	python3 flow/restamp.py check fec_top
	$(call orfs,fec_top) synth

# FLOORPLAN, PINS, POWER GRID, TAPS AND SCAN SWAP
.PHONY: floorplan-slice floorplan-outer floorplan-top
floorplan-slice: synth-slice
	$(call stale,fec_slice)
	$(call orfs,fec_slice) floorplan
floorplan-outer: synth-outer
	$(call stale,fec_outer)
	$(call orfs,fec_outer) floorplan
floorplan-top: synth-top
	$(call stale,fec_top)
	$(call orfs,fec_top) floorplan

# GLOBAL PLACEMENT
.PHONY: slice-place outer-place top-place
slice-place: floorplan-slice
	$(call orfs,fec_slice) 3_3_place_gp
outer-place: floorplan-outer
	$(call orfs,fec_outer) 3_3_place_gp
top-place: floorplan-top
	$(call orfs,fec_top) 3_3_place_gp

# CLOCK TREE, ROUTING, FILL AND GDS
# A change to the tree scripts clears the tree and every later stage.
# ORFS merges the GDS again on every call of its finish target (the merge
# has a phony prerequisite), and each merge gives a new checksum, which the
# top's sign-off holds each partition's report to. A GDS newer than its DEF
# and than every GDS that it takes in is therefore kept.
.PHONY: slice-final outer-final top-final
slice-final: slice-place
	$(call stale_tree,fec_slice)
	$(call final,fec_slice)
	python3 flow/restamp.py record fec_slice
outer-final: outer-place
	$(call stale_tree,fec_outer)
	$(call final,fec_outer)
	python3 flow/restamp.py record fec_outer
top-final: top-place
	$(call stale_tree,fec_top)
	$(call final,fec_top,$(call results,fec_slice)/6_final.gds $(call results,fec_outer)/6_final.gds)
	python3 flow/restamp.py record fec_top

final = $(call orfs,$(1)) $(CURDIR)/$(call results,$(1))/6_final.v $(CURDIR)/$(call results,$(1))/6_final.sdc && \
	gds=$(call results,$(1))/6_final.gds; \
	if [ -f $$gds ] && [ -z "$$(find $(call results,$(1))/6_final.def $(2) -newer $$gds)" ]; then \
	echo "$(1): $$gds is newer than its DEF and its macros' GDS, kept"; \
	else $(call orfs,$(1)) finish; fi

TREE_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl

stale_tree = if [ -f $(call results,$(1))/4_1_cts.odb ] && \
	[ -n "$$(find $(TREE_INPUTS) -newer $(call results,$(1))/4_1_cts.odb)" ]; then \
	$(call orfs,$(1)) clean_cts clean_route clean_finish; fi

# PARTITION VIEWS
# The top reads each partition as a LEF abstract and one Liberty view per
# corner, written from the routed database. Each corner gets its own session,
# since a session with both gives the fast view the slow clock-to-output.
# VIEW_STAGE = 3_3_place_gp writes early views from placement instead, for a
# top synthesis ahead of the partitions' routing.
VIEW_STAGE ?= 6_final

.PHONY: slice-views outer-views
ifeq ($(VIEW_STAGE),6_final)
slice-views: eco-slice
outer-views: eco-outer
else
slice-views: slice-place
outer-views: outer-place
endif
slice-views:
	$(MAKE) --no-print-directory $(call results,fec_slice)/fec_slice.lef
outer-views:
	$(MAKE) --no-print-directory $(call results,fec_outer)/fec_outer.lef

$(call results,fec_slice)/fec_slice.lef: $(call results,fec_slice)/$(VIEW_STAGE).odb flow/write_views.tcl constraints/fec_slice.budget.tcl
	$(call views,fec_slice)
$(call results,fec_outer)/fec_outer.lef: $(call results,fec_outer)/$(VIEW_STAGE).odb flow/write_views.tcl constraints/fec_outer.budget.tcl
	$(call views,fec_outer)
$(call results,fec_top)/fec_top.lef: $(call results,fec_top)/6_final.odb flow/write_views.tcl
	$(call views,fec_top)

views = for corner in slow typical fast; do \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) FEC_VIEW=1 RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done; touch $(call results,$(1))/$(1).lef

# PLACED REPORTS
# Setup at the slow corner and hold at the fast one, each in its own session,
# with the committed SDC and parasitics estimated from placement.
.PHONY: report-slice report-outer report-top
report-slice:
	$(call report,fec_slice)
report-outer:
	$(call report,fec_outer)
report-top:
	$(call report,fec_top)

report = for corner in slow fast; do \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
	REPORT_CORNER=$$corner REPORT_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=placed_$$corner || exit 1; \
	done

# FLOORPLAN CHECK
.PHONY: check-floorplan
check-floorplan:
	openroad -no_splash -exit flow/check_floorplan.tcl

# PROJECT CHECKS
# The continuous-integration run: model tests, the testbench and its mutants,
# the slice and outer flows through global placement with the placed-database
# check, and the early sign-off of every level. The three chains run side by
# side, so each ORFS run gets four threads.
SIGNOFF_JOBS ?= 6
# SIGNOFF_ARGS = --record writes the verdicts' figures into runs/signoff.csv
# (the clean run of a release).
SIGNOFF_ARGS ?=

.PHONY: model-test cases bench early-slice early-outer early-top check-placed ci ci-parts
model-test:
	python3 -m unittest discover -s model

cases:
	python3 -m model.gen_cases

bench:
	signoff run signoff/fec_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

check-placed: slice-place
	CHECK_ODB=$(call results,fec_slice)/3_3_place_gp.odb openroad -no_splash -exit -threads 4 flow/check_placed.tcl

early-slice: slice-place
	signoff run signoff/fec_slice.toml --early $(call results,fec_slice)/3_3_place_gp.odb --out build/signoff/ci_early_slice

early-outer: outer-place
	signoff run signoff/fec_outer.toml --early $(call results,fec_outer)/3_3_place_gp.odb --out build/signoff/ci_early_outer

early-top: synth-top
	signoff run signoff/fec_top.toml --early $(call results,fec_top)/1_2_yosys.v --out build/signoff/ci_early_top

# Four-state simulation in Icarus
.PHONY: xcheck
xcheck:
	tests/xcheck/run_xcheck.sh

ci-parts: bench check-placed early-slice early-outer

ci: model-test
	$(MAKE) --no-print-directory -j 3 NUM_CORES=4 ci-parts
	$(MAKE) --no-print-directory NUM_CORES=8 VIEW_STAGE=3_3_place_gp early-top
	LEVELS="fec_slice fec_outer" $(MAKE) --no-print-directory check-floorplan

# SIGN-OFF
# The partitions are signed off first, since the top's run reads their
# verdicts. The bump feed points are written from the routed top.
.PHONY: signoff signoff-slice signoff-outer signoff-top bumps
signoff-slice: eco-slice
	signoff run signoff/fec_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fec_slice
signoff-outer: eco-outer
	signoff run signoff/fec_outer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fec_outer
signoff-top: eco-top bumps signoff-slice signoff-outer
	signoff run signoff/fec_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fec_top

bumps: eco-top
	BUMP_ODB=$(call results,fec_top)/6_final.odb BUMP_TOML=signoff/fec_top.bumps.toml \
	openroad -no_splash -exit flow/bump_sources.tcl

# The own checks read every level's final files, so they start once the
# top is signed off, also under make -j; -k runs all of them when one fails.
signoff: signoff-top signoff-eco1
	$(MAKE) --no-print-directory -k own-checks own-checks-eco1 xcheck scan-sim scan-sim-eco1

# OWN SIGN-OFF CHECKS
# Flat timing of the whole hierarchy in sta, clock arrival across the levels
# and the floorplan targets that signoff leaves out. Reports go to
# build/checks/.
# CHECK_STAGE = 3_3_place_gp (with FLAT_SPEF = none) runs them on an earlier
# stage during development, from netlists written out of its databases.
CHECK_STAGE ?= 6_final
FLAT_SPEF ?= required
FLAT_TIMEOUT ?= 3600

.PHONY: own-checks own-checks-eco1 flat-timing check-skew check-targets flat-netlists view-gap port-cells
own-checks: flat-timing check-skew check-targets view-gap
own-checks-eco1:
	$(MAKE) --no-print-directory -k FLAT_REVISION=eco1 flat-timing check-skew view-gap

flat-netlists:
ifneq ($(CHECK_STAGE),6_final)
	mkdir -p build/checks/netlists
	for level in fec_slice fec_outer fec_top; do \
	odb=$(call results,$$level)/$(CHECK_STAGE).odb; \
	[ -f $$odb ] || { echo "flat-netlists: no database $$odb"; exit 1; }; \
	[ build/checks/netlists/$$level.$(CHECK_STAGE).v -nt $$odb ] && continue; \
	echo "read_db $$odb" > build/checks/netlists/$$level.tcl; \
	echo "write_verilog build/checks/netlists/$$level.$(CHECK_STAGE).v" >> build/checks/netlists/$$level.tcl; \
	openroad -no_splash -exit -threads 1 build/checks/netlists/$$level.tcl > build/checks/netlists/$$level.log 2>&1 || \
	{ echo "flat-netlists: no netlist from $$odb"; exit 1; }; \
	done
endif

flat-timing: flat-netlists
	$(call flat_sessions,func shift,timing)

check-skew: flat-netlists
	$(call flat_sessions,func,skew)

# Each corner takes its Liberty list from the slice's ORFS configuration.
# FLAT_REVISION = eco1 runs both on the OTU3e2 revision at its periods, with
# reports in build/checks/flat_eco1/.
FLAT_REVISION ?= base
FLAT_OUT = build/checks/$(if $(filter eco1,$(FLAT_REVISION)),flat_eco1,flat)
FLAT_PERIODS = $(if $(filter eco1,$(FLAT_REVISION)),FEC_LINE_PERIOD=$(ECO1_LINE_PERIOD) FEC_AXI_PERIOD=$(ECO1_AXI_PERIOD))
flat_sessions = mkdir -p $(FLAT_OUT); status=0; \
	for corner in slow fast; do \
	upper=$$(echo $$corner | tr a-z A-Z); \
	libs=$$($(call orfs,fec_slice) print-$${upper}_LIB_FILES | sed -n "s/^$${upper}_LIB_FILES: //p"); \
	if [ -z "$$libs" ]; then echo "$(2): no Liberty list for the $$corner corner"; exit 1; fi; \
	for mode in $(1); do \
	log=$(FLAT_OUT)/$(2).$$mode.$$corner.log; \
	FLAT_LIBS="$$libs" FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_STAGE=$(CHECK_STAGE) \
	FLAT_REVISION=$(FLAT_REVISION) $(FLAT_PERIODS) \
	FLAT_SPEF=$(FLAT_SPEF) FLAT_CHECKS=$(2) \
	timeout $(FLAT_TIMEOUT) sta -no_splash -threads 4 -exit flow/flat_timing.tcl > $$log 2>&1; \
	code=$$?; \
	if [ $$code -eq 124 ]; then echo "$(2) $$mode $$corner: timed out after $(FLAT_TIMEOUT) s"; status=1; \
	elif [ $$code -ne 0 ]; then echo "$(2) $$mode $$corner: FAIL (exit $$code), see $$log"; grep -h "^Error\|^FAIL" $$log; status=1; \
	else echo "$(2) $$mode $$corner: PASS"; fi; \
	done; done; exit $$status

# VIEWS AGAINST FLAT TIMING
# Setup at SS and hold at FF through every partition pin of the top, read
# flat (flow/boundary_budget.tcl, which also writes the figures that the
# port budgets come from) and through the partitions' timing views
# (flow/view_timing.tcl). A view may read a pin better than flat by the OCV
# derate that write_timing_model leaves out of its arcs, at most
# VIEW_SETUP_TOLERANCE and VIEW_HOLD_TOLERANCE ps (the plan's "Port budgets").
VIEW_SETUP_TOLERANCE ?= 25
VIEW_HOLD_TOLERANCE ?= 15

view-gap:
	mkdir -p $(FLAT_OUT); \
	for corner in slow fast; do \
	upper=$$(echo $$corner | tr a-z A-Z); \
	libs=$$($(call orfs,fec_slice) print-$${upper}_LIB_FILES | sed -n "s/^$${upper}_LIB_FILES: //p"); \
	if [ -z "$$libs" ]; then echo "view-gap: no Liberty list for the $$corner corner"; exit 1; fi; \
	for script in boundary_budget view_timing; do \
	log=$(FLAT_OUT)/$$script.$$corner.log; \
	FLAT_LIBS="$$libs" FLAT_CORNER=$$corner FLAT_REVISION=$(FLAT_REVISION) FLAT_SPEF=required \
	timeout $(FLAT_TIMEOUT) sta -no_splash -threads 4 -exit flow/$$script.tcl > $$log 2>&1 || \
	{ echo "view-gap: $$script $$corner failed, see $$log"; exit 1; }; \
	done; done; \
	python3 tools/view_gap.py $(FLAT_OUT) --setup-tolerance $(VIEW_SETUP_TOLERANCE) \
	--hold-tolerance $(VIEW_HOLD_TOLERANCE) --report $(FLAT_OUT)/view_gap.txt

# Buffers and hold cells behind each input port group of the partitions.
port-cells:
	mkdir -p build/checks
	for level in fec_slice fec_outer; do \
	PORT_CELLS_ODB=$(call results,$$level)/$(CHECK_STAGE).odb PORT_CELLS_OUT=build/checks/port_cells.$$level.txt \
	openroad -no_splash -exit -threads 1 flow/port_cells.tcl || exit 1; \
	cat build/checks/port_cells.$$level.txt; done

# Utilization is judged on the placed databases, the rest on CHECK_STAGE.
check-targets:
	STAGE=3_3_place_gp timeout 600 openroad -no_splash -exit -threads 1 flow/check_floorplan.tcl; \
	code=$$?; if [ $$code -eq 124 ]; then echo "check-targets: timed out"; fi; [ $$code -eq 0 ] || exit $$code; \
	STAGE=$(CHECK_STAGE) timeout 600 openroad -no_splash -exit -threads 1 flow/check_floorplan.tcl; \
	code=$$?; if [ $$code -eq 124 ]; then echo "check-targets: timed out"; fi; exit $$code

# SCAN SHIFT SIMULATION
# Shifts a pattern through every chain of every level, with one capture cycle
# in between, on the netlists of SCAN_STAGE (6_final, or 3_3_place_gp and the
# like, which are written from the database). The top runs with the
# partitions' own netlists, so its chains are checked through them.
SCAN_STAGE ?= 6_final

.PHONY: scan-sim scan-sim-eco1
scan-sim:
	python3 tests/scan/scan_sim.py --stage $(SCAN_STAGE) --threads 4

# The OTU3e2 revision's final netlists, which its rounds wrote.
eco1_netlist = $(1)=build/eco1/$(1)/results/asap7/$(1)/eco1/6_final.v
scan-sim-eco1:
	python3 tests/scan/scan_sim.py --threads 4 --work build/scan_eco1 \
	$(foreach level,fec_slice fec_outer fec_top,--netlist $(call eco1_netlist,$(level)))

# CELL COUNT
# Cells, flops and area of each unit of a level's netlist, with areas from the
# slow corner's Liberty files. A DEF beside the netlist adds its taps and fill.
COUNT_LEVEL ?= fec_slice
COUNT_NETLIST ?= $(call results,$(COUNT_LEVEL))/1_2_yosys.v

.PHONY: cell-count
cell-count:
	libs=$$($(call orfs,$(COUNT_LEVEL)) print-SLOW_LIB_FILES | sed -n "s/^SLOW_LIB_FILES: //p"); \
	if [ -z "$$libs" ]; then echo "cell-count: no Liberty list for $(COUNT_LEVEL)"; exit 1; fi; \
	def=$(basename $(COUNT_NETLIST)).def; \
	python3 tools/cell_count.py $(COUNT_NETLIST) --liberty $$libs $$([ -f $$def ] && echo --def $$def)

# TIMING ECO
# The last slew and hold misses are fixed on the routed database by
# eco/base_fix.tcl, which also lines the clock chains up again on extracted
# parasitics. It reads the router's final database, kept in pre_eco/, and
# writes 5_route.odb of the flow variant eco, which ORFS's own stages take to
# the final report and the GDS. Its 6_final files then replace the level's,
# so that sign-off and the own checks read the ECO's result. A final database
# newer than eco.done comes from a new routing run and is kept as pre_eco/.
# The merged GDS goes with them: left older than the copied DEF, ORFS would
# merge the GDS again on the next make and change its checksum, which the
# top's sign-off holds each partition's report to.
ECO_HOME ?= $(CURDIR)/build/flow
# The stage's incremental global route did not end on run T9 of the top, so
# the stage is stopped, and fails, after two hours.
ECO_TIMEOUT ?= 7200
ECO_FILES = 6_final.odb 6_final.gds 6_1_merged.gds 6_final.v 6_final.spef 6_final.sdc 6_final.def

# A level with ECO_POST_ settings in eco/settings.mk gets a second pass,
# eco/post_route.tcl, on the first pass's extraction. The stage, and either
# pass, is skipped when its inputs (scripts, settings and the database it
# starts from) hash as at its last finished run.
eco = base=$(ECO_HOME)/$(1)/results/asap7/$(1)/base; \
	eco=$(ECO_HOME)/$(1)/results/asap7/$(1)/eco; \
	saved=$$base/pre_eco; \
	if [ ! -f $$saved/6_final.odb ] || [ $$base/6_final.odb -nt $$base/eco.done ]; then \
	mkdir -p $$saved && for file in $(ECO_FILES); do cp -p $$base/$$file $$saved/ || exit 1; done; fi && \
	stamp=$$( { cat $(ECO_FIRST_$(1)) $$saved/6_final.odb; echo '$(ECO_SETTINGS_$(1))'; } | sha256sum | cut -d' ' -f1) && \
	post=$$( { echo $$stamp; cat eco/post_route.tcl $(ECO_POST_INPUTS_$(1)); echo '$(ECO_POST_$(1))'; } | sha256sum | cut -d' ' -f1) && \
	if [ -z '$(ECO_POST_$(1))' ]; then post=none; fi && \
	if [ -f $$base/eco.done ] && [ "$$(cat $$base/eco.stamp 2>/dev/null)" = "$$stamp $$post" ]; then \
	echo "$(1): the ECO's inputs are unchanged, its result is kept"; exit 0; fi && \
	rm -f $$base/eco.stamp && mkdir -p $$eco && cp $$saved/6_final.sdc $$eco/5_route.sdc && \
	if [ -f $$eco/5_4_eco.odb ] && [ -f $(ECO_HOME)/$(1)/objects/asap7/$(1)/eco/eco_after.spef ] && \
	[ "$$(cat $$eco/5_4_eco.stamp 2>/dev/null)" = "$$stamp" ]; then \
	echo "$(1): the ECO's first pass is unchanged, kept"; \
	else rm -f $$eco/5_4_eco.stamp && \
	timeout $(ECO_TIMEOUT) $(call orfs,$(1)) WORK_HOME=$(ECO_HOME)/$(1) FLOW_VARIANT=eco \
	run RUN_SCRIPT=$(CURDIR)/eco/base_fix.tcl ECO_SOURCE=$$saved RUN_LOG_NAME_STEM=5_4_eco \
	ECO_ROUTE_DRC=$(ECO_HOME)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt $(ECO_SETTINGS_$(1)) && \
	echo $$stamp > $$eco/5_4_eco.stamp; fi && \
	if [ $$post = none ]; then :; \
	elif [ -f $$eco/5_5_eco_post.odb ] && [ "$$(cat $$eco/5_5_eco_post.stamp 2>/dev/null)" = "$$post" ]; then \
	echo "$(1): the ECO's post-route pass is unchanged, kept" && cp $$eco/5_5_eco_post.odb $$eco/5_route.odb; \
	else rm -f $$eco/5_5_eco_post.stamp && \
	for round in a b; do \
	timeout $(ECO_TIMEOUT) $(call orfs,$(1)) WORK_HOME=$(ECO_HOME)/$(1) FLOW_VARIANT=eco \
	run RUN_SCRIPT=$(CURDIR)/eco/post_route.tcl RUN_LOG_NAME_STEM=5_5_eco_post_$$round \
	ECO_POST_ROUND=$$round $(ECO_POST_$(1)) || exit 1; done && \
	echo $$post > $$eco/5_5_eco_post.stamp; fi && \
	$(call orfs,$(1)) WORK_HOME=$(ECO_HOME)/$(1) FLOW_VARIANT=eco do-finish do-gds && \
	for file in $(ECO_FILES); do cp -p $$eco/$$file $$base/$$file || exit 1; done && \
	touch $$base/eco.done && echo "$$stamp $$post" > $$base/eco.stamp

# The clock balance, the clock wire repeaters, the post-route pass and the
# ECO settings serve the top alone (eco/settings.mk sets none for the
# partitions), so only the top's stage depends on them.
include eco/settings.mk
ECO_INPUTS = eco/base_fix.tcl
ECO_FIRST_fec_slice = $(ECO_INPUTS)
ECO_FIRST_fec_outer = $(ECO_INPUTS)
ECO_FIRST_fec_top = $(ECO_INPUTS) eco/clock_balance.tcl eco/clock_wires.tcl flow/fec_top/clock_procs.tcl
TOP_ECO_INPUTS = $(ECO_FIRST_fec_top) eco/post_route.tcl eco/settings.mk
# The mean clock arrival of the registers behind each partition port, at the
# slow and at the fast corner, each in a session of its own, with an ideal
# edge at clk. The top's post-route pass lines its own boundary registers up
# with them at both corners.
ECO_POST_INPUTS_fec_top = $(foreach level,fec_slice fec_outer,$(foreach corner,slow fast,$(call results,$(level))/$(level)_$(corner).ports))
# The stage always runs its recipe, which keeps the result when the hashes
# in eco.stamp match: the level's results are touched by flow/restamp.py, so
# dates can't tell whether the ECO's own inputs changed.
.PHONY: eco-force
$(call results,fec_slice)/eco.done: $(call results,fec_slice)/6_final.odb $(ECO_INPUTS) eco-force
	$(call eco,fec_slice)
$(call results,fec_outer)/eco.done: $(call results,fec_outer)/6_final.odb $(ECO_INPUTS) eco-force
	$(call eco,fec_outer)
$(call results,fec_top)/eco.done: $(call results,fec_top)/6_final.odb $(TOP_ECO_INPUTS) $(ECO_POST_INPUTS_fec_top) eco-force
	$(call eco,fec_top)

# PORT LATENCY
$(call results,fec_slice)/fec_slice_%.ports: $(call results,fec_slice)/eco.done flow/port_latency.tcl
	$(call orfs,fec_slice) run RUN_SCRIPT=$(CURDIR)/flow/port_latency.tcl PORT_CORNER=$* RUN_LOG_NAME_STEM=port_latency_$*
$(call results,fec_outer)/fec_outer_%.ports: $(call results,fec_outer)/eco.done flow/port_latency.tcl
	$(call orfs,fec_outer) run RUN_SCRIPT=$(CURDIR)/flow/port_latency.tcl PORT_CORNER=$* RUN_LOG_NAME_STEM=port_latency_$*

.PHONY: eco-slice eco-outer eco-top
eco-slice: slice-final
	$(MAKE) --no-print-directory $(call results,fec_slice)/eco.done
eco-outer: outer-final
	$(MAKE) --no-print-directory $(call results,fec_outer)/eco.done
eco-top: top-final
	$(MAKE) --no-print-directory $(call results,fec_top)/eco.done

# TIMING ECO TRIAL
# Sizing, Vt swap and buffering on a copy of a level's routed database at a
# shorter period, as far as incremental global routing (eco/trial.tcl). The
# parasitics are sign-off's. The top reads the partitions' views from
# TRIAL_SLICE_VIEWS and TRIAL_OUTER_VIEWS. Results go to TRIAL_HOME.
TRIAL_LEVEL ?= fec_slice
TRIAL_ODB ?= $(CURDIR)/$(call results,$(TRIAL_LEVEL))/6_final.odb
TRIAL_SLOW_SPEF ?= $(CURDIR)/build/signoff/$(TRIAL_LEVEL)/parasitics/SS.spef
TRIAL_FAST_SPEF ?= $(CURDIR)/build/signoff/$(TRIAL_LEVEL)/parasitics/FF.spef
TRIAL_SLICE_VIEWS ?= $(CURDIR)/$(call results,fec_slice)
TRIAL_OUTER_VIEWS ?= $(CURDIR)/$(call results,fec_outer)
TRIAL_LINE_PERIOD ?= 897.1
TRIAL_AXI_PERIOD ?= 1794.2
TRIAL_THREADS ?= 3
TRIAL_HOME ?= $(CURDIR)/build/eco_trial/$(TRIAL_LEVEL)

.PHONY: trial-eco
trial-eco:
	mkdir -p $(TRIAL_HOME)
	cp $(TRIAL_ODB) $(TRIAL_HOME)/base.odb
	$(call orfs,$(TRIAL_LEVEL)) WORK_HOME=$(TRIAL_HOME) NUM_CORES=$(TRIAL_THREADS) \
	SLICE_VIEWS=$(TRIAL_SLICE_VIEWS) OUTER_VIEWS=$(TRIAL_OUTER_VIEWS) \
	FEC_LINE_PERIOD=$(TRIAL_LINE_PERIOD) FEC_AXI_PERIOD=$(TRIAL_AXI_PERIOD) \
	TRIAL_DATABASE=$(TRIAL_HOME)/base.odb TRIAL_SLOW_SPEF=$(TRIAL_SLOW_SPEF) TRIAL_FAST_SPEF=$(TRIAL_FAST_SPEF) \
	run RUN_SCRIPT=$(CURDIR)/eco/trial.tcl RUN_LOG_NAME_STEM=trial

# TIMING ECO, ROUND 1
# Round 1 meets the raised line clock on a copy of each partition's routed
# base database (eco/round1.tcl), in the flow variant eco1 of a work area
# under build/eco1/. ORFS's own stages then write that variant's final
# report, 6_final files and GDS, and the base results stay as they are.
ECO1_LINE_PERIOD ?= 897.1
ECO1_AXI_PERIOD ?= 1794.2
ECO1_THREADS ?= 4

# The top's round reads the partitions' OTU3e2 views, which are written from
# their rounds' databases first.
ECO1_VIEWS_fec_top = SLICE_VIEWS=$(CURDIR)/build/eco1/fec_slice/results/asap7/fec_slice/eco1 \
	OUTER_VIEWS=$(CURDIR)/build/eco1/fec_outer/results/asap7/fec_outer/eco1

# A round is kept when its script, its start database, its periods and the
# views that it reads hash as at its last finished run.
ECO1_VIEW_FILES = $(foreach level,fec_slice fec_outer,$(foreach name,$(level).lef $(level)_slow.lib $(level)_typical.lib $(level)_fast.lib,\
	$(CURDIR)/build/eco1/$(level)/results/asap7/$(level)/eco1/$(name)))
ECO1_INPUTS_fec_top = $(ECO1_VIEW_FILES)

eco1 = home=$(CURDIR)/build/eco1/$(1); base=$(CURDIR)/$(call results,$(1)); \
	stamp=$$( { cat eco/round1.tcl $$base/6_final.odb $$base/6_final.spef $(ECO1_INPUTS_$(1)); \
	echo '$(ECO1_LINE_PERIOD) $(ECO1_AXI_PERIOD)'; } | sha256sum | cut -d' ' -f1) && \
	if [ -f $$home/results/asap7/$(1)/eco1/6_final.gds ] && [ "$$(cat $$home/eco1.stamp 2>/dev/null)" = "$$stamp" ]; then \
	echo "$(1): the round's inputs are unchanged, its result is kept"; exit 0; fi && \
	rm -f $$home/eco1.stamp && mkdir -p $$home/start $$home/results/asap7/$(1)/eco1 && \
	for file in 6_final.odb 6_final.spef; do cp -p $$base/$$file $$home/start/ || exit 1; done && \
	$(call orfs,$(1)) WORK_HOME=$$home FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_THREADS) \
	FEC_LINE_PERIOD=$(ECO1_LINE_PERIOD) FEC_AXI_PERIOD=$(ECO1_AXI_PERIOD) $(ECO1_VIEWS_$(1)) \
	run RUN_SCRIPT=$(CURDIR)/eco/round1.tcl ECO_SOURCE=$$home/start RUN_LOG_NAME_STEM=5_4_round1 && \
	$(call orfs,$(1)) WORK_HOME=$$home FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_THREADS) \
	FEC_LINE_PERIOD=$(ECO1_LINE_PERIOD) FEC_AXI_PERIOD=$(ECO1_AXI_PERIOD) $(ECO1_VIEWS_$(1)) do-finish do-gds && \
	echo $$stamp > $$home/eco1.stamp

.PHONY: eco1-slice eco1-outer eco1-top
eco1-slice: eco-slice
	$(call eco1,fec_slice)
eco1-outer: eco-outer
	$(call eco1,fec_outer)
eco1-top: eco-top eco1-slice eco1-outer
	$(MAKE) --no-print-directory ECO1_LEVEL=fec_slice eco1-level-views
	$(MAKE) --no-print-directory ECO1_LEVEL=fec_outer eco1-level-views
	$(call eco1,fec_top)

# Sign-off of the OTU3e2 revision of each level, by its own configuration
# (signoff/LEVEL_eco.toml). The top's reads the partitions' OTU3e2 reports.
.PHONY: signoff-eco1 signoff-eco1-slice signoff-eco1-outer signoff-eco1-top
signoff-eco1: signoff-eco1-top
signoff-eco1-slice: eco1-slice
	signoff run signoff/fec_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fec_slice_eco
signoff-eco1-outer: eco1-outer
	signoff run signoff/fec_outer_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fec_outer_eco
signoff-eco1-top: eco1-top signoff-eco1-slice signoff-eco1-outer
	signoff run signoff/fec_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fec_top_eco

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and SDC
# for each mode, of every level and revision, in build/handoff/LEVEL/REVISION/
# with a MANIFEST. SPEF and SDC are sign-off's own, so the levels are signed
# off first. tools/handoff.py fails when a view of a revision is missing.
.PHONY: handoff top-views eco1-views
top-views: eco-top
	$(MAKE) --no-print-directory $(call results,fec_top)/fec_top.lef

eco1_views = for corner in slow typical fast; do \
	$(call orfs,$(1)) WORK_HOME=$(CURDIR)/build/eco1/$(1) FLOW_VARIANT=eco1 \
	FEC_LINE_PERIOD=$(ECO1_LINE_PERIOD) FEC_AXI_PERIOD=$(ECO1_AXI_PERIOD) $(ECO1_VIEWS_$(1)) \
	run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	VIEW_CORNER=$$corner VIEW_STAGE=6_final FEC_VIEW=1 RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

eco1-views:
	for level in fec_slice fec_outer fec_top; do \
	[ -f build/eco1/$$level/results/asap7/$$level/eco1/6_final.odb ] || continue; \
	$(MAKE) --no-print-directory ECO1_LEVEL=$$level eco1-level-views || exit 1; \
	done

# Views newer than the round's database and than the view script are kept.
.PHONY: eco1-level-views
eco1-level-views:
	results=build/eco1/$(ECO1_LEVEL)/results/asap7/$(ECO1_LEVEL)/eco1; \
	if [ -f $$results/$(ECO1_LEVEL).lef ] && [ -z "$$(find $$results/6_final.odb flow/write_views.tcl $(wildcard constraints/$(ECO1_LEVEL).budget.tcl) -newer $$results/$(ECO1_LEVEL).lef)" ]; then \
	echo "$(ECO1_LEVEL): OTU3e2 views are newer than their database, kept"; \
	else $(call eco1_views,$(ECO1_LEVEL)); fi

handoff:
	python3 tools/handoff.py --build build --out build/handoff
