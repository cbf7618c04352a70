Sixth routing pass
==================

This pass rebuilt every level from an empty build folder with one
``make -j2 NUM_CORES=8 signoff`` of commit ``0246615`` (run C2), signed off
both partitions and their OTU3e2 revision again (E3), and took the top
(T14) to a routed database with the flow that no longer balances the clock
on global routes. The make stopped in the top's ECO stage; why, and what
T14's routed database shows, is below. The RTL is that of ``f3f1a28``.

The build folder of the earlier passes was not on this machine, so nothing
was carried over. T13b, the global routing step of ``c1d7a43`` started at
the end of the fifth pass, was lost with it, unread.

Clean build (C2)
----------------

An empty ``build/`` and, at ``0246615``::

    make -j2 NUM_CORES=8 signoff

A first start at ``1e25792`` stopped after three minutes: under ``make -j``
the own checks of ``make signoff`` had no order against the builds, and
flat timing ran on an empty folder. ``0246615`` starts them after the top's
sign-off; the build folder was emptied and the run started again.

The run started at 11:36 UTC. The two partitions were built side by side:
the outer to its ECO stage in 34 minutes and signed off by 12:25, the slice
to its ECO stage in 101 minutes and signed off by 13:35 (sign-off beside the
top's flow). The top's synthesis followed the slice's views at 13:21, and
its final report ended at 15:06, when the make stopped in the top's ECO
stage (below).

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_slice``: R9
     - ``fec_slice``: C2
     - ``fec_outer``: C1
     - ``fec_outer``: C2
   * - verdict
     - PASS
     - PASS, 29 groups
     - PASS, 27 groups
     - PASS, 28 groups
   * - setup slack, SS
     - +16.6 ps
     - +16.6 ps
     - +98.5 ps
     - +98.5 ps
   * - hold slack, FF
     - +5.0 ps
     - +5.0 ps
     - +3.5 ps
     - +3.5 ps
   * - power
     - 32.91 mW
     - 32.91 mW
     - 5.41 mW
     - 5.41 mW
   * - IR drop
     - 0.25%
     - 0.25%
     - 
     - 0.24%
   * - wire
     - 349,758 um
     - 349,758 um
     - 100,010 um
     - 100,010 um
   * - ECO stage
     - 
     - 3 cells resized, setup -6.0 to +16.6 ps
     - 
     - no change

The slice is R9 again, figure for figure, and the outer is C1's: with the
thread count pinned, main rebuilds both partitions as signed off. The group
counts differ from the earlier records because sign-off 1.6d counts
``macros`` for the slice and ``drc`` for both.

OTU3e2 revision of the partitions (E3)
--------------------------------------

``make -j2 NUM_CORES=8 SIGNOFF_JOBS=4 signoff-eco1`` ran round 1
(``eco/round1.tcl``) at 897.1 ps on C2's routed partitions, beside the
top's flow:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_slice``: E2
     - ``fec_slice``: E3
     - ``fec_outer``: E2
     - ``fec_outer``: E3
   * - verdict
     - PASS
     - PASS, 30 groups
     - PASS
     - PASS, 29 groups
   * - setup slack, SS, before the round
     - -16.1 ps (8 endpoints)
     - -16.1 ps (8 endpoints)
     - 
     - +81.6 ps (flow's view)
   * - changes
     - 7 Vt swaps
     - 7 Vt swaps, 0 added or moved
     - none
     - none
   * - setup slack, SS, signed off
     - +13.1 ps
     - +13.1 ps
     - +89.1 ps
     - +87.1 ps
   * - hold slack, FF, signed off
     - +5.0 ps
     - +5.0 ps
     - +10.0 ps
     - +3.5 ps
   * - power
     - 
     - 33.79 mW
     - 
     - 5.60 mW
   * - SLVT share after the round
     - 0.37%
     - 0.37%
     - 0.19%
     - 0.21%

fec_top (T14)
-------------

T14 is the top of C2: the flow of ``0246615`` (clock chains set at the tree
step only, the first global route allowing congestion, setup repair on
global routes, hold left to the ECO stage) on C2's views. Synthesis to the
tree took 23 minutes, global routing with its repairs 47, detailed routing
29 and the final report 7, on eight threads.

The tree step lined the chains up on its own estimates::

    [INFO FLW-0958] Top tree delayed by 6 stages of 27.3 ps: slices -174.6 ps from the top's mean before, -13.2 ps after.
    [INFO FLW-0934] axi_clk delayed by 22 buffers of 24.5 ps: 534.1 ps behind clk before, -4.2 ps after.

Global routing, with the clock on estimated global routes as before::

    [INFO FLW-1041] After the first global route: setup -194.1 ps (180 endpoints), hold -326.8 ps (1143 endpoints), 246 slew and 4 capacitance violations.
    [WARNING FLW-1044] 63 gcells left over capacity after repair_design, ...
    [INFO FLW-1041] After slew repair: setup -309.7 ps (146 endpoints), hold -419.5 ps (168 endpoints), 146 slew and 0 capacitance violations.
    [WARNING FLW-1044] 60 gcells left over capacity after repair_timing, ...
    [INFO FLW-1041] After timing repair: setup -129.5 ps (46 endpoints), hold -460.3 ps (213 endpoints), 150 slew and 0 capacitance violations.

The first route ended without overflow (19 extra rounds, 405,202 um). After
slew repair 63 gcells stayed one or two tracks over, all at the mouth of
the middle channel between ``u_slice1`` and ``u_slice2`` below
``fec_outer`` (x 222 to 238 um, y 209 to 212 um), gcells without capacity
over the slices' corners, as on T12. Detailed routing ran its 64 rounds and
ended with six M6 shorts there, against the slices' straps and
obstructions, on three nets (``_11242_``, ``clk_slice_trunk_4``,
``net4707``); 385,221 um of wire.

On the routed database with the final report's extraction the flow read::

    [INFO FLW-0963] Before the ECO: 151 slew violations at slow, worst 1028.8 ps at clkbuf_leaf_273_clk_regs/A; hold at fast -355.56 ps, at slow -340.34 ps (237 endpoints under); setup at slow -19.45 ps.

Sign-off's timing groups on the same database
(``signoff run signoff/fec_top.toml --only parasitics,corners,slack,clocks,electrical``)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 151 pins over; worst clkbuf_leaf_273_clk_regs/A 1.029 ns (at most 0.32)
    FAIL  slack        20 of 31 items passed
            fail setup/func/SS: -0.019451 ns, u_crossbar.u_funnel.data_valid[2]$_DFF_P_/QN to u_crossbar.u_funnel.g_block[2].u_block_gate.u_icg/ENA; 4 of 7881 endpoints miss
            fail pulse_width/func/SS: -0.61926 ns, u_crossbar.u_funnel.data_valid[2]$_DFF_P_/CLK; 6 of 3266 endpoints miss
            fail hold/func/FF: -0.35557 ns, u_outer/stat_tag[4] to u_crossbar.u_return.in_done_tag[4]$_DFF_P_/D; 217 of 7881 endpoints miss
            fail hold/shift/FF: -0.35557 ns; 237 of 11160 endpoints miss
            fail pending/output_setup/func/SS: nothing fails under the pending row
    PASS  corners, parasitics
    FAIL  clocks       14 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row
            fail slew/func/TT: 1023.1 ps (at most 60), u_crossbar.u_funnel.data_valid[2]$_DFF_P_/CLK; 7 of 3266 pins over

Against T12b, the register file's port skew (66.3 ps) and the scan
output's setup (-1.5 ps) now pass, and the ``clk`` to ``axi_clk`` hold
misses of T12b are gone: ``axi_clk``'s worst hold endpoint is +7.2 ps at
FF. Setup between registers is -19.5 ps at four endpoints against +4.1.

Every hold, setup, pulse-width and clock-slew miss lies behind one clock
net. The worst hold path at FF::

    clkbuf_3_3_1_clk_regs/Y (BUFx12_ASAP7_75t_L)       23.3  351.8
    clkbuf_5_13_0_clk_regs/Y (BUFx12_ASAP7_75t_L)  69.8 fF  25.0  376.8
    clkbuf_leaf_273_clk_regs/Y (BUFx8_ASAP7_75t_L)      405.4  782.2
    u_crossbar.u_return.in_done_tag[4]$_DFF_P_/CLK        1.2  783.4
    slack (VIOLATED)                                          -355.6

``clknet_5_13_0_clk_regs`` is driven from (193.2, 216.1) um, at the
south-west corner of ``fec_outer``, and has ten loads: leaf buffers and
flops at x 226.8 to 232.6 um and y 188.3 to 208.8 um, inside the middle
channel between the slices, and three leaf buffers east of ``fec_outer``
at x 270 to 274 um. It carries 69.8 fF, the wire of several hundred
microns, and its far loads see 1,029 ps of slew at SS. The middle channel
had rows: the placer put 380 cells there, 21 flops and 14 clock buffers
among them (85 in the west channel and 198 in the east one), since it is
the nearest free space to ``fec_outer``'s south pins. That channel opens
only into the channel below ``fec_outer``, which carries the east-west
buses and has no rows of its own, so every wire into it passes the crowded
mouth, where the global routes also overflowed and the six shorts lie.
The layout picture shows the cells standing in the top of the middle
channel and down the east one.

.. image:: img/fec_top_t14.png

The fix tried next (``e0a52c7``, run T15 below) cut the rows of the middle
channel too, so that the cells that serve ``fec_outer``'s south edge would
stand in the band beside it, where the tree reaches them directly; the west
and east channels open into the band and kept their rows. T15 stopped in
slew repair, and the cut was taken out again, so main's floorplan is
T14's.

ECO stage on T14
----------------

``make`` went on to the ECO stage, which lined the routed tree up::

    [INFO FLW-1036] fec_outer: registers at about 564.3 ps, the top's at 625.0 ps, +2 stages.
    [INFO FLW-0976] Routed clock balance: top registers +1.7 ps by 2 branch and gate chains; slices -59.1 ps from the top's mean, -2 stages; axi_clk 76.8 ps behind clk, +3 stages.

repaired slew (73 buffers in 158 nets) and hold (91 buffers, RSZ-0064 with
326 endpoints found), and stopped OpenROAD on an assertion in OpenSTA
(``std::vector::operator[]``, ``sta::TableBlock<sta::Edge>``) in its loop
that puts delay cells in front of the hold endpoints that repair left.
That loop read each endpoint's pin from a path end found before the first
insertion. The stage now reads all the endpoints' names first
(``e0a52c7``). It also now routes again the nets that the router's report
names (``ECO_ROUTE_DRC``, ``aa7c574``), for the six shorts.

The stage was then run by hand on T14 with both changes, on four threads
beside the other runs. It read the router's report and went past the
point of the assertion::

    [INFO FLW-0965] 202 HB1xp67_ASAP7_75t_R cells put in front of hold endpoints.

and then sat in the incremental global route that brings the changed nets
up to date after hold repair (``global_route -end_incremental``) from
15:31 to 16:26 UTC, when it was stopped to make room for T16's routing. As
on T9, the incremental route at the top did not end; on T12b it had. No
figures after the ECO exist for T14.

fec_top (T15)
-------------

T15 ran the flow of ``e0a52c7`` (the middle channel without rows) from
T14's synthesized netlist, in a work area of its own, to global routing.
The tree step::

    [INFO FLW-1011] Leaf clknet_3_2_0_u_crossbar.u_funnel.g_block\[3\].block_clk split: 2 of 7 registers, centred 116.2 um from its buffer past a 115.2 um gap, moved to clkbuf_split_0.
    [INFO FLW-0958] Top tree delayed by 4 stages of 39.0 ps: slices -91.9 ps from the top's mean before, 25.1 ps after.
    [INFO FLW-0934] axi_clk delayed by 23 buffers of 24.5 ps: 558.3 ps behind clk before, -5.7 ps after.

The first global route ended without overflow (642,589 of 7,988,488
tracks), and read worse than T14's::

    [INFO FLW-1041] After the first global route: setup -419.1 ps (458 endpoints), hold -326.1 ps (1209 endpoints), 237 slew and 1 capacitance violations.

Slew repair then stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 6 instances:
    [INFO DPL-0035]  wire11598
    ...
    [ERROR DPL-0036] Detailed placement failed.

Slew repair puts its wire buffers on the nets' Steiner trees, and six of
them fell in the middle channel, now without rows, farther from any row
than the legalizer looks (500 sites and 100 rows, about 27 um each way).
Cutting the rows keeps the placer's cells out of the channel but not
repair's buffers, and the first route's setup shows the cost of the longer
wires from ``fec_outer``'s south edge. T15 is not taken further. What the
channel needs is a placement blockage for global placement alone, so that
the placer keeps the top's logic out while repair can still legalize a
buffer there, or a tree whose branch into the channel starts inside it;
neither has been through a run.

fec_top (T16)
-------------

T16 ran the flow of ``8502c14`` from T14's synthesized netlist in a work
area of its own: the middle channel keeps its rows, and a placement
blockage over it, made with the floorplan, holds global placement out and
is removed after it (``flow/fec_top/post_gpl.tcl``)::

    [INFO FLW-1051] Placement blockage over the middle channel for global placement: 224400 1080 236088 212352 (DBU).
    [INFO FLW-1053] Placement blockage over the middle channel removed after global placement; 3 cells stand inside it.
    [INFO FLW-0958] Top tree delayed by 5 stages of 33.0 ps: slices -161.2 ps from the top's mean before, 3.7 ps after.
    [INFO FLW-0934] axi_clk delayed by 23 buffers of 24.5 ps: 552.4 ps behind clk before, -11.7 ps after.

Global routing with its repairs took 17 minutes on eight threads, against
47 for T14, and every route ended without overflow:

.. list-table::
   :header-rows: 1

   * - global routing step
     - T14 setup, SS
     - T14 hold, FF
     - T14 slew misses
     - T16 setup, SS
     - T16 hold, FF
     - T16 slew misses
   * - first route
     - -194.1 ps (180)
     - -326.8 ps (1,143)
     - 246
     - -492.3 ps (244)
     - -161.3 ps (1,115)
     - 329
   * - after slew repair
     - -309.7 ps (146)
     - -419.5 ps (168)
     - 146
     - -190.4 ps (70)
     - -56.9 ps (357)
     - 7
   * - after setup repair
     - -129.5 ps (46)
     - -460.3 ps (213)
     - 150
     - -27.6 ps (4)
     - -63.4 ps (301)
     - 8
   * - gcells over capacity after repair
     - 
     - 60
     - 
     - 
     - 0
     - 
   * - wire after repair
     - 
     - 432,207 um
     - 
     - 
     - 404,351 um
     - 

The figures are the flow's, on global routes, whose clock estimates have
misled before (fifth routing pass); they are what the step is judged on.
With the channel empty of the top's logic, slew repair no longer meets the
crowded mouth, and the routes keep their capacity.

Detailed routing took 36 minutes on eight threads. Its first pass left
9,180 violations; it ended with none, and 367,716 um of wire against T14's
385,221 um and six shorts. The final report and GDS followed. Sign-off's
timing groups on T16's final database
(``--only parasitics,corners,slack,clocks,electrical``)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 17 pins over; worst u_slice0/xb_mask[37] 0.6743 ns (at most 0.32), u_slice1/xb_mask[37] 0.5914 ns
    FAIL  slack        24 of 31 items passed
            fail pending/output_setup/func/SS: nothing fails under the pending row
            fail hold/func/SS: -0.015027 ns, u_outer/stat_tag[1] to u_crossbar.u_return.in_done_tag[1]$_DFF_P_/D; 8 of 7881 endpoints miss
            fail hold/func/FF: -0.022579 ns, u_crossbar.xb_sram[6]$_DFF_P_/QN to u_slice2/xb_sram[0]; 181 of 7881 endpoints miss
            fail hold/shift/FF: -0.022579 ns; 181 of 11160 endpoints miss
    FAIL  clocks       14 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row
            fail slew/func/TT: 252.91 ps (at most 60), u_crossbar.u_funnel.g_block[3].held[0]$_DFF_P_/CLK; 12 of 3266 pins over

Setup is met in every mode and corner, for the first time on a top, and so
are the register file's port skew and the scan outputs. Hold misses by
22.6 ps at FF (181 endpoints, crossings into the slices) and 15.0 ps at SS,
17 pins break the slew limit (the crossbar masks into ``u_slice0`` and
``u_slice1``) and one funnel leaf's clock slew is 253 ps, all of which the
ECO stage is for. The build folder's ``fec_top`` is T16 now. T16 has not
been through the ECO stage, the other sign-off groups or the own checks.

.. image:: img/fec_top_t16.png

The flow of ``8502c14`` is main's, and the next top run starts from it.
