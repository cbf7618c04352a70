# spearmint-fec

spearmint-fec is the super-FEC decoder of one OTU3 line: a three-iteration
concatenated BCH decoder (inner BCH(2040,1930) over GF(2^11), outer
BCH(3860,3824) over GF(2^12)) that takes 40-bit words at the line clock,
decodes each 130,560-bit frame in three inner and outer passes, and sends the
corrected frame on. An AXI4-Lite port gives correction counters and a
decoder-failure interrupt. It is built in ASAP7 with OpenROAD-flow-scripts as
three levels: `fec_slice` (five 256x128 SRAMs, hardened once and placed four
times), `fec_outer` and `fec_top`.

![fec_top after routing](runs/img/fec_top_t16e4.png)

`fec_top` after detailed routing and the ECO stage (run T16e4): the four `fec_slice` instances
along the south edge, `fec_outer` above the middle channel, and the top's
own logic in the band, coloured by unit; the middle channel between the
slices is held empty during global placement.

## Status

The design is **not signed off**, and release 1.0 is not declared. Every
level ends `SIGNOFF PASS` at the base clock and at 897.1 ps after the
OTU3e2 round (`fec_top` +17.2 ps and +3.5 ps at 929.8 ps, +11.0 ps and +1.1 ps at 897.1 ps), but two of the project's own checks fail on
the top in both revisions: flat timing of the hierarchy, on the crossbar
mask paths into `u_slice0`, and the skew of register pairs across a
partition boundary. Both stand in `signoff/pending` with their figures and
causes. No clean build has been run from the commit that these figures
come from, so the release run is still to come.

