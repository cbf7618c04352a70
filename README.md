# spearmint-fec

spearmint-fec is the super-FEC decoder of one OTU3 line: a three-iteration
concatenated BCH decoder (inner BCH(2040,1930) over GF(2^11), outer
BCH(3860,3824) over GF(2^12)) that takes 40-bit words at the line clock,
decodes each 130,560-bit frame in three inner and outer passes, and sends the
corrected frame on. An AXI4-Lite port gives correction counters and a
decoder-failure interrupt. It is built in ASAP7 with OpenROAD-flow-scripts as
three levels: `fec_slice` (five 256x128 SRAMs, hardened once and placed four
times), `fec_outer` and `fec_top`.

![fec_top after routing](runs/img/fec_top_c5.png)

`fec_top` after detailed routing and the ECO stage (clean build C5): the four `fec_slice` instances
along the south edge, `fec_outer` above the middle channel, and the top's
own logic in the band, coloured by unit; the middle channel between the
slices is held empty during global placement.

## Status

**Release 1.0 is commit `d8af97b`.** One `make signoff` of that commit from
a clean clone, with an empty HOME and an empty build folder (clean build
C5, `make -j4 NUM_CORES=8 SIGNOFF_ARGS=--record signoff`, 4 h 45 min),
rebuilt every level from the RTL to GDS in both revisions and gave
`SIGNOFF PASS` for all six configurations: `fec_slice`, `fec_outer` and
`fec_top` at 929.8 ps (1.0755 GHz), and `fec_slice_eco`, `fec_outer_eco`
and `fec_top_eco` at 897.1 ps (1.1146 GHz) after the OTU3e2 round. Each
configuration was then run again with `--release` on that build, each to
its end, and all six end `SIGNOFF PASS`
([runs/tenth_routing.rst](runs/tenth_routing.rst),
[runs/eleventh_routing.rst](runs/eleventh_routing.rst)). `d8af97b` stays
buildable as it is; the commits after it work towards release 1.1
(below).

What is signed off: every check of the `signoff` command on every level
and revision, at the periods above. What is open: two of the project's own
checks fail on the top in both revisions, and stand in `signoff/pending`
with their figures, causes and attempts:

