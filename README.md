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
revision. A `make -j2 NUM_CORES=8 signoff` from an empty build folder
(run C3, started at `d80b6d8` and carried to `a354c0b`, see
[runs/seventh_routing.rst](runs/seventh_routing.rst)) rebuilt every level
and signed both partitions and their OTU3e2 revision off again, figure for
figure as C2 and E3 (`fec_slice` +16.6 ps setup at SS and +5.0 ps hold at
FF, `fec_outer` +98.5 ps and +3.5 ps; at 897.1 ps +13.1 ps and +87.1 ps);
its top reproduced the routed database T16 bit for bit and its
ECO stage the figures of T16e3 below.

The top is not signed off. Its routed database T16 went through the ECO
stage (run T16e3), which now puts repeaters on clock wires whose registers
see too slow an edge and aims its setup repair 30 ps over zero. Its sign-off, run with `--record` after the partitions'
own sign-off on the same GDS, ends `SIGNOFF OPEN fec_top (not signed off):
26 passed; open: slack, clocks, electrical`, every failing item under a
pending row. C3's own top sign-off at `a354c0b` failed on two pending rows
that T16e3 no longer fails (removed since) and on the record.
Setup is met in every mode and corner (+0.5 ps at SS), and so are the
register file's port skew and the scan outputs; what is open is in
`signoff/pending`: hold -3.4 ps at FF at five tx framer registers (T16
before the ECO: -22.6 ps, 181 endpoints), six pins over the slew limit
(the two scan output nets from the chain tails beside the register file to
the west edge, 480 ps, and crossbar mask bit 37 into two slices), and the
clock slew of six funnel registers at 62.2 ps at TT against 60 ps (252.9 ps
on T16). The trial ECO at 897.1 ps on T16e3 (X2) closes setup and hold
with 5 cells added and 3 moved (0.04%) and 9 Vt swaps, SLVT 0.6%, and
leaves the same six slew misses. The project's flat timing of the
hierarchy finds the crossbar mask paths into `u_slice0` at -54.9 ps of
setup at SS, where sign-off's timing through the slice's Liberty view reads
+0.5 ps, and hold at -15.7 ps; the mean clock arrivals of the slices now lie
within 2.4 to 12.2 ps of the top's at SS (T16: +88 to +96 ps), while the
worst skew across a boundary is -64.8 ps against 46.5 ps. The top's
OTU3e2 round has not been written, so the OTU3e2 revision of the top and
release 1.0 are not done.

