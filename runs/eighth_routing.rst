Eighth routing pass
===================

This pass added a second pass to the top's ECO stage, which repairs what
the first pass's extraction still shows, and took T16 through it. The
first pass is T16e3's, unchanged (its inputs hash as before). The RTL is
that of ``f3f1a28``; the flows are those of ``8502c14`` with the ECO stage
of this pass.

Why the first pass leaves misses
--------------------------------

On T16e3 every miss sat on a net that the first pass had made or changed.
The stage repairs slew, setup and hold with the ECO's extraction loaded, and
a net that a repair creates has no parasitics until it is routed, so it is
timed without its wire:

- ``u_slice0/xb_mask[37]`` at 433 ps of slew: a BUFx2 repeater of the first
  pass drives 44 fF to two slices 168 um apart.
- ``scan_out[4]`` and ``scan_out[5]`` at 480 and 458 ps: 357 um nets from
  the chain tails beside the register file to the west edge, which no
  repair buffered.
- Hold -3.4 ps at FF on five ``u_tx_framer.data`` registers from
  ``u_slice1/rd_data``.
- Clock slew 62.2 ps at TT at six funnel registers of ``g_block[2]``. The
  first pass judges clock slew at SS, and the sign-off's TT reads higher.

Flat timing of T16e3 read hold on the 30 paths launched inside a slice
10.0 to 12.7 ps worse at FF than sign-off did through the slice's view
(``u_slice1/rd_data[40]`` to ``u_tx_framer.data[168]``: -15.7 ps flat,
-3.4 ps through the view), and at SS by 23.1 to 23.3 ps (measured on
T16e4a below). Every one of them starts in a slice; paths that start in
the top read the same both ways. The offset has not been traced to its
cause in the view.

The post-route pass
-------------------

``eco/post_route.tcl`` runs after the first pass, on its database and its
extraction, in two OpenROAD sessions:

- Round a: register clock pins over ``ECO_POST_CLOCK_SLEW`` (55 ps) at any
  of the slow, fast and typical corners go behind a BUFx12f at the centre of
  the farther half of them; data pins over 85% of the slew limit at SS go
  behind BUFx4f repeaters, one every 100 um on the line from the driver.
  The round is routed (incremental global route of the changed nets, then
  detailed route), written, and extracted.
- Round b, on round a's extraction: sizing and Vt swaps aiming 15 ps over
  zero setup, then HB1xp67 delay cells in front of hold endpoints, up to
  four rounds, aiming 3 ps over zero, and 15 ps at FF and 26 ps at SS on
  paths that start in a partition. It is routed, filled, written and
  extracted, and judged against the figures before round a.

Each session writes its database before it extracts, and unchanged cells
are locked while the new ones are legalized. The Makefile runs the pass
for a level with ``ECO_POST_`` settings in ``eco/settings.mk`` (the top
only) and skips either pass of the stage when the hash of its inputs is
unchanged.

T16e4a: one session, hold judged before routing
-----------------------------------------------

The first version ran both rounds in one session and set the hold cells
before the repeaters were routed, with the clock repeaters halfway along
the line at the leaf's own cell (by hand on T16e3's first pass, 8 threads)::

    [INFO FLW-1068] 2 clock and 9 data repeaters added.
    [INFO FLW-1071] 57 HB1xp67_ASAP7_75t_R cells put in front of hold endpoints.
    [INFO FLW-1063] After the post-route pass: 0 slew violations at slow; hold at fast -11.30 ps, at slow 21.47 ps; setup at slow -13.70 ps.
    [ERROR FLW-1076] Post-route pass left hold at fast -11.30 ps against -3.37 ps before, setup at slow 14.22 ps worse; 5_5_eco_post.odb is not taken further.

The slew misses were gone and the route clean, but the registers behind
the clock repeaters (``g_block[2].held[49]``) were timed 20 ps early, since
the repeaters' nets had no wire yet (-11.3 ps of hold), and the crossbar
mask path into ``u_slice0`` lost 14 ps when its neighbours were rerouted
(-13.7 ps). Fix: the repeaters are routed and extracted before setup and
hold are mended (round a, round b).

T16e4b: two rounds in one session
---------------------------------

With the rounds, the stage took the result (8 threads, 48 minutes, the
same database bit for bit by hand and from the Makefile)::

                                   before        after
    slew violations at slow                 6            0
    worst hold at fast, ps              -3.37         2.92
    worst hold at slow, ps               9.77        19.93
    worst setup at slow, ps              0.51        20.61
    cells added                            75
    cells resized                           2
    route violations                        0

