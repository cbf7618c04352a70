Fifth routing pass
==================

This pass rebuilt both partitions from a clean checkout to see whether main
gives the signed-off databases (C1), found why the top's clock comes out
far later after routing than the tree step estimates, and built the top
again on R9's and R7's views (T12) with a new repair step after global
routing and a new routing mode for the ECO stage. The RTL is that of
``f3f1a28``.

Clean rebuild of the partitions (C1)
------------------------------------

A clean clone of ``cf5fc30`` with an empty ``build/`` ran::

    make NUM_CORES=8 signoff-slice
    make NUM_CORES=8 signoff-outer

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_slice``: R9
     - ``fec_slice``: C1
     - ``fec_outer``: R7
     - ``fec_outer``: C1
   * - final netlist and DEF
     - 
     - byte for byte R9's
     - 
     - differ from R7's
   * - verdict
     - PASS, 28 groups
     - PASS, 28 groups
     - PASS, 27 groups
     - PASS, 27 groups
   * - setup slack, SS
     - +16.6 ps
     - +16.6 ps
     - +100.6 ps
     - +98.5 ps
   * - hold slack, FF
     - +5.0 ps
     - +5.0 ps
     - +10.0 ps
     - +3.5 ps
   * - power
     - 32.91 mW
     - 32.91 mW
     - 5.41 mW
     - 5.41 mW
   * - wire
     - 
     - 349,760 um
     - 99,999 um
     - 100,010 um
   * - time, flow and sign-off
     - 
     - 102 min 53 s
     - 
     - 42 min 23 s

The slice's rebuild is R9. The outer's synthesis, floorplan and placement
logs match R7's, and its tree step differs from the first clustering on:
R7's logs from the tree on read ``Using 4 thread(s)``, while the Makefile
runs eight, and the tree builder's clustering depends on the thread count
(R7 chose clusters of 10, the rebuild clusters of 20). R7 is therefore not
what main builds; the rebuild passes sign-off as well, with 6.5 ps less
hold slack. A top that is to come out of one clean build must read the
rebuilt outer's views.

Why the top's clock is late after routing
-----------------------------------------

On every top so far the registers' clock arrived much later after routing
than the tree step estimated (T8: 661 ps at the tree step, 717 ps routed;
T9: 584 ps at FF against 374 ps), while the compact delay chains of
``axi_clk`` and the slices and the short branch to ``fec_outer`` did not
move. We read T12's tree after a first global route with clock nets on M4
and above. The worst hold path there ran from ``axi_clk`` into ``clk``::

    clkbuf_regs_0_clk/Y (BUFx8_ASAP7_75t_L)       98.3  284.3
    clkbuf_0_clk_regs/Y (BUFx8_ASAP7_75t_L)       61.7  346.0
    clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L) 146.6  492.6
    ...
    u_regfile.clear_seen[1]$_DFF_P_/CLK                 631.0
    slack (VIOLATED)                                   -210.6

The net ``clknet_0_clk_regs`` joins a buffer at the south-west corner of
``fec_outer`` (190.6, 224.1) to two loads at (179.7, 223.8) and
(270.3, 224.1), about 90 um apart. Its global route ran north over
``fec_outer`` to y = 289 um, back down along the crowded band between the
slices and ``fec_outer`` in steps of M4 and M5, and up and over again to
x = 270 um: about 350 um of wire. With clock nets on M6 and M7 only, the
route still wandered over ``fec_outer`` between y = 226 and 292 um, where
M6 is shared with the partition's straps. The tree step places the trunk
by the sinks' Steiner tree and cannot see that the direct way is full.

Trial global routes of T12's tree, one session each, same placement:

.. list-table::
   :header-rows: 1

   * - clock layers
     - setup, SS
     - hold, FF
     - slew misses
     - clk mean at SS
     - ``fec_outer`` pin, SS
     - slice pins, SS
   * - M4 to M7
     - -441.7 ps (181)
     - -210.6 ps (1,214)
     - 357
     - 817.4 ps
     - 463.3 ps
     - 550 to 557 ps
   * - M5 to M7
     - -281.0 ps (181)
     - -190.9 ps (1,336)
     - 211
     - 767.6 ps
     - 383.1 ps
     - 462 to 491 ps
   * - M6 to M7
     - -380.4 ps (170)
     - -173.2 ps (1,429)
     - 209
     - 775.4 ps
     - 497.0 ps
     - 527 to 546 ps

The tree step had put the top's registers at 611 ps. The top now routes its
clock nets on M5 and above, and lines the chains up on the first global
route (below).

fec_top (T12)
-------------