The figures come from the runs named in the table; [runs/runs.rst](runs/runs.rst)
gives their commits. R9, E2 and T9 were built by the flows of `b6ba99c` to
`8d92652`, R7 and T8 by that of `95aa65e` and `b5888aa`, C1 by that of
`cf5fc30`, T12b by that of `e1c522f`, C2, E3 and T14 by that of
`0246615`, T16 by that of `8502c14`, and T16e3, X2 and C3 by that of
`a354c0b`, all on the RTL of `f3f1a28`. The
records are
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
| setup slack, SS, signed off | 0 or better | `fec_outer` +98.5 ps; `fec_slice` +16.6 ps; `fec_top` +0.5 ps, every mode and corner, scan outputs included (sign-off OPEN) | C2, C3, T16e3 |
| hold slack, FF, signed off | 0 or better | `fec_outer` +3.5 ps; `fec_slice` +5.0 ps; `fec_top` -3.4 ps at FF (5 tx framer registers from `u_slice1/rd_data`), met at SS (T16 before the ECO: -22.6 ps, 181 endpoints) | C2, C3, T16e3 |
| OTU3e2 revision at 897.1 ps, signed off | setup and hold 0 or better, at most 3% of cells added or moved, SLVT at most 35% | `fec_slice` +13.1 ps and +5.0 ps, 7 Vt swaps, 0 added or moved; `fec_outer` +87.1 ps and +3.5 ps, no change; `fec_top` no round yet (its trial X2 reaches +11.0 ps and +0.3 ps with 0.04% of cells added or moved, 6 slew misses left) | E3, C3 (E2 gave the same for the slice and +89.1 ps, +10.0 ps for R7), X2 |
| flat timing of the hierarchy | 0 or better | setup -54.9 ps (func, SS, `u_crossbar.xb_mask[40]` into `u_slice0`, 5 endpoints), met at FF and in shift; hold -13.5 ps (SS, 29 endpoints) and -15.7 ps (FF, 30 endpoints, `u_tx_framer.data[168]`) (T12b: setup -58.3 ps, hold -207.0 ps) | T16e3 |
| clock arrival across levels | within 46.5 ps of the top's mean | slices +2.4 to +12.2 ps from the top's mean at SS, +12.0 to +21.1 ps at FF; `fec_outer` +21.6 ps and +17.9 ps; `axi_clk` -2.7 ps and -18.2 ps; worst skew across a boundary -64.8 ps at SS (`u_tx_framer.rd_row[5]` into `u_slice1`) and -54.4 ps at FF; sign-off's port skew 27.3 ps (T16 before the ECO: slices +88.3 to +95.5 ps; T12b: +112.9 to +126.2 ps) | T16e3 |
| global-route overflow | none | 0 at the partitions; `fec_top` 0 after every route (T14: 60 gcells after repair, at the middle channel's mouth) | C2, T16 |
| detailed-route, DRC and LVS faults | none | 0, 0, 0 at every level (the top's DRC deck on 292 of its 1,457 windows) | C2, T16e3 |
| utilization on the placed scan netlist | 56% per partition | 55.8% slice, 56.3% outer (57.6% and 57.7% after routing) | R8 and R9, R7 |
| outlines, channels | slice 2:1, outer square, top 3:2; channels at most 12 um | outlines as in the table above; channel below `fec_outer` 11.90 um; `make check-targets` passes at every level | all, T8 |
| SRAM orientation | R0, R180, MX or MY only | R180 and MX | R6 |
| SLVT share | at most 15% at base, 35% after an ECO round | 0.3% slice, 0.2% outer, 0.5% top after routing; 0.37% and 0.21% after E3; 0.6% in the top's trial X2 | C2, T16e3, E3, X2 |
| IR drop | partitions at most 1% per rail, top at most 2% | `fec_outer` 0.24%; `fec_slice` 0.25%; `fec_top` VDD 0.84%, VSS 0.88% (T12b: 1.13%, 1.31%) | C2, T16e3 |
| power on the workload, SRAMs at 1.5 mW or more | reported | `fec_outer` 5.41 mW; `fec_slice` 32.91 mW, of which 22.83 mW SRAM; `fec_top` 149.37 mW over all levels, 12.31 mW of it in the top's own cells | C2, T16e3 |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 (`fec_outer` run), 29 of 30 and 19 of 20 (`fec_slice` run), 27 of 30 and 19 of 20 (`fec_top` run) | R7, R9, T8 |
| coverage | 90% of lines and branches | 99.93% of lines, 98.79% of branches (`fec_top` run) | T8 |
| CI time | 180 minutes at most | 16 minutes on a loaded 15-core machine (sign-off runs beside it), empty HOME, clean clone | CI of `1b68376` |

The project's own checks, last run on C2's partitions and T16e3 (the
clean build C3 has the same final netlists): the scan shift and capture
simulation passes on the routed netlists of every level (the top's six
chains of 5,598, 5,598, 5,598, 5,598, 4,489 and 43 flops through the
partitions' own netlists, 0 wrong bits, all 155 clock gates enabled in
shift); the floorplan targets pass at every level; the four-state
simulation passes on the RTL (5,510 cycles checked, no unknown control
output after reset; not rerun in this pass). Flat timing of the hierarchy
and the clock arrival across the levels fail on the top as the table
gives. Each failing item is described in
[runs/seventh_routing.rst](runs/seventh_routing.rst).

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
| `make eco-slice`, `eco-outer`, `eco-top` | the ECO stage on a level's routed database (`eco/base_fix.tcl`, with the top's clock wire repeaters and clock balance, and the level's settings from `eco/settings.mk`); its result replaces the level's final files unless it routed with violations or made a figure (slew misses, hold, setup) worse; a result that still misses somewhere is taken further with a warning (FLW-1046), for sign-off to judge |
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