Sign-off's timing groups then passed slack and electrical (the hold and
slew rows of ``signoff/pending`` had nothing left under them), but:

- ``clocks``: 67.0 ps at TT at seven ``g_block[2]`` registers, 7 of 3,266
  pins over. These are the registers behind one of the new clock
  repeaters, which stood halfway to them and drove 50 um of wire.
- ``routing``: 20,000 minimum-area and corner-spacing markers on M2 to M6
  over the whole top, with sign-off's note that no wire has a patch. The
  session had extracted between the rounds and written the database after
  the extraction, and ``extract_parasitics`` drops the router's patches.
- Flat timing: hold -3.2 ps at SS (three ``u_tx_framer.data`` endpoints,
  23.1 to 23.3 ps worse than through the view), setup -38.8 ps.

Fixes: each round is a session of its own that writes its database before
it extracts; the clock repeater is a BUFx12f at the registers' centre, and
clock slew is judged at every corner, the typical one included; paths from
the partitions aim 26 ps over zero at SS.

T16e4: two sessions
-------------------

The third version (``eco/post_route.tcl`` as committed) on the same first
pass. Round a added the same eleven repeaters, the clock ones now BUFx12f
at the registers' centre::

    [INFO FLW-1065] Clock net clknet_3_3_0_u_crossbar.u_funnel.g_block\[2\].block_clk: 7 register pins over 55 ps; the 7 farthest, 50.2 um out, behind 1 repeaters.
    [INFO FLW-1065] Clock net clknet_3_2_0_u_crossbar.u_funnel.g_block\[2\].block_clk: 6 register pins over 55 ps; the 6 farthest, 48.9 um out, behind 1 repeaters.
    [INFO FLW-1067] Net scan_out[4]: 1 pins over the slew limit less 15%; the 1 farthest, 358.0 um from scan_tail_clk, behind 3 repeaters.
    [INFO FLW-1067] Net net9006: 2 pins over the slew limit less 15%; the 1 farthest, 170.5 um from wire9008, behind 1 repeaters.
    [INFO FLW-1063] After round a: 0 slew violations at slow; hold at fast -2.88 ps, at slow 10.60 ps; setup at slow -8.84 ps.

Round b sized two cells (``wire9004``, the BUFx2 on the mask path, to
BUFx12f) and put 70 delay cells in (60 and 10 in two attempts). Both
detailed routes ended with no violation. Against the figures before
round a::

                                   before        after
    slew violations at slow                 6            0
    worst hold at fast, ps              -3.37         3.47
    worst hold at slow, ps               9.77        26.46
    worst setup at slow, ps              0.51        17.18
    cells added (round b)                  70
    cells resized                           2
    route violations                        0

In all the pass added 81 cells (11 repeaters, 70 delay cells) and resized
two, 0.4% of the top's 19,221 cells, with none moved. The change lists are
``t16e4_post_a_changes.toml`` and ``t16e4_post_b_changes.toml`` (written by
the script; the second names its round "2", see below).

The run as made had a fault of its own: round b's hold loop used the name
of the session's round for its counter, so that session wrote its result
over round a's database, placed no fill and skipped its final checks. The
round b database, routed and connected, was filled and written by hand
(``filler_placement``, ``check_placement``, ``global_connect``,
``write_db``, the same commands in the same order as the script's), and
ORFS's final report and GDS followed. The script was then corrected (the
counter renamed, nothing else changed). A run of the corrected script from
the same first pass, by hand in a folder of its own with eight threads as
the Makefile runs it, gave the same layout: the DEF written from its
``5_5_eco_post.odb`` equals, byte for byte, the DEF written from the
database completed by hand (the two ``.odb`` files differ as files). The
Makefile's stamp for the pass was then written for the corrected script.

Sign-off of T16e4
-----------------

The final files replaced the top's, the bump feed points were written
again (27 VDD and 27 VSS bumps, ``signoff/fec_top.bumps.toml`` unchanged),
both partitions were signed off again on their GDS files (merged again by
ORFS earlier in this pass; ``fec_slice`` PASS, 29 groups, and
``fec_outer`` PASS, 28, figure for figure as C2), and, with the top's rows
taken out of ``signoff/pending``::

    signoff run signoff/fec_top.toml -j 5 --record --out build/signoff/fec_top
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed    (VDD 1.13%, VSS 1.31%, at most 2)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    figures: ... cell_area_um2=2834.4 wire_length_um=3.682e+05 power_mw=149.39 period_ns=0.9298 setup_slack_ns=0.01718 hold_slack_ns=0.00347
    SIGNOFF PASS fec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 67 minutes. Setup +17.2 ps at SS (func), hold +3.5 ps at FF and