T12 ran from synthesis on R9's and R7's views. The tree step lined the
gated trees up and delayed the top's tree by five stages against the
slices, as on T8::

    [INFO FLW-0958] Top tree delayed by 5 stages of 27.6 ps: slices -137.2 ps from the top's mean before, -2.5 ps after.
    [INFO FLW-0934] axi_clk delayed by 22 buffers of 24.5 ps: 545.0 ps behind clk before, 6.6 ps after.

Global routing changed in three ways.

Repair with fresh routes (``flow/fec_top/grt_repair.tcl``)
    The flow's repair after global routing reroutes the changed nets in an
    incremental global route, which did not end on T9 to T11. The flow now
    routes once, and the hook repairs and then routes every net again from
    scratch. On T12 the route after slew repair ended its 30 rounds with 30
    gcells over by one track at the middle channel's mouth (GRT-0116), so
    these routes allow congestion and report the gcells that are left
    (FLW-1044); the detailed router clears them. Estimating from global
    routes leaves the nets changed since the last estimate marked stale,
    and the next repair then stopped with EST-0104; an estimate from
    placement first clears them.

Clock balance on the first routes
    The procedure that the ECO stage runs on the routed database
    (``eco/clock_balance.tcl``) now runs on the first global route as well.
    It now also lines up ``fec_outer``, whose registers were 130 ps early on
    T12 and about 250 ps early at FF on routed T9, and it moves the
    ``axi_clk`` target by the change to the top's chain, which it did not
    before::

        [INFO FLW-1036] fec_outer: registers at about 702.1 ps, the top's at 832.1 ps, +5 stages.
        [INFO FLW-0976] Routed clock balance: top registers +59.8 ps by 9 branch and gate chains; slices 89.5 ps from the top's mean, +4 stages; axi_clk 118.1 ps behind clk, +5 stages.
        [INFO FLW-1041] After the first global route: setup -371.7 ps (188 endpoints), hold -174.6 ps (1324 endpoints), 228 slew and 0 capacitance violations.
        [INFO FLW-1041] After the clock balance: setup -230.9 ps (255 endpoints), hold -172.3 ps (1185 endpoints), 232 slew and 0 capacitance violations.
        [INFO FLW-1041] After slew repair: setup -265.7 ps (157 endpoints), hold -167.4 ps (1264 endpoints), 90 slew and 0 capacitance violations.

Hold after routing
    Hold repair on global routes found 1,385 endpoints and went at about
    ten a minute, since every buffer is routed into the global routes at
    once; after 480 rounds (about 50 minutes) it still stood at -128 ps
    at ``u_crossbar.u_funnel.g_block[3].held[2]/SI`` with -27,847 ps of
    total hold slack left, and T12 was stopped. The flow now repairs setup
    only on the global routes and leaves hold to the ECO stage on
    extracted parasitics. Run T12b starts from T12's tree with that flow.

ECO stage with fresh routes
---------------------------

The ECO stage (``eco/base_fix.tcl``) gained a mode, set for the top
(``ECO_FRESH_ROUTE = 1``), in which it routes every net again, globally and
in detail, once its repairs are done, instead of an incremental global
route of the changed nets. We tried it on T9's routed database, whose
incremental route had not ended (fourth routing pass)::

    [INFO FLW-1036] fec_outer: registers at about 542.1 ps, the top's at 739.7 ps, +8 stages.
    [WARNING FLW-1045] 1098 gcells left over capacity after the ECO's hold route, listed in .../congestion_eco_hold.rpt.
    [INFO FLW-0966] 3513 cells added, 589 resized, 0 moved, 0 removed; 6631 nets to reroute.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0963] After the ECO: 369 slew violations at slow, worst 875.2 ps at _19658_/B; hold at fast -79.03 ps (562 endpoints under); setup at slow -237.03 ps.
    [ERROR FLW-0968] ECO left 369 slew violations at slow, hold at fast -79.03 ps; 5_4_eco.odb is not taken further.

The mode ends: detailed routing cleared the 1,098 gcells and finished with
no violation in 37 minutes on four threads. T9's timing did not: the
repairs were made on T9's wires, and 3,513 new cells routed afresh moved
them. T9 is not taken further.

fec_top (T12b)
--------------

T12b started from T12's tree with the flow of this pass: setup repair only
on global routes, hold left to the ECO stage. Global routing with its
repairs took 50 minutes on eight threads and detailed routing 22 minutes,
to no violation and 361,633 um of wire::

    [INFO FLW-1041] After slew repair: setup -265.7 ps (157 endpoints), hold -167.4 ps (1264 endpoints), 90 slew and 0 capacitance violations.
    [WARNING FLW-1044] 5 gcells left over capacity after repair_timing, listed in .../congestion_after_repair_timing.rpt.
    [INFO FLW-1041] After timing repair: setup -27.4 ps (2 endpoints), hold -200.3 ps (581 endpoints), 31 slew and 0 capacitance violations.
    [INFO DRT-0199]   Number of violations = 0.