The figures below are those of T16e4 and E4, built by the flow of
`ee31be6`. Commit `87cec15` changed the top's post-route pass (the
boundary registers lined up with the registers behind each partition
port, [runs/ninth_routing.rst](runs/ninth_routing.rst)), so main no longer
rebuilds T16e4 but T16e5. T16e5 routed with no violation (setup +12.8 ps at
SS, hold +2.0 ps at FF on the pass's extraction), and its sign-off and the
OTU3e2 round on it (E5) ran, but their verdicts, change lists and own
checks were lost with the machine before they were read. A clean build of
`87cec15` (C4) reached the slice's ECO stage (`fec_outer` signed off in
both revisions, both partitions' routes bit for bit as before) and was
stopped before the top; until a build of main finishes, nothing in the
table is from main's flow.

The top's routed database T16 went through the ECO stage: the first pass
of T16e3, unchanged, then the new post-route pass (`eco/post_route.tcl`,
run T16e4), which repairs on the first pass's extraction what the first
pass had timed without wires. It put eleven repeaters on the two scan
output nets, three mask nets and two funnel clock leaves, sized two cells
and put 70 delay cells in front of hold endpoints, with a larger margin on
paths from the slices, where flat timing reads hold worse than the slices'
views. On T16e4 sign-off passes setup (+17.2 ps at SS), hold
(+3.5 ps at FF), slew, clock slew, IR drop (VDD 1.13%, VSS 1.31%), DRC and LVS,
and power comes to 149.39 mW over all levels. The top's OTU3e2 round
(E4, `make eco1-top`) closes 897.1 ps on the partitions' OTU3e2 views with
7 buffers and 9 Vt swaps (0.036% of the cells), SLVT 0.55%: setup
+11.0 ps, hold +0.4 ps on the ECO's extraction, and sign-off of the OTU3e2 configuration passes (+11.0 ps setup at SS, +1.1 ps hold at FF, 44.59 Gbit/s, 153.54 mW).

Flat timing of the hierarchy meets hold at SS and FF in both revisions and
misses setup at SS on four crossbar mask bits into `u_slice0` (-39.5 ps at
929.8 ps; -52.3 ps and 9 endpoints at 897.1 ps), where sign-off through the
slice's view meets them. The mean clock arrival of each partition lies
within 22.5 ps of the top's at SS, but single register pairs across a
boundary stand up to 64.5 ps apart against 46.5 ps.

The figures come from the runs named in the table; [runs/runs.rst](runs/runs.rst)
gives their commits. T16e4 and E4 were built by the flow of `ee31be6`,
on the partitions of C2 and E3 and the RTL of `f3f1a28`; the table's other
runs are as their records give. The records are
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
| setup slack, SS, signed off | 0 or better | `fec_outer` +98.5 ps; `fec_slice` +16.6 ps; `fec_top` +17.2 ps, every mode and corner, scan outputs included | C2, C3, T16e4 |
| hold slack, FF, signed off | 0 or better | `fec_outer` +3.5 ps; `fec_slice` +5.0 ps; `fec_top` +3.5 ps at FF, +26.5 ps at SS (T16e3: -3.4 ps at FF) | C2, C3, T16e4 |
| OTU3e2 revision at 897.1 ps, signed off | setup and hold 0 or better, at most 3% of cells added or moved, SLVT at most 35% | `fec_slice` +13.1 ps and +5.0 ps, 7 Vt swaps, 0 added or moved; `fec_outer` +87.1 ps and +3.5 ps, no change; `fec_top` +11.0 ps and +0.4 ps, 7 added, 9 Vt swaps, 0.036% added or moved, sign-off PASS | E3, C3, E4 |
| flat timing of the hierarchy | 0 or better | base: setup -39.5 ps (func, SS, `u_crossbar.xb_mask[52]` into `u_slice0`, 4 endpoints), met at FF and in shift; hold +3.3 ps (SS) and +2.9 ps (FF). OTU3e2: setup -52.3 ps (func, SS, 9 endpoints), hold met (T16e3: setup -54.9 ps, hold -15.7 ps) | T16e4, E4 |
| clock arrival across levels | within 46.5 ps of the top's mean (44.9 ps at 897.1 ps) | slices +2.2 to +12.0 ps from the top's mean at SS; `fec_outer` +22.5 ps; `axi_clk` -3.1 ps; worst skew across a boundary -64.5 ps at SS (`u_tx_framer.rd_row[5]` into `u_slice1`) and -54.5 ps at FF, the same pairs at 897.1 ps (-64.7 ps, -54.5 ps); sign-off's port skew passes | T16e4, E4 |
| global-route overflow | none | 0 at the partitions; `fec_top` 0 after every route (T14: 60 gcells after repair, at the middle channel's mouth) | C2, T16 |
| detailed-route, DRC and LVS faults | none | 0, 0, 0 at every level (the top's DRC deck on 292 of its 1,457 windows) | C2, T16e4 |
| utilization on the placed scan netlist | 56% per partition | 55.8% slice, 56.3% outer (57.6% and 57.7% after routing) | R8 and R9, R7 |
| outlines, channels | slice 2:1, outer square, top 3:2; channels at most 12 um | outlines as in the table above; channel below `fec_outer` 11.90 um; `make check-targets` passes at every level | all, T8 |
| SRAM orientation | R0, R180, MX or MY only | R180 and MX | R6 |
| SLVT share | at most 15% at base, 35% after an ECO round | 0.3% slice, 0.2% outer, 0.51% top after routing; 0.37%, 0.21% and 0.55% after the OTU3e2 rounds | C2, T16e4, E3, E4 |
| IR drop | partitions at most 1% per rail, top at most 2% | `fec_outer` 0.24%; `fec_slice` 0.25%; `fec_top` VDD 1.13%, VSS 1.31% (T16e3: 0.84%, 0.88%) | C2, T16e4 |
| power on the workload, SRAMs at 1.5 mW or more | reported | `fec_outer` 5.41 mW; `fec_slice` 32.91 mW, of which 22.83 mW SRAM; `fec_top` 149.39 mW over all levels, 12.33 mW of it in the top's own cells | C2, T16e4 |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 (`fec_outer` run), 29 of 30 and 19 of 20 (`fec_slice` run), 27 of 30 and 19 of 20 (`fec_top` run) | R7, R9, T8 |
| coverage | 90% of lines and branches | 99.93% of lines, 98.79% of branches (`fec_top` run) | T8 |
| CI time | 180 minutes at most | 16 minutes on a loaded 15-core machine (sign-off runs beside it), empty HOME, clean clone | CI of `1b68376` |

The project's own checks, last run on C2's partitions and T16e4, and on
E3's partitions and E4 for the OTU3e2 revision: the scan shift and capture
simulation passes on the routed netlists of every level (the top's six
chains of 5,598, 5,598, 5,598, 5,598, 4,489 and 43 flops through the
partitions' own netlists, 0 wrong bits, all 155 clock gates enabled in
shift; base revision only); the floorplan targets pass at every level; the
four-state simulation passes on the RTL (5,510 cycles checked, no unknown
control output after reset; not rerun in this pass). Flat timing of the
hierarchy and the skew across partition boundaries fail on the top in
both revisions as the table gives, and stand in `signoff/pending`. Each
item is described in [runs/eighth_routing.rst](runs/eighth_routing.rst).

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
| `make own-checks` | flat timing of the hierarchy in `sta`, skew across levels, floorplan targets |
| `make own-checks-eco1` | flat timing and skew across levels of the OTU3e2 revision at its periods |
| `make xcheck` | the four-state simulation in Icarus |
| `make scan-sim` | the scan shift and capture simulation through every chain |
| `make scan-sim-eco1` | the same simulation on the OTU3e2 revision's final netlists |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |

`build/` is made by the commands and never committed.
