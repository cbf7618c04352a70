# spearmint-fec

spearmint-fec is the super-FEC decoder of one OTU3 line: a three-iteration
concatenated BCH decoder (inner BCH(2040,1930) over GF(2^11), outer
BCH(3860,3824) over GF(2^12)) that takes 40-bit words at the line clock,
decodes each 130,560-bit frame in three inner and outer passes, and sends the
corrected frame on. An AXI4-Lite port gives correction counters and a
decoder-failure interrupt. It is built in ASAP7 with OpenROAD-flow-scripts as
three levels: `fec_slice` (five 256x128 SRAMs, hardened once and placed four
times), `fec_outer` and `fec_top`.

![fec_top after routing](runs/img/fec_top_t16.png)

`fec_top` after detailed routing (run T16): the four `fec_slice` instances
along the south edge, `fec_outer` above the middle channel, and the top's
own logic in the band, coloured by unit; the middle channel between the
slices is held empty during global placement.

## Status

The design is **not signed off**. Both partitions end `SIGNOFF PASS` at the
base clock and again at 897.1 ps after the ECO round of the OTU3e2
revision. One `make -j2 NUM_CORES=8 signoff` from an empty build folder at
`0246615` (run C2) rebuilt them and signed them off again: `fec_slice` is
run R9 figure for figure (+16.6 ps setup at SS, +5.0 ps hold at FF) and
`fec_outer` is run C1's (+98.5 ps, +3.5 ps); their OTU3e2 round on those
databases (run E3) passed as well (+13.1 ps and +87.1 ps at 897.1 ps, 7 Vt
swaps in the slice, no change in the outer).

The top is not signed off. Its last full sign-off is run T12b
(`SIGNOFF OPEN fec_top: 26 passed; open: slack, clocks, electrical`, the
table below). The clean build's top, run T14, routed with six M6 shorts at
the mouth of the middle channel below `fec_outer`, and the make stopped in
its ECO stage on an assertion in OpenSTA. Sign-off's timing groups on T14
pass the register file's port skew and the scan output's setup, which were
open on T12b, and `axi_clk` meets hold; they fail on one clock net into
the middle channel between the slices, where the placer had put 380 cells
and whose route detoured round the crowded mouth: 1,029 ps of slew there,
hold -355.6 ps at FF (237 endpoints), setup -19.5 ps (4 endpoints) and
pulse width behind it, and 151 slew misses in all. A floorplan that gave
that channel no rows (run T15) stopped in slew repair on global routes,
since repair's buffers then fell beyond the legalizer's reach. The flow on
main keeps the rows and holds global placement out of the channel with a
placement blockage that it removes afterwards (run T16): its global
routing step took 17 minutes against 47, ended every route without
overflow, and left setup at -27.6 ps (4 endpoints), hold at -63.4 ps and 8
slew misses in the flow's view, against -129.5 ps, -460.3 ps and 150 on
T14, and detailed routing ended with no violation (T14: six shorts).
Sign-off's timing groups on T16 meet setup in every mode and corner, the
port skew and the scan outputs, and leave hold at -22.6 ps at FF (181
endpoints), 17 slew misses (worst 674 ps) and one funnel leaf's clock slew
(253 ps), for the ECO stage; T16 has not been through that stage, the
other groups or the own checks. The ECO stage now reads its hold endpoints before it
changes the netlist, and routes again the nets that the router left in a
violation; on T14 its incremental global route after hold repair had not
ended after 55 minutes. The record is
[runs/sixth_routing.rst](runs/sixth_routing.rst).

