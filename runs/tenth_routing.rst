Tenth routing pass: the clean build C5
======================================

C5 is one ``make signoff`` of commit ``d8af97b`` (the flow of
``87cec15``; ``d8af97b`` adds records only) from a clean clone, with an
empty HOME and an empty build folder::

    make -j4 NUM_CORES=8 SIGNOFF_ARGS=--record signoff

Every ORFS run has 8 threads, as in every earlier build; ``-j4`` lets the
partitions' sign-off and OTU3e2 rounds run beside the top's flow, which
changes no result. It started at 16:09 UTC and rebuilt every level from the
RTL of ``f3f1a28`` to GDS in both revisions, signed each configuration off
with ``--record``, and ran the project's own checks. The figures of this
record, of ``runs/signoff.csv`` and of the README's table come from it.

Times
-----

============================================  =====
step                                          ends
============================================  =====
start                                         16:09
``fec_outer`` ECO stage                       16:37
``fec_slice`` detailed route (2,803 s)        17:13
``fec_slice`` ECO stage                       17:21
``fec_top`` detailed route (1,435 s)          18:19
``fec_top`` ECO stage (both passes)           19:24
SIGNOFF PASS ``fec_top``                      20:15
SIGNOFF PASS ``fec_top_eco``                  20:37
``make signoff`` ends (exit 2, below)         20:54
============================================  =====

Partitions
----------

The route checksums of both partitions are those of C2, C4 and the clean
run of ``dc1be92``: ``fec_outer`` 5_2_route a673983b..., ``fec_slice``
742bfd5e.... Their sign-off figures are those of C2 and E3.

====================  =======  ==========  ==========  ========  ===========
configuration         verdict  setup, SS   hold, FF    power     IR VDD, VSS
====================  =======  ==========  ==========  ========  ===========
``fec_outer``         PASS 27  +98.5 ps    +3.5 ps     5.41 mW   0.24, 0.24%
``fec_outer_eco``     PASS 28  +87.1 ps    +3.5 ps     5.60 mW   0.24, 0.25%
``fec_slice``         PASS 28  +16.6 ps    +5.0 ps     32.91 mW  0.23, 0.25%
``fec_slice_eco``     PASS 29  +13.1 ps    +5.0 ps     33.79 mW  0.24, 0.26%
====================  =======  ==========  ==========  ========  ===========

The number after PASS is the count of passed groups. The OTU3e2 rounds add
or move no cell (``fec_slice``: 7 Vt swaps, as E3; ``fec_outer``: no
change).

The top's route and ECO stage
-----------------------------

The top's detailed route (5_2_route d030f289...) ended with no violation.
The first pass of the ECO stage (``eco/base_fix.tcl``) gave the figures of
T16e3's first pass::

                                   before        after
    slew violations at slow                17            6
    worst slew at slow, ps             674.31       480.31
    worst hold at fast, ps             -22.58        -3.37
    worst hold at slow, ps             -15.03         9.77
    worst setup at slow, ps             36.45         0.51
    cells added                           668
    cells resized                           2
    route violations                        0

The post-route pass (``eco/post_route.tcl``), round a. The boundary step
found 1,315 top registers on paths to or from a partition pin; the latest,
``u_tx_framer.rd_en[1]``, stood 53.9 ps after the partition registers that
it talks to, and nine stood over 30 ps late. It sized
``clkbuf_5_13__f_clk_regs`` from BUFx8 to BUFx12f (67.1 ps edge, ahead of
the nine), which left two registers late (``rd_en[1]`` 37.0 ps,
``rd_en[2]`` 34.7 ps). No clock buffer ahead of those two could move one
stage up without making a boundary register below it 30 ps early, so none
moved (FLW-1110). Then two clock and nine data repeaters, as on T16e4.
Round b put 35 hold cells in front of hold endpoints::

                                   before      after a      after b
    slew violations at slow                 6            0            0
    worst hold at fast, ps              -3.37        -1.04         5.83
    worst hold at slow, ps               9.77        12.18        24.87
    worst setup at slow, ps              0.51        -7.06        27.20
    cells added                                        11           35
    cells resized                                       1            2
    clock buffers moved                                 0            0
    route violations                                    0            0

The change lists are ``runs/c5_post_a_changes.toml`` and
``runs/c5_post_b_changes.toml``, written by the pass.

This is not what T16e5 did in the ninth pass, where the same step, read from
that pass's log, moved ``clkbuf_4_6_0`` one stage up. The first pass and
both partitions are the same here, so the difference lies in round a's
inputs or script as they were on T16e5; that build is gone and the cause
was not traced. T16e5's figures stay as the ninth record gives them and
none of them is used here.

Sign-off of the top
-------------------

``SIGNOFF PASS fec_top: 29 passed`` (frozen, antenna, rebuilt, faults and
record not applicable):

- setup +27.2 ps at SS in func (3,312.9 ps in shift), +152.0 ps at TT,
  +200.7 ps at FF; hold +5.5 ps at FF, +24.9 ps at SS;
- slew: 0 pins over at every corner and mode, worst ``wire9008/A``
  310.8 ps at SS against 320 ps; capacitance 0 over;
- IR drop VDD 1.13% (7.91 mV in ``u_slice0``), VSS 1.31% (9.19 mV in
  ``u_slice3``), against 2%;
- power 149.39 mW over all levels on the workload, 12.33 mW of it in the
  top's own cells (7.68 internal, 4.63 switching, 0.02 leakage);
  137.06 mW in the partitions;