+26.5 ps at SS, clock slew 45.4 ps at most, goals met (throughput
43.02 Gbit/s against 43.018), 19,302 placed cells, 368,199 um of wire.
The IR drop rose from 0.84% and 0.88% (T16e3) to 1.13% and 1.31%, the
worst points inside ``u_slice0`` and ``u_slice3``; the cause was not read.
``runs/signoff.csv`` carries the run's figures.

The project's own checks on T16e4, with C2's partitions:

.. list-table::
   :header-rows: 1

   * - check
     - T16e3
     - T16e4
   * - flat setup, func, SS
     - -54.9 ps, 5 endpoints
     - -39.5 ps, 4 endpoints (``u_crossbar.xb_mask[52]`` into ``u_slice0``)
   * - flat hold, SS
     - -13.5 ps, 29 endpoints
     - +3.3 ps
   * - flat hold, FF
     - -15.7 ps, 30 endpoints
     - +2.9 ps
   * - flat timing, shift, SS and FF
     - hold fails as in func
     - PASS
   * - worst skew across a boundary, SS and FF
     - -64.8 ps, -54.4 ps
     - -64.5 ps, -54.5 ps (limit 46.5 ps)
   * - floorplan targets
     - PASS
     - PASS
   * - scan shift and capture simulation
     - PASS, six chains
     - PASS, six chains, 0 wrong bits

Flat setup and the skew across a boundary stay open, each with a row in
``signoff/pending`` (keys without a colon, the project's own). The four
failing flat paths start at crossbar mask registers that sit late on the
top's tree (748.6 ps at SS, the top's mean 717.3 ps) and end at
``xb_mask_in`` registers early in ``u_slice0``'s (656.9 ps, the slice's
mean 726.6 ps). Sign-off, through the slice's view, meets all four.


The top's OTU3e2 round (E4)
---------------------------

``make eco1-top`` ran ``eco/round1.tcl`` at 897.1 ps on a copy of T16e4's
final database, with the partitions' OTU3e2 views (E3's databases, their
views kept). A first start on T16e4b's database stopped in its detailed
route (1.1 million markers in the first pass, 4,224 nets with guides that
reach no pin, then ``checkConnectivity break`` on ``scan_out[1]`` and a
crash); that database had lost its patches (above). On T16e4 the round
routed 14 nets to no violation::

                                         before        after
    worst setup at slow, ps                  -15.52        11.00
    worst hold at fast, ps                    -3.74         0.44
    SLVT share, %                              0.51         0.55
    setup endpoints failing                      10            0
    hold endpoints failing                        7            0
    standard cells                            19302        19309
    cells added                                   7
    cells Vt-swapped                              9
    cells moved                                   0
    added or moved, % of base cells           0.036

The change list is ``e4_fec_top_changes.toml`` (written by the round's
script). Flat timing of the OTU3e2 hierarchy (``make own-checks-eco1``, E3's
partitions and E4) meets hold at SS (+3.2 ps) and FF (+1.1 ps) and both
corners of shift, and misses setup at SS in func by -52.3 ps at 9
endpoints (seven mask bits into ``u_slice0``, one into ``u_slice1``, one
write data bit into ``u_slice3``). The worst skew across a boundary is
-64.7 ps at SS and -54.5 ps at FF against 44.9 ps. Both have rows in
``signoff/pending``.

Sign-off of E4::

    signoff run signoff/fec_top_eco.toml -j 5 --record --out build/signoff/fec_top_eco
    PASS  frozen       (ports, pins, pin order, outline, logic and clock tree: 0 changes)
    PASS  goals        (period 0.8971 ns, AXI 1.7942 ns, 44.588 Gbit/s against 44.583, 0.036% added or moved against 3)
    PASS  ir           2 of 2 items passed    (VDD 1.16%, VSS 1.35%)
    figures: ... power_mw=153.54 period_ns=0.8971 setup_slack_ns=0.011001 hold_slack_ns=0.001121 ...
    SIGNOFF PASS fec_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 68 minutes, beside the base sign-off. With E3's partitions, which
passed their own configurations, every level of the OTU3e2 revision is
signed off by the command.

Not run in this pass: a clean build from the final commit (the release
run), the four-state simulation, the scan simulation on the OTU3e2
netlists, and ``signoff run --release``, which the failing own checks
rule out for now.