On the routed database the flow's own view, with the final report's
extraction, read::

    [INFO FLW-0963] Before the ECO: 31 slew violations at slow, worst 642.6 ps at scan_out[5]; hold at fast -118.30 ps (606 endpoints under); setup at slow 4.09 ps.

Setup is met in the flow's view, against -112.3 ps on T8. The clock, read
again on the routed database, showed the cost of balancing on global
routes: the free tree's registers arrived at 575 ps at SS, not the 832 ps
of the first global route, while the gated trees, given up to eight stages
there, now came 70 to 150 ps after it. The ECO stage's balance now takes
stages out again in front of a late gated tree, as far as an earlier
balance put them there::

    [INFO FLW-1031] Routed gated tree u_rx_framer.u_data_gate.u_icg: 128 registers at 727.1 ps, free tree 574.7 ps, -6 stages.
    [INFO FLW-1031] Routed gated tree u_crossbar.u_mask_gate.u_icg: 128 registers at 648.3 ps, free tree 574.7 ps, -3 stages.
    [INFO FLW-0976] Routed clock balance: top registers -3.3 ps by 8 branch and gate chains; slices -108.8 ps from the top's mean, -4 stages; axi_clk -47.2 ps behind clk, -2 stages.

The stage then repaired slew, setup and hold (576 hold buffers) and routed
every net afresh, the clock nets among them. Detailed routing ended with no
violation, but the routed result was worse than its start, and the stage
refused it::

    [INFO FLW-0966] 702 cells added, 116 resized, 0 moved, 35 removed; 1543 nets to reroute.
    [INFO FLW-0963] After the ECO: 125 slew violations at slow, worst 707.8 ps at scan_out[4]; hold at fast -169.96 ps (1491 endpoints under); setup at slow -327.98 ps.
    [ERROR FLW-0968] ECO left 125 slew violations at slow, hold at fast -169.96 ps, setup at slow 332.06 ps worse; 5_4_eco.odb is not taken further.

Routing every net again routes the clock tree again too, so the arrivals
that the balance and the repairs were measured on move once more, as they
did between global and detailed routing. The fresh mode is therefore no
way to an ECO of the top as it stands: the clock nets must keep their
wires. T12b's routed database without the ECO is the one signed off below.

The stage's incremental mode (``ECO_FRESH_ROUTE = 0``) was tried on the same
database with a 45-minute limit, on six threads and at low priority beside
the sign-off runs. Its clock balance and repairs were those above, and this
time the incremental global route after hold repair ended. Legalization
moved 267 cells (622 added, 4 resized, 35 removed, 1,595 nets to route).
Detailed routing came down to 851 violations, stopped with DRT-1231 at
``u_crossbar.u_reader.read_row[21]/SE``, a pin that the stage had not
touched, started again without that cell's wires, and was at 12,340
violations in its first pass when the limit ended it. Whether it would have
converged is not known.

Sign-off of T12b
~~~~~~~~~~~~~~~~

