Runs
====

One row per run that decided something. Slack in ps at the slow corner
(SS, 0.63 V, 100 C) with the committed SDC, 5% derates and estimated
parasitics; hold at the fast corner with ideal clocks, so hold is only
indicative before the clock tree. Cells are placed instances without taps;
area is standard-cell area next to SRAM area. Routed runs (R) give sign-off's
slack with extracted parasitics and propagated clocks: setup at SS and hold
at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - P1
     - ``fec_slice``
     - working tree before ``3036c8b``
     - global placement
     - -85.4
     - -3,259
     - -0.3
     - not run
     - not run
     - 32,063
     - 5,134 + 7,022
   * - P2
     - ``fec_slice``
     - working tree before ``3036c8b``
     - global placement
     - +62.2
     - 0
     - -0.3
     - not run
     - not run
     - 30,899
     - 5,153 + 7,022
   * - P2
     - ``fec_outer``
     - ``6f3f204``
     - global placement
     - +195.3
     - 0
     - -0.6
     - not run
     - not run
     - 18,792
     - 2,989
   * - P4
     - ``fec_slice``
     - ``7d7420f`` (CI run, four threads)
     - global placement
     - +72.1
     - 0
     - -0.3
     - not run
     - not run
     - 31,059
     - 5,151 + 7,022
   * - P4
     - ``fec_outer``
     - ``7d7420f`` (CI run, four threads)
     - global placement
     - +195.3
     - 0
     - -0.6
     - not run
     - not run
     - 18,792
     - 2,989
   * - P3
     - ``fec_top``
     - ``3036c8b``
     - global placement
     - -84.3
     - -3,115
     - -0.1
     - not run
     - not run
     - 14,472
     - top cells, with the partitions' views
   * - P5
     - ``fec_top``
     - ``7d7420f`` (eight threads)
     - global placement
     - +160.1
     - 0
     - +0.6
     - not run
     - not run
     - 14,407
     - top cells, with the partitions' views
   * - R1
     - ``fec_outer``
     - ``2121b6a`` (the outer's RTL files)
     - routed, GDS, signed off
     - +104.0
     - 0
     - +8.0
     - 0
     - 0
     - 19,777
     - 3,063
   * - R2
     - ``fec_slice``
     - ``49713e0`` working tree
     - global route failed
     - not run
     - not run
     - not run
     - 675
     - not run
     - not counted
     - not counted
   * - R3
     - ``fec_slice``
     - ``49713e0`` working tree
     - global route stopped
     - not run
     - not run
     - not run
     - 5,660 after five rounds
     - not run
     - not counted
     - not counted
   * - R4
     - ``fec_slice``
     - ``49713e0``
     - routed, GDS, sign-off fails on slew, clocks and IR drop
     - +2.7
     - 0
     - +0.8
     - 0
     - 0
     - 39,784
     - 5,825 + 7,022
   * - T1
     - ``fec_top``
     - ``f3f1a28``, early slice views
     - global route stopped
     - not run
     - not run
     - not run
     - 1,353 in round 25, at the channel mouths beside ``fec_outer``
     - not run
     - not counted
     - not counted
   * - T2
     - ``fec_top``
     - ``67254ef``
     - tree: hold repair stopped (RSZ-0060)
     - not run
     - not run
     - -685 before repair
     - not run
     - not run
     - not counted
     - not counted
   * - T3
     - ``fec_top``
     - ``5191fcb``
     - global route, repair not finished
     - -528 (scan port path, flow mode)
     - not run
     - not run
     - 0 (11,221 after ten rounds)
     - not run
     - not counted
     - not counted
   * - R5
     - ``fec_outer``
     - ``f3f1a28``, flow of ``74a39ff`` (signals on M2 to M5)
     - routed, GDS, signed off
     - +98.4
     - 0
     - +8.5
     - 0
     - 0
     - 19,566
     - 3,048
   * - R6
     - ``fec_slice``
     - ``f3f1a28``, flow of ``74a39ff``
     - routed, GDS, signed off
     - +23.6
     - 0
     - +6.1
     - 0
     - 0
     - 34,585
     - 5,454 + 7,022
   * - T4
     - ``fec_top``
     - ``74a39ff``, slice views from global route (R6), ``fec_outer`` views of R5
     - stopped in global routing: the AXI chain's second part left two drivers on one net
     - -144 after the tree (scan_en into the slices, flow mode)
     - not run
     - not run
     - not run
     - not run
     - not counted
     - not counted
   * - T5
     - ``fec_top``
     - ``ade0ce8``, routed views of R5 and R6, T4's placement
     - global route, repair stopped after 50 minutes
     - -253 (funnel, after global route)
     - -10,889
     - not run
     - 0 (615 after 15 rounds, 19 extra rounds)
     - not run
     - not counted
     - not counted
   * - T6
     - ``fec_top``
     - ``ec956fd`` (``fec_outer`` 2.7 um below the north edge), routed views of R5 and R6
     - routed, GDS; trial sign-off stopped (see the record)
     - -187.5 after global-route repair (``u_slice3/wr_data[68]``, a 1.6 ns edge)
     - -460 (5 endpoints)
     - +7.3 after repair
     - 0 (316 after five rounds, 17 extra rounds)
     - 0 (router)
     - not counted
     - not counted
   * - T7
     - ``fec_top``
     - T6's placement; tree on of ``ade0ce8`` with the SDC's slew limit, final report of ``8adad48``
     - routed, GDS, sign-off OPEN: slew, scan-path setup, scan-link hold and VSS drop
     - -314.9 (func, ``scan_in[3]``); -77.3 (shift, ``scan_en``)
     - -494.6 (func, SS)
     - -8.0
     - 0 (as T6)
     - 0 (router), LVS 0
     - not counted
     - not counted
   * - R7
     - ``fec_outer``
     - flow of ``95aa65e``, RTL ``f3f1a28``
     - routed, GDS, sign-off PASS
     - +100.6
     - 0
     - +10.0
     - 0
     - 0 (router), LVS 0
     - 19,554
     - 3,045
   * - R8
     - ``fec_slice``
     - flow of ``95aa65e``, RTL ``f3f1a28``
     - routed, GDS, sign-off OPEN: setup by 3.2 ps, no buffer on ``scan_in``
     - -3.2
     - -3.2
     - +5.5
     - 0 (after ten rounds)
     - 0 (router), LVS 0
     - 34,568
     - 5,452 + 7,022
   * - T8
     - ``fec_top``
     - flow of ``95aa65e`` and ``b5888aa``, views of R8 and R7
     - routed, GDS, sign-off OPEN (every miss in ``signoff/pending``); ECO stage refused by its own checks
     - -112.3 (func, ``u_tx_framer.row_data``)
     - -2,462 (func, SS)
     - -30.7
     - 0 (after 20 rounds; 666 after five on the placement)
     - 0 (router), LVS 0
     - 20,926
     - not counted
   * - E1
     - ``fec_slice``, ``fec_outer``
     - ``eco/round1.tcl`` on R8 and R7 at 897.1 ps
     - sign-off FAIL (slice: ``scan_in``), PASS (outer)
     - +10.1; +89.1
     - 0; 0
     - +7.2; +10.0
     - no routing
     - 0 (router)
     - 5 Vt swaps; none
     - unchanged
   * - R9
     - ``fec_slice``
     - flow of ``b6ba99c`` from R8's floorplan, RTL ``f3f1a28``; ECO stage of ``066ee99``: 3 Vt swaps
     - routed, GDS, sign-off PASS
     - +16.6
     - 0
     - +5.0
     - 0
     - 0 (router), LVS 0
     - 34,933
     - 5,480 + 7,022
   * - T9
     - ``fec_top``
     - tree and grid as in ``444374d``, global routing as in ``066ee99``, views of R8 and R7
     - routed without repair after global routing, GDS; not signed off; ECO stage stopped
     - -538.0 (flow's view, tx framer)
     - not counted
     - -177.2 (flow's view)
     - 0 on the first route; GRT-0232 after repair in the tries with repair
     - 0 (router)
     - not counted
     - not counted
   * - T10
     - ``fec_top``
     - T9's tree, repair on, channel mouths without reserve (``1ddca1a``)
     - stopped in global routing: 579 gcells over after 30 rounds
     - not run
     - not run
     - not run
     - 579
     - not run
     - not counted
     - not counted
   * - T11
     - ``fec_top``
     - T9's floorplan, target density 0.45, trial to global routing
     - stopped in the incremental global route after slew repair (19 minutes)
     - -349.9 (before repair)
     - not counted
     - -191.2 (before repair)
     - 0 on the first route (442,923 um)
     - not run
     - not counted
     - not counted
   * - E2
     - ``fec_slice``, ``fec_outer``
     - ``eco/round1.tcl`` on R9 and R7 at 897.1 ps
     - sign-off PASS (both)
     - +13.1; +89.1
     - 0; 0
     - +5.0; +10.0
     - no routing
     - 0 (router)
     - 7 Vt swaps; none
     - unchanged
   * - C1
     - ``fec_slice``, ``fec_outer``
     - clean clone of ``cf5fc30``, ``make NUM_CORES=8 signoff-slice signoff-outer``
     - routed, GDS, sign-off PASS (both); the slice is R9 byte for byte, the outer differs from R7 from the tree on (R7's tree ran on four threads)
     - +16.6; +98.5
     - 0; 0
     - +5.0; +3.5
     - 0; 0
     - 0 (router)
     - 34,933; not counted
     - as R9; as R7
   * - T12
     - ``fec_top``
     - flow of ``aff2afe`` with hold repair on global routes, views of R9 and R7
     - stopped in hold repair on global routes (480 rounds, -128 ps)
     - -265.7 (flow's view after slew repair)
     - not counted
     - -167.4 (flow's view)
     - 5 gcells after slew repair (allowed)
     - not run
     - not counted
     - not counted
   * - T12b
     - ``fec_top``
     - flow of ``e1c522f`` from T12's tree (clock chains set on the first global route, setup repair only), views of R9 and R7; ECO stage refused its result
     - routed, GDS, sign-off OPEN (26 groups pass; slack, clocks, electrical open)
     - +4.1 (func, SS); scan output -1.5
     - not counted
     - -207.0 (SS), -118.3 (FF); 674 endpoints (shift, FF)
     - 5 gcells after repair (allowed), cleared by the router
     - 0 (router), LVS 0
     - 17,800
     - not counted
   * - T13
     - ``fec_top``
     - global routing step of ``10185d6`` from T12's tree
     - stopped in slew repair after the first global route (GRT-0232)
     - -371.7 (first route)
     - not counted
     - -174.6 (first route)
     - 0 on the first route; GRT-0232 inside slew repair
     - not run
     - not counted
     - not counted
   * - C2
     - ``fec_slice``, ``fec_outer``
     - ``make -j2 NUM_CORES=8 signoff`` of ``0246615`` from an empty build folder
     - routed, GDS, sign-off PASS (both); the slice is R9 figure for figure, the outer C1
     - +16.6; +98.5
     - 0; 0
     - +5.0; +3.5
     - 0; 0
     - 0 (router), DRC 0
     - 34,933; 19,561
     - as R9; as C1
   * - E3
     - ``fec_slice``, ``fec_outer``
     - ``eco/round1.tcl`` on C2's partitions at 897.1 ps (``make signoff-eco1``)
     - sign-off PASS (both)
     - +13.1; +87.1
     - 0; 0
     - +5.0; +3.5
     - no routing
     - 0 (router)
     - 7 Vt swaps; none
     - unchanged
   * - T14
     - ``fec_top``
     - top of C2: flow of ``0246615`` on C2's views
     - routed with 6 M6 shorts, GDS; sign-off's timing groups only (slack, clocks and electrical fail); ECO stage stopped on an OpenSTA assertion
     - -19.5 (func, SS, 4 endpoints)
     - not counted
     - -355.6 (FF), 237 endpoints (shift)
     - 0 on the first route; 60 gcells after repair (allowed)
     - 6 shorts (router)
     - not counted
     - not counted
   * - T15
     - ``fec_top``
     - flow of ``e0a52c7`` (middle channel without rows) from T14's netlist
     - stopped in slew repair on global routes (DPL-0036, six wire buffers in the channel)
     - -419.1 (first route)
     - not counted
     - -326.1 (first route)
     - 0 on the first route
     - not run
     - not counted
     - not counted
   * - T16
     - ``fec_top``
     - flow of ``8502c14`` (placement blockage over the middle channel for global placement) from T14's netlist
     - routed, GDS; global routing without overflow in 17 minutes, detailed routing to no violation (367,716 um) in 36; sign-off's timing groups only (setup met; hold, slew and clock slew open)
     - met (timing groups)
     - 0
     - -22.6 (FF), 181 endpoints; -15.0 (SS)
     - 0 after every route
     - 0 (router)
     - not counted
     - not counted
   * - T16e1
     - ``fec_top``
     - ECO stage of ``d80b6d8`` on T16
     - refused (FLW-0968): setup 45 ps worse; 668 cells added; detailed route to no violation
     - -8.6 (ECO's extraction)
     - not counted
     - -5.2 (FF), 7 endpoints
     - incremental route ended
     - 0 (router)
     - +668
     - not counted
   * - T16e2
     - ``fec_top``
     - ECO stage of ``a75c164`` on T16 (slew margin 30%, hold margin 15 ps)
     - stopped: 1,679 cells added, detailed route at 11,342 violations after four passes
     - not reached
     - not reached
     - not reached
     - incremental route ended
     - not reached
     - +1,679
     - not counted
   * - T16e3
     - ``fec_top``
     - ECO stage of ``a354c0b`` on T16 (clock wire repeaters, setup margin 30 ps)
     - routed, GDS; sign-off OPEN (26 passed; open: slack, clocks, electrical, all pending) with ``--record``, after a first run failed on levels (partitions' GDS written again after their sign-off) and record; IR 0.84% and 0.88%; DRC, LVS pass; 149.37 mW
     - +0.5 (func, SS)
     - 0
     - -3.4 (FF), 5 endpoints; met at SS
     - incremental route ended
     - 0 (router)
     - +668 (19,221 in all)
     - not counted
   * - X2
     - ``fec_top``
     - ``eco/trial.tcl`` at 897.1 ps on T16e3, views of E3
     - trial met setup and hold, not slew (6 misses, as at base); no detailed route
     - -32.2 before, +11.0 after
     - 11 before, 0 after
     - -3.4 before, +0.3 after (FF)
     - incremental route only
     - not run
     - 5 added, 3 resized, 9 swapped, 3 moved (0.04%)
     - SLVT 0.6%
   * - C3
     - all
     - ``make -j2 NUM_CORES=8 signoff`` from an empty build at ``d80b6d8``, carried to ``a354c0b`` (below)
     - partitions signed off (PASS, as C2); top bit for bit T16, its ECO stage as T16e3; final netlists and top DEF byte for byte those of C2 and T16e3; top sign-off FAIL on two pending rows that ``a354c0b`` still had and on record, levels PASS, 149.37 mW over all levels
     - as C2; top as T16e3
     - as C2
     - as C2; top as T16e3
     - as C2
     - as C2
     - as C2
     - as C2
   * - T16e4a
     - ``fec_top``
     - post-route pass, first version (one session, hold cells before the repeaters were routed), on T16e3's first pass
     - refused (FLW-1076): hold -11.3 ps at FF behind two clock repeaters, setup -13.7 ps; slew met; detailed route to no violation
     - -13.7 (ECO's extraction)
     - not counted
     - -11.3 (FF)
     - incremental route ended
     - 0 (router)
     - +68
     - not counted
   * - T16e4b
     - ``fec_top``
     - post-route pass with two rounds in one session
     - routed, GDS; sign-off's slack and electrical met; clock slew 67.0 ps at TT behind a new repeater; routing check failed (20,000 minimum-area and corner-spacing markers: patches dropped by an extraction before the database was written); not taken
     - +20.6 (ECO's extraction)
     - 0
     - +2.9 (FF)
     - incremental route ended
     - 0 (router), 20,000 sign-off markers
     - +75
     - not counted
   * - T16e4
     - ``fec_top``
     - post-route pass in two sessions (this pass's ``eco/post_route.tcl``) on T16e3's first pass
     - routed, GDS; sign-off PASS (29 groups, with ``--record``); IR 1.13% and 1.31%; DRC, LVS pass; 149.39 mW
     - +17.2 (func, SS)
     - 0
     - +3.5 (FF); +26.5 (SS)
     - incremental route ended
     - 0 (router)
     - +81, 2 resized (19,302 in all)
     - not counted
   * - E4
     - ``fec_top``
     - ``eco/round1.tcl`` at 897.1 ps on T16e4, views of E3 (``make eco1-top``)
     - routed, GDS; sign-off of ``signoff/fec_top_eco.toml`` PASS (30 groups, with ``--record``): +11.0 setup at SS, +1.1 hold at FF, 44.59 Gbit/s, 153.54 mW, IR 1.16% and 1.35%
     - -15.5 before, +11.0 after
     - 10 before, 0 after
     - -3.7 before, +0.4 after (FF)
     - incremental route of 14 nets
     - 0 (router)
     - 7 added, 9 Vt swaps, 0 moved (0.036%)
     - SLVT 0.55%
   * - T16e5a
     - ``fec_top``
     - post-route pass with pin repeaters on the slices' slow input edges and the boundary step, on T16e3's first pass
     - refused (FLW-1079): round a's detailed route at 171 violations after 64 iterations, setup -90.4 ps on its extraction
     - -90.4 (ECO's extraction)
     - not counted
     - not read
     - incremental route ended
     - 171 (router)
     - 18 pin repeaters and round a's cells
     - not counted
   * - T16e5
     - ``fec_top``
     - post-route pass of ``87cec15`` (boundary step alone) on T16e3's first pass
     - routed, GDS; sign-off ran with ``--record`` (figures below), its verdict line not read before the machine was replaced
     - +12.8 (func, SS)
     - not read
     - +2.0 (FF); +26.2 (SS)
     - incremental route ended
     - 0 (router)
     - 12 in round a, 36 added and 2 resized in round b
     - not counted
   * - E5
     - ``fec_top``
     - ``eco/round1.tcl`` at 897.1 ps on T16e5, views of E3
     - sign-off of ``signoff/fec_top_eco.toml`` ran with ``--record``: +10.65 setup, +1.12 hold, 153.55 mW, 0.042% added or moved; verdict line and change list not read
     - +10.65
     - not read
     - +1.12 (FF)
     - incremental route
     - not read
     - not read (0.042%)
     - not read
   * - C4
     - all
     - ``make -j2 NUM_CORES=8 SIGNOFF_ARGS=--record signoff`` from an empty build at ``87cec15``
     - stopped with the session at the slice's ECO stage: ``fec_outer`` routed (5_2_route checksum a673983b..., as in this build and the clean run of ``dc1be92``) and signed off in both revisions (SIGNOFF PASS ``fec_outer``, 27 passed; ``fec_outer_eco``, 28 passed); the slice routed (5_2_route 742bfd5e..., as before); the top not started
     - not finished
     - not finished
     - not finished
     - not finished
     - not finished
     - not finished
     - not finished
   * - C5
     - all
     - ``make -j4 NUM_CORES=8 SIGNOFF_ARGS=--record signoff`` from an empty build and an empty HOME at ``d8af97b`` (flow of ``87cec15``), 4 h 45 min; the release run of 1.0
     - SIGNOFF PASS at every level and revision (``fec_outer`` 27, ``fec_outer_eco`` 28, ``fec_slice`` 28, ``fec_slice_eco`` 29, ``fec_top`` 29, ``fec_top_eco`` 30 groups); partitions' routes bit for bit C2's; top route 5_2_route d030f289...; own checks: flat setup and skew across a boundary fail (pending rows), the rest pass
     - ``fec_top`` +27.2 (func, SS); partitions as C2
     - 0 in sign-off; flat -61.0 (4 endpoints)
     - ``fec_top`` +5.5 (FF), +24.9 (SS)
     - 0
     - 0 (router), DRC 0, LVS 0
     - 19,267 top; 34,933; 19,561
     - 2,832 + 94,764 (top)
   * - E6
     - ``fec_top``
     - ``eco/round1.tcl`` at 897.1 ps on C5's top, the partitions' OTU3e2 views of C5
     - SIGNOFF PASS ``fec_top_eco`` (30 groups): 44.59 Gbit/s, 153.55 mW, 0.036% added or moved, SLVT 0.54%; flat setup -49.2 ps (9 endpoints) and skew across a boundary (+46.2 ps SS, -55.6 ps FF against 44.9 ps) open
     - +10.5 (func, SS)
     - 0 in sign-off; flat -193.1 (9 endpoints)
     - +1.1 (FF)
     - incremental route
     - 0 (router)
     - 7 added, 7 Vt swaps (0.036%)
     - SLVT 0.54%
   * - T17a
     - ``fec_top``
     - C5's partitions with views at the 200 ps edge limit; the top's tree hung from the slice root
     - stopped in global routing: lined up at SS, the top's registers stood 45 ps after the slices' at FF (C5: 4 ps)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - T17
     - ``fec_top``
     - C5's partitions with views at the 200 ps edge limit (hold arcs at the fastest edges for the ECO stage); the top from synthesis; both-corner boundary step
     - routed; ECO stage not finished (first pass: 1,267 hold buffers, incremental global route not ended after an hour); flat before the ECO: setup through partition pins +57.1, view minus flat at most +16.2
     - -14.95 through the views before the ECO; flat -73.1 (``scan_in[4]`` into ``u_outer``)
     - flat -73.1 (1 endpoint)
     - -46.10 (FF), -48.11 (SS) through the views before the ECO; flat -27.6 (SS, 34 endpoints)
     - 0
     - 0 (router)
     - not read
     - not read
   * - T17b
     - ``fec_top``
     - T17's ECO stage on a copy, with the first views (hold arcs at 200 ps)
     - stopped: the same 632 hold endpoints and 1,267 buffers as T17
     - as T17
     - as T17
     - as T17
     - as T17
     - not read
     - not read
     - not read
   * - T17c
     - ``fec_top``
     - T17's ECO stage on a copy with ``ECO_FRESH_ROUTE = 1``
     - refused by the stage (FLW-0968): 2,115 gcells over capacity at ``u_slice3``'s north edge after the fresh global route, 0 violations after detailed routing, but setup at slow -192.88 (from -14.95), hold at FF -71.08, 39 slew misses
     - -192.88 through the views
     - not read
     - -71.08 (FF), -30.60 (SS) through the views
     - 2,115 gcells (global route)
     - 0 (router)
     - 1,501 added, 53 resized
     - not read
   * - T17d
     - ``fec_top``
     - T17's first ECO pass on a copy, HB delay cells freed for its hold repair
     - left running: 74 hold cells for the 632 endpoints, hold at FF met with 10 ps through the views; incremental global route not ended after 11 minutes
     - not read
     - not read
     - +10.0 (repair's own figure)
     - not read
     - not read
     - 74 hold cells
     - not read

Records
-------

- ``trial_placement.rst``: the first synthesis and placement of every level,
  the choice of P, and the reset path that set the top's worst slack until P5.
- ``bench_and_mutants.rst``: the testbench on the RTL, the mutant runs, the
  mismatch between the RTL as Verilator and as Yosys read it, and the
  survivors.
- ``latency_spacing.rst``: the schedule case that broke the latency bound, and
  its fix.
- ``first_routing.rst``: scan, clock trees, routing and sign-off of every
  level: ``fec_outer`` signed off, the slice floorplan after the SRAMs were
  turned upright, and the top's first tree and route.
- ``second_routing.rst``: every level built again from an empty build
  folder: both partitions signed off, and the top's tree, global route and
  repair on the routed views.
- ``trial_eco.rst``: the trial ECO at 897.1 ps on R6, R5 and T7.
- ``third_routing.rst``: every level built again with the turned scan
  chains; the top's channel, slice clock branches, east scan ports and bump
  straps (T8), and the base ECO stage on T8 and R8.
- ``eco_round1.rst``: the first ECO round of the OTU3e2 revision on the
  partitions (E1).
- ``fourth_routing.rst``: the slice with buffered head ports and the
  reworked ECO stage (R9, signed off), the top's tree and grid changes and
  the global routing failures of T9 to T11, and ECO round 2 (E2) on R9 and
  R7, both revisions signed off.
- ``fifth_routing.rst``: the clean rebuild of both partitions (C1), why the
  top's clock is late after routing, repair after global routing with fresh
  routes and clock balance on the first routes (T12), and the ECO stage's
  fresh routing mode.
- ``sixth_routing.rst``: the clean build of every level (C2), the OTU3e2
  round on its partitions (E3), the top of that build (T14) and its
  detoured clock net into the middle channel, and the next tops (T15, T16).
- ``seventh_routing.rst``: the top's ECO stage on T16 (T16e1 to T16e3),
  clock wire repeaters, the sign-off of T16e3, the trial ECO at 897.1 ps on
  the top (X2), the own checks on T16e3, and the clean build C3.
- ``eighth_routing.rst``: the post-route pass of the top's ECO stage
  (T16e4a, T16e4b, T16e4), the sign-off of T16e4, and the top's OTU3e2
  round (E4) with its sign-off.
- ``ninth_routing.rst``: why flat timing and sign-off through the views
  differ on the mask paths into ``u_slice0``, the register pairs across a
  boundary, the port latency files and the boundary step of the post-route
  pass (T16e5a, T16e5), the OTU3e2 round on T16e5 (E5), and the clean
  build C4.
- ``tenth_routing.rst``: the clean build C5 of ``d8af97b``, the release
  run of 1.0: every level's verdicts in both revisions, the top's ECO stage
  (the boundary step sized one leaf buffer and moved none), the OTU3e2
  round on the top (E6), the own checks, and the ``--release`` runs.
- ``eleventh_routing.rst``: the ``--release`` runs of the top on C5, the
  boundary figures of release 1.0 and the check of the views against flat
  timing, the FF skew pair, the shared trunk (T17a), and the top on views
  with the top's edges (T17, T17b, T17c, T17d).