The figures come from the runs named in the table; [runs/runs.rst](runs/runs.rst)
gives their commits. R9, E2 and T9 were built by the flows of `b6ba99c` to
`8d92652`, R7 and T8 by that of `95aa65e` and `b5888aa`, C1 by that of
`cf5fc30`, T12b by that of `e1c522f`, and C2, E3 and T14 by that of
`0246615`, all on the RTL of `f3f1a28`. The
records are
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
`fec_outer` needs none. On the top (T7) five scan links from the west edge
stayed open, which T8's east scan ports address; the trial has not been
repeated on T8. A later RTL change needs a reason from a report, a review or a
failing test.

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
| setup slack, SS, signed off | 0 or better | `fec_outer` +98.5 ps; `fec_slice` +16.6 ps; `fec_top` +4.1 ps between registers (func), and -1.5 ps from `u_slice2/scan_out` to the port `scan_out[2]` (T14, timing groups only: -19.5 ps at 4 endpoints, the scan output met) | C2, T12b |
| hold slack, FF, signed off | 0 or better | `fec_outer` +3.5 ps; `fec_slice` +5.0 ps; `fec_top` -118.3 ps at FF and -207.0 ps at SS (674 endpoints in shift at FF, `clk` into `axi_clk` in the register file; T14, timing groups only: -355.6 ps at FF, 237 endpoints, behind one detoured clock net, `axi_clk` met) | C2, T12b |
| OTU3e2 revision at 897.1 ps, signed off | setup and hold 0 or better, at most 3% of cells added or moved, SLVT at most 35% | `fec_slice` +13.1 ps and +5.0 ps, 7 Vt swaps, 0 added or moved; `fec_outer` +87.1 ps and +3.5 ps, no change; `fec_top` no round yet | E3 (E2 gave the same for the slice and +89.1 ps, +10.0 ps for R7) |
| flat timing of the hierarchy | 0 or better | setup -58.3 ps (func, SS, `scan_in[4]` into the first flop of `fec_outer`'s chain, 4 endpoints), otherwise met; hold -207.0 ps (SS) and -118.3 ps (FF), `clk` into `axi_clk` in the register file (T8: setup -112.3 ps, hold -37.4 ps) | T12b |
| clock arrival across levels | within 46.5 ps of the top's mean | slices +112.9 to +126.2 ps from the top's mean at SS, +77.1 to +87.7 ps at FF; `fec_outer` +33.5 ps; `axi_clk` +150.4 ps; worst skew across a boundary -202.7 ps at SS (`u_slice3/rd_valid` into `u_tx_framer`); sign-off's port skew 66.3 ps (T8: slices +36.5 to +44.5 ps, boundary +155.5 ps) | T12b |
| global-route overflow | none | 0 at the partitions; `fec_top` 0 on the first route, 5 gcells over by a track after repair, allowed and cleared by the detailed router (T14: 60 gcells after repair, at the middle channel's mouth) | C2, T12b |
| detailed-route, DRC and LVS faults | none | 0, 0, 0 at every level (T14: 6 M6 shorts left by the router at the middle channel's mouth, DRC and LVS not run) | C2, T12b |
| utilization on the placed scan netlist | 56% per partition | 55.8% slice, 56.3% outer (57.6% and 57.7% after routing) | R8 and R9, R7 |
| outlines, channels | slice 2:1, outer square, top 3:2; channels at most 12 um | outlines as in the table above; channel below `fec_outer` 11.90 um; `make check-targets` passes at every level | all, T8 |
| SRAM orientation | R0, R180, MX or MY only | R180 and MX | R6 |
| SLVT share | at most 15% at base, 35% after an ECO round | 0.3% slice, 0.2% outer, 0.8% top after routing; 0.37% and 0.19% after E2 | R9, R7, T12b, E2 |
| IR drop | partitions at most 1% per rail, top at most 2% | `fec_outer` 0.24%; `fec_slice` 0.25%; `fec_top` VDD 1.13%, VSS 1.31% (T8: 1.64%, 2.20%) | C2, T12b |
| power on the workload, SRAMs at 1.5 mW or more | reported | `fec_outer` 5.41 mW; `fec_slice` 32.91 mW, of which 22.83 mW SRAM; `fec_top` 149.27 mW over all levels | C2, T12b |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 (`fec_outer` run), 29 of 30 and 19 of 20 (`fec_slice` run), 27 of 30 and 19 of 20 (`fec_top` run) | R7, R9, T8 |
| coverage | 90% of lines and branches | 99.93% of lines, 98.79% of branches (`fec_top` run) | T8 |
| CI time | 180 minutes at most | 15 minutes on a loaded 15-core machine (routing and an ECO running beside it), empty HOME, clean clone | CI of `6c8314c` |

The project's own checks, last run on R9, R7 and T12b (the clean build C2
stopped before them, so they have not been run on C2 or T14): the scan shift and capture simulation passes on
the routed netlists of every level (the top's six chains of 5,598, 5,598,
5,598, 5,598, 4,489 and 43 flops through the partitions' own netlists, 0
wrong bits, all 155 clock gates enabled in shift); the floorplan targets
pass at every level; the four-state simulation passes on the RTL (5,510
cycles checked, no unknown control output after reset; not rerun in this
pass). Flat timing of the hierarchy and the clock arrival across the levels
fail on the top as the table gives. Each failing item is described in
[runs/fifth_routing.rst](runs/fifth_routing.rst).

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
| `make eco-slice`, `eco-outer`, `eco-top` | the ECO stage on a level's routed database (`eco/base_fix.tcl`); its result replaces the level's final files unless it routed with violations or made a figure (slew misses, hold, setup) worse; a result that still misses somewhere is taken further with a warning (FLW-1046), for sign-off to judge |
| `make trial-eco TRIAL_LEVEL=...` | the trial ECO at 897.1 ps on a copy of a level's routed database |
| `make eco1-slice`, `eco1-outer` | the first ECO round of the OTU3e2 revision on a copy of a partition's database |
| `make eco1-views` | the Liberty views and abstract of each level's OTU3e2 revision |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level and revision in `build/handoff/`, with a manifest; fails while any view is missing |
| `make cell-count` | cells, flops and area per unit of a level's netlist |
| `make signoff` | `signoff run` on each level in order, then the project's own checks below |
| `make own-checks` | flat timing of the hierarchy in `sta`, skew across levels, floorplan targets |
| `make xcheck` | the four-state simulation in Icarus |
| `make scan-sim` | the scan shift and capture simulation through every chain |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |

`build/` is made by the commands and never committed.