``signoff run signoff/fec_top.toml -j 8 --record`` on T12b's routed
database (the ECO stage's result refused), with R9's and R7's views and
runs::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 31 pins over; worst scan_out[5] 0.6426 ns (at most 0.32), scan_out[4] 0.5104 ns (at most 0.32)
    OPEN  slack        23 of 30 items passed
            fail output_setup/func/SS: -0.001499 ns (at least 0), u_slice2/scan_out to scan_out[2]; 1 of 87 endpoints miss
            fail hold/func/SS: -0.20698 ns (at least 0), u_regfile.uncorrectable[18]$_SDFF_PP0_/QN to u_regfile.s_axi_rdata[18]$_SDFFCE_PP0P_/D; 496 of 7881 endpoints miss
            fail hold/shift/FF: -0.1183 ns (at least 0), u_regfile.uncorrectable[28]$_SDFF_PP0_/QN to u_regfile.s_axi_rdata[28]$_SDFFCE_PP0P_/D; 674 of 11160 endpoints miss
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.066304 ns (at most 0.04649), u_regfile.uncorrectable[6]$_SDFF_PP0_/CLK at 0.5112, mean 0.5775; 43 of 92 port registers over
            fail slew/func/TT: 265.23 ps (at most 60), u_crossbar.u_funnel.g_block[3].held[3]$_DFF_P_/CLK; 5 of 3266 pins over
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed

A first run on the same database with T8's pending rows failed on two rows
under which nothing failed any more (setup and pulse width) and on the scan
output's 1.5 ps, which no row covered; the same groups as above failed in
it, and IR drop, LVS, mutants and RTL passed. It was stopped in DRC, which
had checked 75 of 292 windows in 25 minutes, to make room for the recorded
run with the rows brought up to date. The recorded run ended::

    PASS  ir           2 of 2 items passed, 1200 s
    PASS  lvs          7 of 7 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 3922 s
    SIGNOFF OPEN fec_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with 149.27 mW over all levels and 361,633 um of wire at the top. The run took
67 minutes, and DRC ended last.

.. list-table:: T8 against T12b, sign-off
   :header-rows: 1

   * - figure
     - T8
     - T12b
   * - setup, SS, between registers
     - -112.3 ps (100 endpoints)
     - +4.1 ps
   * - output setup, SS
     - met
     - -1.5 ps (``scan_out[2]``)
   * - hold
     - -30.7 ps at FF (258 endpoints)
     - -118.3 ps at FF, -207.0 ps at SS (674 endpoints), ``clk`` into ``axi_clk``
   * - slew misses, SS
     - 13
     - 31
   * - port skew, SS
     - 65.3 ps
     - 66.3 ps
   * - clock slew at the funnel leaf
     - 564 ps
     - 265 ps
   * - pulse width
     - 4 endpoints
     - met
   * - slice abstract
     - R6's, differs from the slice
     - R9's, the slice's
   * - IR drop, VDD and VSS
     - 1.64%, 2.20%
     - 1.13%, 1.31%
   * - cells, SLVT share
     - 
     - 17,800, 0.8%

The hold misses are those of the clock chains set on the first global
route (above), and the flow of ``10185d6`` sets them on the routed
database only. The own checks on T12b: ``make check-targets`` passes
(utilization 69.5%, outline 462 x 308 um, SLVT 0.8%), and ``make scan-sim``
passes on every level's routed netlist, the top's six chains with 0 wrong
bits and 155 clock gates enabled in shift. Flat timing of the hierarchy
(``make flat-timing``, every level's final netlist and SPEF) and the clock
arrival across levels (``make check-skew``) fail::

    flat timing of fec_top, mode func, corner slow
    setup WNS    -58.3 ps  TNS     -126.3 ps  violating endpoints 4
          worst path scan_in[4] -> u_outer/u_chien.g_group[5].coeff[40]$_DFF_P_/SI (clk)
    hold  WNS   -207.0 ps  TNS   -33023.0 ps  violating endpoints 505
          worst path u_regfile.uncorrectable[18]$_SDFF_PP0_/QN -> u_regfile.s_axi_rdata[18]$_SDFFCE_PP0P_/D (axi_clk)

    clock arrival across levels, corner slow
    fec_top    clk         3223     539.7     774.3     613.3
    axi_clk mean against clk mean at fec_top: +150.4 ps
    u_outer mean against fec_top mean: +33.5 ps
    u_slice0 mean against fec_top mean: +112.9 ps
    u_slice2 mean against fec_top mean: +126.2 ps
    worst skew across a boundary, over 2169 port pins: -202.7 ps
      u_slice3/rd_valid$_SDFF_PN0_ -> u_tx_framer.data_valid[3]$_DFF_P_ through u_slice3/rd_valid

At FF the slices lie +77.1 to +87.7 ps from the top's mean and ``axi_clk``
+68.6 ps. Both are the chains set on the first global route: the top's
chain was cut from five stages to one there, when the slices read 89.5 ps
early, and ``axi_clk`` got five more, and the routed top tree came out
early against both. The flat setup miss is a scan input port into
``fec_outer``'s first chain flop in the functional mode, which sign-off,
timing ``fec_outer`` by its view, does not see; it is listed here and has
no pending row, since the row list is sign-off's.

.. image:: img/fec_top_t12b.png

fec_top (T13)
-------------

T13 ran the global routing step of ``10185d6`` (no clock balance on global
routes) from T12's tree. Its first route was T12's (setup -371.7 ps, hold
-174.6 ps, 228 slew misses), and slew repair then stopped::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Slew repair routes every net that it buffers into the global routes at
once, and stops at the first overflow unless the routes allow congestion.
On T12 and T12b it ran after one of the hook's own routes, which allow
congestion, and ended. The top's first route now allows congestion too
(``GLOBAL_ROUTE_ARGS``); it had ended without overflow on every top so far.
T13b, the same step with that setting, had not passed slew repair when this
record was written.