- 368,129 um of wire, 241,460 vias, 0 router violations, DRC 0 on the
  deck's 292 of 1,457 windows, LVS passed;
- clock: mean arrival of ``clk`` 673.1 ps at SS, ``axi_clk`` 674.6 ps;
  port skew 117.8 ps (sign-off's figure, which its check passes);
- throughput 43.02 Gbit/s at 929.8 ps, 3,264 frame cycles.

The OTU3e2 round on the top (E6)
--------------------------------

``eco/round1.tcl`` at 897.1 ps on C5's top, with the partitions' OTU3e2
views::

                                         before        after
    worst setup at slow, ps                   -5.50        10.47
    worst hold at fast, ps                    -3.52         0.66
    SLVT share, %                              0.51         0.54
    setup endpoints failing                       5            0
    hold endpoints failing                        7            0
    cells added                                   7
    cells Vt-swapped                              7
    added or moved, % of base cells           0.036

``SIGNOFF PASS fec_top_eco: 30 passed``: setup +10.5 ps at SS, hold
+1.1 ps at FF, 0 slew violations, IR drop VDD 1.16% and VSS 1.35%,
153.55 mW, 0.036% of the cells added or moved, 44.59 Gbit/s. The change
list is ``runs/e6_fec_top_changes.toml``, written by the round.

Own checks
----------

Run by ``make signoff`` after the sign-offs; it ended with exit 2, since
flat timing and the skew check fail (``make -k`` ran every check). The base revision's own checks
also ran by hand in the same build folder (``make -k own-checks scan-sim
xcheck``) as soon as the top's ECO stage had ended, beside its sign-off;
both runs read the same files and gave the same lines.

- Flat timing of the hierarchy, base revision at 929.8 ps: setup -36.1 ps
  at SS in func, 4 endpoints, TNS -61.0 ps, worst
  ``u_crossbar.xb_mask[52]`` into ``u_slice0/xb_mask_in[52]`` (T16e4:
  -39.5 ps); met at FF (+167.4 ps) and in shift (+3,261.1 ps at SS); hold
  +2.6 ps at SS and +2.7 ps at FF. FAIL, on the pending row
  ``flat-timing``.
- Flat timing, OTU3e2 revision at 897.1 ps: setup -49.2 ps at SS in func,
  9 endpoints, TNS -193.1 ps, worst ``xb_mask[95]`` into ``u_slice0``
  (E4: -52.3 ps); met at FF (+151.6 ps) and in shift; hold +2.5 ps at SS
  and +1.1 ps at FF. FAIL, on the pending row ``flat-timing-eco1``.
- Clock arrival across levels, base revision. At SS: slices +4.9 to
  +14.5 ps from the top's mean, ``fec_outer`` +24.9 ps, ``axi_clk``
  -0.3 ps, worst skew across a boundary +46.3 ps over 2,169 port pins,
  within 46.5 ps: PASS (T16e4: -64.5 ps). At FF: slices +13.3 to
  +22.3 ps, ``fec_outer`` +20.0 ps, ``axi_clk`` -16.9 ps, worst skew
  -55.6 ps from ``u_slice2/u_stats.stat_ones[0]`` to ``u_stat.ones[8]``
  through ``u_slice2/stat_ones[0]``: FAIL, on the pending row
  ``check-skew``.
- Clock arrival across levels, OTU3e2 revision at 897.1 ps (limit
  44.9 ps): the means as at base within 0.2 ps; worst skew across a
  boundary +46.2 ps at SS (``u_rx_framer.wr_data[0]`` into
  ``u_slice2/wr_data_in[0]``) and -55.6 ps at FF (the base revision's
  pair). FAIL at both corners, on the pending row ``check-skew-eco1``.
- Floorplan targets: every target met on the placed and the final
  databases (utilization 55.8% slice and 56.3% outer when placed; SLVT
  0.3%, 0.2% and 0.5% after routing; outlines as planned).
- Scan shift and capture simulation: PASS on the base and the OTU3e2
  netlists, every chain of every level (the top's six chains of 5,598, 5,598, 5,598, 5,598, 4,489
  and 43 flops, 0 wrong bits; 155 clock gates enabled in shift).
- Four-state simulation: PASS, 5,510 cycles.

Runs with ``--release``
-----------------------

After ``make signoff`` each configuration ran again on C5's build with
``signoff run signoff/NAME.toml --release`` (its own ``--out``, no
``--record``), which adds the release bars:

- ``fec_outer``: SIGNOFF PASS, 28 passed;
- ``fec_outer_eco``: SIGNOFF PASS, 29 passed;
- ``fec_slice``: SIGNOFF PASS, 29 passed;
- ``fec_slice_eco``: SIGNOFF PASS, 30 passed;
- ``fec_top`` and ``fec_top_eco``: started at 20:37, still in their DRC
  group when this record was written; their verdicts are not claimed.

The figures of the four finished release runs equal those of the recorded
runs above.

Hand-off views
--------------

``make top-views eco1-views handoff`` on C5's build gathered 11 views for
each level and revision (GDS, LEF, Liberty for three corners, netlist,
SPEF for three corners, SDC for both modes) in ``build/handoff/``, with
its manifest; none was missing.

Layout
------

.. image:: img/fec_top_c5.png

``runs/img/fec_top_c5.png``: C5's top after the ECO stage, drawn by
``flow/layout_dump.tcl`` and ``flow/layout_image.py``.