- flat timing of the hierarchy misses setup at SS on crossbar mask bits
  into `u_slice0`: -36.1 ps (4 endpoints) at 929.8 ps and -49.2 ps
  (9 endpoints) at 897.1 ps, where sign-off through the slice's view meets
  them. Hold is met flat at SS and FF, and so is setup at FF and in shift.
  The slice's view times its inputs from an ideal edge, and the mask nets
  reach the slice with a slow one; four attempts at the top have not
  closed it, and the fix left (the slice's inputs constrained with the
  top's edges) rebuilds the partitions.
- the skew of register pairs across a partition boundary is within
  46.5 ps at SS (+46.3 ps) at 929.8 ps, and misses at FF (-55.6 ps,
  `u_slice2/stat_ones[0]` into `u_stat`); at 897.1 ps the limit is 44.9 ps
  and both corners miss (+46.2 ps at SS, -55.6 ps at FF). Three attempts
  have not closed it.

Release 1.0 is declared under the rule that a miss may remain once three
different, well-founded attempts have not closed it; these rows are that
case, and a chip team receiving the block should read them before
integration.

The top's routed database went through the ECO stage: the first pass
(`eco/base_fix.tcl`), then the post-route pass (`eco/post_route.tcl`) in
two sessions on the first pass's extraction. Round a sized the leaf clock
buffer ahead of the latest boundary registers and put in two clock and
nine data repeaters; round b put 35 delay cells in front of hold
endpoints. On C5 sign-off passes setup (+27.2 ps at SS), hold (+5.5 ps at
FF), slew, IR drop (VDD 1.13%, VSS 1.31%), DRC and LVS, and power comes to
149.39 mW over all levels. The top's OTU3e2 round (E6, `make eco1-top`)
closes 897.1 ps on the partitions' OTU3e2 views with 7 hold buffers and 7
Vt swaps (0.036% of the cells), SLVT 0.54%; its sign-off passes (+10.5 ps
setup at SS, +1.1 ps hold at FF, 44.59 Gbit/s, 153.55 mW).

The figures come from the runs named in the table; [runs/runs.rst](runs/runs.rst)
gives their commits. The figures of every level and revision in the
table below come from the clean build C5 of `d8af97b` (flow of `87cec15`,
RTL of `f3f1a28`), unless a row names another run; the other runs are as
their records give. The records are
[runs/tenth_routing.rst](runs/tenth_routing.rst),
[runs/ninth_routing.rst](runs/ninth_routing.rst),
[runs/eighth_routing.rst](runs/eighth_routing.rst),
[runs/seventh_routing.rst](runs/seventh_routing.rst),
[runs/sixth_routing.rst](runs/sixth_routing.rst),
[runs/fifth_routing.rst](runs/fifth_routing.rst),
[runs/fourth_routing.rst](runs/fourth_routing.rst),
[runs/third_routing.rst](runs/third_routing.rst),
[runs/trial_eco.rst](runs/trial_eco.rst) and
[runs/eco_round1.rst](runs/eco_round1.rst), and for the earlier passes
[runs/second_routing.rst](runs/second_routing.rst) and
[runs/first_routing.rst](runs/first_routing.rst).

RTL freeze is declared at commit `f3f1a28`, with these outlines, which the
56% utilization of each partition on its placed scan netlist sets. It is
confirmed by the trial ECO at 897.1 ps (R17 in the design review) on the
partitions: sizing and Vt swaps close `fec_slice` (R6: -9.1 to +12.2 ps) and
`fec_outer` needs none. On the top it was repeated on T16e3 (X2): sizing,
Vt swaps and five hold buffers close setup (-32.2 to +11.0 ps at SS) and
hold with 0.04% of the instances added or moved and SLVT at 0.6%, and the
six slew misses of the base revision stay (the trial's moves do not reach
them); the trial times the slices through their Liberty views, which the
flat timing finds optimistic on the masks into `u_slice0`. A later RTL
change needs a reason from a report, a review or a failing test.

| level | die (um) | core (um) |
|---|---|---|
| `fec_slice` | 105.6 x 211.2 | 104.49 x 208.98 (0.54, 1.08 to 105.03, 210.06) |
| `fec_outer` | 74.52 x 74.52 | 73.44 x 72.36 (0.54, 1.08 to 73.98, 73.44) |
| `fec_top` | 462 x 308 | 459.81 x 305.64 (1.08, 1.08 to 460.89, 306.72) |

| target | limit | measured | run |
|---|---|---|---|
| line clock | 929.8 ps (1.0755 GHz) | constraints at 929.8 ps | all |
| throughput (`bench_frame_cycles`) | at most 3,264 cycles | 3,264 | bench `workload` |
| latency, first word in to last word out | at most 16,320 cycles | 15,211 in the bench; 16,315 worst case of the schedule | bench `workload`, `spacing` |
| setup slack, SS, signed off | 0 or better | `fec_outer` +98.5 ps; `fec_slice` +16.6 ps; `fec_top` +27.2 ps, every mode and corner, scan outputs included | C5 |
| hold slack, FF, signed off | 0 or better | `fec_outer` +3.5 ps; `fec_slice` +5.0 ps; `fec_top` +5.5 ps at FF, +24.9 ps at SS | C5 |
| OTU3e2 revision at 897.1 ps, signed off | setup and hold 0 or better, at most 3% of cells added or moved, SLVT at most 35% | `fec_slice` +13.1 ps and +5.0 ps, 7 Vt swaps, 0 added or moved; `fec_outer` +87.1 ps and +3.5 ps, no change; `fec_top` +10.5 ps and +1.1 ps, 7 added, 7 Vt swaps, 0.036% added or moved; SIGNOFF PASS at every level | C5 (E6 on the top) |
| flat timing of the hierarchy | 0 or better | **open**: base: setup -36.1 ps (func, SS, `u_crossbar.xb_mask[52]` into `u_slice0`, 4 endpoints), met at FF and in shift; hold +2.6 ps (SS) and +2.7 ps (FF). OTU3e2: setup -49.2 ps (func, SS, `xb_mask[95]`, 9 endpoints), hold +2.5 ps (SS) and +1.1 ps (FF) | C5 (E6) |
| clock arrival across levels | within 46.5 ps of the top's mean (44.9 ps at 897.1 ps) | slices +4.9 to +14.5 ps from the top's mean at SS, +13.3 to +22.3 ps at FF; `fec_outer` +24.9 ps and +20.0 ps; `axi_clk` -0.3 ps and -16.9 ps; worst skew across a boundary +46.3 ps at SS (met) and **-55.6 ps at FF** (`u_slice2/stat_ones[0]` into `u_stat`); at 897.1 ps **+46.2 ps at SS and -55.6 ps at FF**; sign-off's port skew passes | C5 (E6) |
| global-route overflow | none | 0 at the partitions; `fec_top` 0 after every route (T14: 60 gcells after repair, at the middle channel's mouth) | C2, T16 |
| detailed-route, DRC and LVS faults | none | 0, 0, 0 at every level (the top's DRC deck on 292 of its 1,457 windows) | C5 |
| utilization on the placed scan netlist | 56% per partition | 55.8% slice, 56.3% outer (57.6% and 57.8% after routing) | C5 |
| outlines, channels | slice 2:1, outer square, top 3:2; channels at most 12 um | outlines as in the table above; channel below `fec_outer` 11.90 um; `make check-targets` passes at every level | all, T8 |
| SRAM orientation | R0, R180, MX or MY only | R180 and MX | R6 |
| SLVT share | at most 15% at base, 35% after an ECO round | 0.3% slice, 0.2% outer, 0.5% top after routing (`make check-targets`); 0.54% top after the OTU3e2 round (the round's log) | C5 (E6) |
| IR drop | partitions at most 1% per rail, top at most 2% | `fec_outer` 0.24% (VDD), 0.24% (VSS); `fec_slice` 0.23%, 0.25%; `fec_top` VDD 1.13%, VSS 1.31%; OTU3e2: `fec_top` 1.16%, 1.35% | C5 |
| power on the workload, SRAMs at 1.5 mW or more | reported | `fec_outer` 5.41 mW; `fec_slice` 32.91 mW, of which 22.83 mW SRAM; `fec_top` 149.39 mW over all levels, 12.33 mW of it in the top's own cells; OTU3e2: `fec_top` 153.55 mW | C5 |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 (`fec_outer` run), 29 of 30 and 19 of 20 (`fec_slice` run), 27 of 30 and 19 of 20 (`fec_top` run) | C5 |
| coverage | 90% of lines and branches | 99.93% of lines, 98.79% of branches (`fec_top` run) | C5 |
| CI time | 20 minutes | 16 minutes on a loaded 15-core machine (sign-off runs beside it), empty HOME, clean clone | CI of `1b68376` |

The project's own checks in C5, run by its `make signoff`: the scan shift
and capture simulation passes on the routed netlists of every level in both
revisions (the top's six chains of 5,598, 5,598, 5,598, 5,598, 4,489 and 43
flops through the partitions' own netlists, 0 wrong bits, all 155 clock
gates enabled in shift); the floorplan targets pass at every level; the
four-state simulation passes on the RTL (5,510 cycles checked, no unknown
control output after reset). Flat timing of the hierarchy and the skew
across partition boundaries fail on the top as the table gives, and stand
in `signoff/pending`. Each item is described in
[runs/tenth_routing.rst](runs/tenth_routing.rst).

## Release history

| release | commit | build | sign-off | left open |
|---|---|---|---|---|
| 1.0 | `d8af97b` (flow of `87cec15`, RTL of `f3f1a28`) | clean build C5, 4 h 45 min | `SIGNOFF PASS` for all six configurations, plain and with `--release`; `fec_top` +27.2 ps setup at SS, +5.5 ps hold at FF, 149.39 mW; `fec_top_eco` +10.5 ps, +1.1 ps, 153.55 mW | flat setup -36.1 ps (-49.2 ps at 897.1 ps); skew across a boundary -55.6 ps at FF (and +46.2 ps at SS at 897.1 ps); the views read boundary setup up to 73.7 ps and hold up to 13.3 ps better than flat timing |
| 1.1 | not declared | | | see below |

## Towards release 1.1

The commits after release 1.0 change how the partitions' views are written
and checked, and how the top lines up its boundary registers:

- `make view-gap` compares, for every partition pin of the top, setup at SS
  and hold at FF through the views with flat timing. It fails on release
  1.0 (1,183 pins over the 25 ps setup tolerance, worst 73.7 ps).
- The views are written at a 200 ps edge on every data input for their
  setup arcs and at the fastest edge that the top gave each port group for
  their hold arcs, with the 200 ps limit on each pin and no driving cell.
  The figures come from `flow/boundary_budget.tcl` on C5, and
  `tools/port_budget.py` writes them into `constraints/LEVEL.budget.tcl`.
- The partitions' port latencies are written at SS and FF, and the top's
  boundary step judges both corners and delays early registers.

The development build T17 (C5's partitions kept, the top rebuilt from
synthesis with the flow of `2a3013c`, and its ECO stage run on the views of
`43ee0a6`) shows the effect on the mask paths:
before its ECO stage the worst flat setup through a partition pin is
+57.1 ps, against -36.1 ps on release 1.0, and the views read setup within
16.2 ps of flat. It also showed what the method still leaves: a scan
input timed from an ideal edge, hold arcs written at the edge limit, which
is the best case for hold (now written at the fastest edges), and hold
margin at the boundary inputs that the faster lanes leave to the top. Its
ECO stage put 1,267 hold buffers in (C5: 594) and its incremental global
route did not end. A fresh route (T17c) left 2,115 gcells over capacity at
`u_slice3`'s pins and cleared them only with detours that the stage refused,
so T17 is not signed off. With the HB delay cells freed for that hold
repair the same endpoints took 74 cells (T17d), but its incremental route
had not ended either
([runs/eleventh_routing.rst](runs/eleventh_routing.rst)). Release 1.1 is
not declared, and the figures of the targets table are release 1.0's.

A `make signoff` of the commits after `d8af97b` follows T17's flow, whose
top did not get through its ECO stage, and has not been run from a clean
checkout. Release 1.0 is built from `d8af97b`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), integration notes and the design review |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the kit's SRAM and clock gate |
| `tests/` | `cases/`: vectors written by `model/gen_cases.py`; `unit/`: unit benches of each partition; `xcheck/`: the four-state simulation; `scan/`: the scan shift simulation |
| `constraints/` | SDC per level, both modes |
| `flow/` | ORFS configurations and the project's Tcl hooks per level, the placed-database and floorplan checks, the layout picture scripts |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Python 3.11 with numpy, and KLayout's Python module for the layout
pictures. Icarus Verilog 13 runs the four-state simulation and the outer unit
bench, and OpenSTA (`sta`) the flat timing of the hierarchy.

## Commands

| command | does |
|---|---|
| `./.ci/run` (`make ci`) | the CI test: model tests, the testbench, its coverage and its mutants through `signoff`, the slice and outer flows through global placement with `flow/check_placed.tcl` and the early sign-off, the top's early sign-off on its synthesized netlist, and the floorplan check |
| `make model-test`, `make cases` | model tests; regenerate the vectors |
| `make slice-place`, `outer-place`, `top-place` | ORFS through global placement, output in `build/flow/LEVEL/` |
| `make slice-final`, `outer-final`, `top-final` | ORFS through the tree, routing, fill and GDS |
| `make slice-views`, `outer-views` | a partition's LEF and its Liberty view for each corner, for the top |
| `make eco-slice`, `eco-outer`, `eco-top` | the ECO stage on a level's routed database (`eco/base_fix.tcl`, with the top's clock wire repeaters and clock balance, and the level's settings from `eco/settings.mk`; for the top, then the post-route pass `eco/post_route.tcl` in two sessions on the first pass's extraction, which reads each partition's port latency file from `flow/port_latency.tcl`); its result replaces the level's final files unless it routed with violations or made a figure (slew misses, hold, setup) worse; a result that still misses somewhere is taken further with a warning, for sign-off to judge; each pass is kept while the hash of its inputs is unchanged |
| `make trial-eco TRIAL_LEVEL=...` | the trial ECO at 897.1 ps on a copy of a level's routed database |
| `make eco1-slice`, `eco1-outer`, `eco1-top` | the first ECO round of the OTU3e2 revision on a copy of a level's database; the top's reads the partitions' OTU3e2 views |
| `make signoff-eco1` | sign-off of the OTU3e2 revision of every level by its own configuration (`signoff/LEVEL_eco.toml`) |
| `make eco1-views` | the Liberty views and abstract of each level's OTU3e2 revision |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level and revision in `build/handoff/`, with a manifest; fails while any view is missing |
| `make cell-count` | cells, flops and area per unit of a level's netlist |
| `make signoff` | `signoff run` on each level and revision in order, then the project's own checks below; `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
| `make own-checks` | flat timing of the hierarchy in `sta`, skew across levels, floorplan targets, and the partitions' views against flat timing |
| `make own-checks-eco1` | flat timing, skew across levels and the views against flat timing for the OTU3e2 revision at its periods |
| `make view-gap` | setup at SS and hold at FF through every partition pin of the top, through the views and flat (`flow/view_timing.tcl`, `flow/boundary_budget.tcl`, `tools/view_gap.py`); fails where a view reads better than flat by more than 25 ps in setup or 15 ps in hold |
| `make port-cells` | buffers and hold cells behind each input port group of the partitions |
| `tools/port_budget.py` | writes a partition's budget table (`constraints/LEVEL.budget.tcl`: measured input delays, the 200 ps edge limit and the fastest edges, which the views are written at) from the boundary figures of a flat run |
| `make xcheck` | the four-state simulation in Icarus |
| `make scan-sim` | the scan shift and capture simulation through every chain |
| `make scan-sim-eco1` | the same simulation on the OTU3e2 revision's final netlists |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |

`build/` is made by the commands and never committed.
