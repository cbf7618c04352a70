Seventh routing pass
====================

This pass took the top's routed database T16 through the ECO stage three
times (T16e1, refused; T16e2, stopped; T16e3), signed off its result, ran the trial ECO at
897.1 ps on it, and rebuilt every level once more from an empty build folder
(run C3). The RTL is that of ``f3f1a28``; the flows are those of
``8502c14`` with the ECO stage of ``a75c164``.

The ECO stage on T16, first attempt (T16e1)
-------------------------------------------

``eco/base_fix.tcl`` of ``d80b6d8`` on T16's final database, by hand with
four threads, as the Makefile's ECO recipe runs it. It read T16's own
extraction, balanced the clock on it (the slices 78.0 ps late against the
top's mean: three stages out of their branches; ``axi_clk`` two stages in;
the outer two stages in), then repaired slew (61 buffers), setup (one Vt
swap) and hold (594 buffers, 404 endpoints). The incremental global route
ended, unlike T14's, and the detailed route went from 10,323 violations to
none in ten passes (40 minutes). The figures on the ECO's own extraction::

                                   before        after
    slew violations at slow                17            7
    worst slew at slow, ps             674.31       480.31
    worst hold at fast, ps             -22.58        -5.19
    worst hold at slow, ps             -15.03         9.48
    worst setup at slow, ps             36.45        -8.63
    cells added                           668
    [ERROR FLW-0968] ECO left setup at slow 45.08 ps worse, 7 slew violations at slow, hold at fast -5.19 ps; 5_4_eco.odb is not taken further.

The stage refused its result, as it should when a figure gets worse. The
paths, read in OpenSTA on the refused database with the ECO's extraction:

- Setup: ``u_crossbar.xb_mask[52]`` to ``u_slice0/xb_mask[52]``, -8.6 ps.
  The slices' clock now arrives three stages earlier, which is what the
  clock balance is for (hold into the slices, arrival across the levels),
  and the path's last two buffers are BUFx3 at 91 and 94 ps of slew into
  25 and 31 fF. Setup repair, which aimed 5 ps over zero on global-route
  estimates, had found no violation after hold repair.
- Hold: seven ``u_tx_framer.data`` registers at -0.2 to -5.2 ps at FF, with
  repair aiming 10 ps over zero on estimates.
- Slew: ``scan_out[4]`` (480 ps) and ``scan_out[5]`` (458 ps), nets from
  the top's chain tails beside the register file (283, 298 um) to their
  ports on the west edge (0, 224 and 238 um), which no repair buffers;
  ``u_slice0/xb_mask[37]`` (403 ps, 674 before) and ``u_slice1/xb_mask[37]``
  (331 ps); three buffer inputs at 326 to 361 ps.
- Clock slew: the leaf of the funnel's fourth gated block
  (``clkbuf_3_0_0`` of ``g_block[3].block_clk``) reached four registers
  131 um west of its buffer (258.5 ps at SS, 252.9 ps at TT in T16's
  sign-off), and the third block's leaf five registers 68 um away (115 ps).
  The tree step splits leaves wider than 60 um, but passes over a leaf that
  also drives one of the tree builder's dummy loads, and both of these do
  (``clkload264``, ``clkload271``).

Changes (``a75c164``, ``a354c0b``):

- ``eco/clock_wires.tcl``: ahead of the clock balance, each clock net with
  register clock pins over ``ECO_CLOCK_SLEW`` (60 ps at SS for the top)
  moves its far pins (at least half as far from the driver as the farthest)
  behind repeaters on the straight line from its driver (FLW-1057). On T16
  it finds the two funnel leaves and no other net, and puts two repeaters on
  the first and one on the second.
- ``eco/settings.mk``: the settings of the top's ECO stage, in a file of
  their own that is an input of the top's ECO stage only, so that a change
  reruns that stage rather than clearing the top's floorplan (the
  Makefile's stale rule reads the level's ORFS folder). The partitions'
  stage depends on ``eco/base_fix.tcl`` alone.
- Setup repair in the ECO aims ``ECO_SETUP_MARGIN`` over zero, 30 ps for the
  top (5 ps before, and still for the partitions).

Left alone: the leaf split of the tree step still passes over leaves with a
dummy load (a change there would rebuild the top from the tree); the two
scan output nets (below).

The ECO stage on T16, second and third attempts (T16e2, T16e3)
--------------------------------------------------------------

T16e2 (``a75c164``) also aimed 30% under the slew limit and 15 ps over zero
hold. A start with 20 ps of hold margin found 2,307 endpoints and put 2,733
hold buffers in, and was stopped there; at 15 ps the stage added 1,679
cells (243 slew buffers, about 1,400 hold buffers) and moved 760, and its
detailed route went 24,460, 6,360, then DRT-1231 on
``u_crossbar.u_return.stage2_pos[5]/D`` (the stage cleared that cell's nets
and routed again: FLW-0978), 27,563, 16,537, 14,879, 11,342. It was stopped
after that pass, at 20:52 UTC, 105 minutes in.

T16e3 (``a354c0b``, the settings on main): the clock wire repeaters and the
30 ps setup margin, slew and hold repair as in T16e1. By hand with four
threads, 36 minutes::

    [INFO FLW-1058] 2 clock nets over 60 ps at slow got 3 repeaters.
    [INFO FLW-0976] Routed clock balance: top registers +3.2 ps by 2 branch and gate chains; slices -78.1 ps from the top's mean, -3 stages; axi_clk 52.5 ps behind clk, +2 stages.
    [INFO RSZ-0038] Inserted 61 buffers in 65 nets.
    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 594 hold buffers.
    [INFO FLW-0966] 668 cells added, 2 resized, 391 moved, 0 removed; 1900 nets to reroute.

The detailed route went from 10,603 violations to none in nine passes,
367,899 um of wire. On the ECO's own extraction::

                                   before        after
    slew violations at slow                17            6
    worst slew at slow, ps             674.31       480.31
    worst hold at fast, ps             -22.58        -3.37
    worst hold at slow, ps             -15.03         9.77
    worst setup at slow, ps             36.45         0.51
    cells added                           668
    cells resized                           2
    route violations                        0
    [WARNING FLW-1046] ECO left 6 slew violations at slow, hold at fast -3.37 ps, no figure worse than before; 5_4_eco.odb is taken further for sign-off to judge.

The stage wrote the change list ``eco_changes.toml`` (668 added, 2
resized), and ORFS's final report and GDS followed. Sign-off's timing
groups on T16e3::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst scan_out[4] 0.4803 ns (at most 0.32), scan_out[5] 0.4577 ns
    FAIL  slack        28 of 31 items passed
            fail pending/output_setup/func/SS: nothing fails under the pending row
            fail hold/func/FF: -0.003371 ns, u_slice1/rd_data[40] to u_tx_framer.data[168]$_DFF_P_/D; 5 of 7881 endpoints miss
    FAIL  clocks       14 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row
            fail slew/func/TT: 62.192 ps (at most 60), u_crossbar.u_funnel.g_block[2].held[22]$_DFF_P_/CLK; 6 of 3266 pins over
    figures: period_ns=0.9298 setup_slack_ns=0.000513 hold_slack_ns=-0.003371

Setup is met in every mode and corner (+0.5 ps at SS), hold at SS, the
scan outputs' setup and the port skew (27.3 ps at SS in func against the
46.5 ps limit, 0 of 92 port registers over), and the funnel leaf's
clock slew is down from 252.9 ps to 62.2 ps. The rows of
``signoff/pending`` for the output setup and the port skew are removed,
and the others carry T16e3's figures. What is left:

- Slew: the two scan output nets, 357 um from the chain tails beside the
  register file to the west edge, which no repair buffers (the flow's
  repair and the ECO's judge them on global-route estimates, which put them
  under the limit), and the crossbar mask bit 37 into ``u_slice0`` and
  ``u_slice1`` (433 and 357 ps, 674 and 591 ps on T16).
- Hold: five tx framer data registers, from ``u_slice1/rd_data``, at up to
  -3.4 ps at FF: repair aimed 10 ps over zero on estimates.
- Clock slew: six registers that stay on the third funnel block's leaf at
  62.2 ps at TT; the ECO judges clock slew at SS, where they read about
  57 ps before it.

Sign-off of T16e3
-----------------

The final files of T16e3 replaced the level's (as the Makefile's ECO
recipe does), the bump feed points were written again from it (27 VDD and
27 VSS bumps, ``signoff/fec_top.bumps.toml`` unchanged), and, with the
pending rows updated::

    signoff run signoff/fec_top.toml -j 6 --out build/signoff/fec_top

took 57 minutes and ended::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        28 of 30 items passed
    OPEN  clocks       14 of 16 items passed
    PASS  ir           2 of 2 items passed    (VDD 0.84%, VSS 0.88%, at most 2)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed    (292 of 1457 windows, 0 judged markers)
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 2 items passed
            fail fec_slice: no run of its own has judged this GDS; see 'signoff help levels'
            fail fec_outer: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       14 of 17 items passed
            fail cell_area_um2: 2828.5, recorded as 2691.2 (within 53.8)
            fail hold_slack_ns: -0.003371, recorded as -0.20698 (within 0.0186)
            fail power_mw: 12.315, recorded as 149.27 (within 2.99)
    SIGNOFF FAIL fec_top (not signed off): 25 passed; failed: levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The three open groups are the pending rows, each with T16e3's figures. The
two failures are the build folder's and the record's, not the layout's:

- ``levels``: the partitions' GDS files in this build folder were written
  again at 13:44 UTC, after C2's sign-off of the partitions had judged them
  (12:25 and 13:35), and a GDS written again does not keep its checksum.
  The partitions' sign-offs are run again on these files, and the top's
  after them. The top's power of 12.31 mW is its own cells' alone, since
  the partitions' powers count only through a passing ``levels``.
- ``record``: ``runs/signoff.csv`` holds T12b's figures. It is written
  again by a ``--record`` run of the top once ``levels`` passes.

Both partitions were then signed off again in that build folder
(``fec_slice`` PASS, 29 groups; ``fec_outer`` PASS, 28), and the top with
``--record``::

    signoff run signoff/fec_top.toml -j 6 --record --out build/signoff/fec_top
    PASS  levels       2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2828.5 wire_length_um=3.679e+05 power_mw=149.37 period_ns=0.9298 setup_slack_ns=0.000513 hold_slack_ns=-0.003371 ...
    SIGNOFF OPEN fec_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item of that run lies under a pending row (hold, slew, clock
slew). ``runs/signoff.csv`` carries its figures.

Passed as well: lock, design, bench (16 items), coverage, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
corners, parasitics, sdc, constrained, exceptions, goals (throughput
43.02 Gbit/s against 43.018). Setup +0.5 ps at SS, hold -3.4 ps at FF,
wire 367,900 um, 19,221 placed cells, SLVT 0.5% of cells
(``make check-targets``).

.. image:: img/fec_top_t16e3.png

Trial ECO at 897.1 ps on the top (X2)
-------------------------------------

``make trial-eco`` on a copy of T16e3's final database, with sign-off's
SS and FF parasitics of T16e3 (from its timing-group run) and the Liberty
views of the partitions' OTU3e2 revision (E3, written by
``make eco1-views``), three threads::

    make trial-eco TRIAL_LEVEL=fec_top \
        TRIAL_SLOW_SPEF=build/signoff/top_t16e3_timing/parasitics/SS.spef \
        TRIAL_FAST_SPEF=build/signoff/top_t16e3_timing/parasitics/FF.spef \
        TRIAL_SLICE_VIEWS=build/eco1/fec_slice/results/asap7/fec_slice/eco1 \
        TRIAL_OUTER_VIEWS=build/eco1/fec_outer/results/asap7/fec_outer/eco1 \
        TRIAL_HOME=build/eco_trial/fec_top_x2

At 897.1 ps eleven endpoints missed: the crossbar masks into ``u_slice0``
(-32.2 ps at ``xb_mask[40]``, -7.3 ps at ``xb_mask[52]``), the tx framer's
row data and row gate (-24.0 ps), and four ``axi_clk`` read data registers
from ``u_line_reset.live`` (-6.7 ps). Five hold misses at FF (-3.4 ps)
are T16e3's own. Sizing and Vt swaps closed all of them::

    trial fec_top before: -32.2 ps setup at SS, 11 failing endpoints, -3.4 ps hold at FF
    [INFO RSZ-0051] Resized 21 instances: 8 up, 0 up match, 0 down, 13 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    trial fec_top after: 11.0 ps setup at SS, 0 failing endpoints, 0.3 ps hold at FF, 5 added, 3 resized, 9 swapped, 3 moved (0.04% added or moved), SLVT 0.6%
    trial fec_top: NOT MET at 897.1 ps: 6 slew violations (6 before)

The trial meets setup and hold within the limits of an ECO round (0.04% of
19,221 instances added or moved against 3%, SLVT 0.6% against 35%). It
ends NOT MET on the six slew misses that T16e3 has at the base clock, which
the trial's moves do not reach (the scan output nets and the mask bit 37).
The trial stops after the incremental global route; no detailed routing,
extraction or sign-off of its result was run. The trial reads the
partitions through their Liberty views, and the flat timing below finds the
mask paths into ``u_slice0`` 55 ps worse flat than through the view at the
base clock, so the view-based +11.0 ps does not stand for the flat figure.

Own checks on T16e3
-------------------

Run on the main build, whose partitions are C2's (identical to C3's, below)
and whose top is T16e3::

    make -k flat-timing check-skew
    make check-targets
    make scan-sim

- Scan shift and capture simulation: PASS on the routed netlists of every
  level; the top's six chains (5,598 flops four times, 4,489 and 43)
  through the partitions' own netlists, 0 wrong bits, 155 clock gates with
  the right test enable in every cycle.
- Floorplan targets (``make check-targets``): every target met, on the
  placed databases (utilization 55.8%, 56.3%, 69.2% of the top's rows) and
  on the final ones (SLVT 0.3%, 0.2% and 0.5% of cells).
- Clock arrival across levels (``check-skew``): the slices' mean arrivals
  lie +2.4 to +12.2 ps from the top's at SS and +12.0 to +21.1 ps at FF,
  ``fec_outer`` +21.6 ps and +17.9 ps, ``axi_clk`` -2.7 ps and -18.2 ps
  from ``clk`` (T16 before the ECO: slices +88.3 to +95.5 ps at SS). The
  check fails on the worst skew across a boundary: -64.8 ps at SS
  (``u_tx_framer.rd_row[5]`` into ``u_slice1``) and -54.4 ps at FF
  (``u_slice2`` statistics into ``u_stat``), against 46.5 ps.
- Flat timing of the hierarchy (``flat-timing``): fails.

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup WNS
       - hold WNS
     * - func, SS
       - -54.9 ps, 5 endpoints (``u_crossbar.xb_mask[40]`` into ``u_slice0/xb_mask_in[40]``)
       - -13.5 ps, 29 endpoints
     * - func, FF
       - +168.5 ps
       - -15.7 ps, 30 endpoints (``u_tx_framer.data[168]``)
     * - shift, SS
       - +3,259.0 ps
       - -13.5 ps
     * - shift, FF
       - +3,740.5 ps
       - -15.7 ps

  Through the slice's Liberty view sign-off reads +0.5 ps of setup on the
  mask paths and -3.4 ps of hold at the tx framer, so the view is
  optimistic by about 55 ps of setup on the masks into ``u_slice0`` and
  12 ps of hold. On T16, before the ECO, flat setup was +0.9 ps on the same
  path and sign-off's +36.5 ps. The mask nets reach ``u_slice0`` with 190 ps
  of slew (the last BUFx3 of a ten-buffer chain); a view whose setup arc
  does not follow the input slew would read that path short. This was
  found by the check and not traced further in this pass.

Clean build (C3)
----------------

A clone of main in a folder of its own, an empty ``build/`` and an empty
``HOME``::

    env -i PATH=... HOME=<empty> make -j2 NUM_CORES=8 signoff

It started at 17:34 UTC at ``d80b6d8``. The ECO stage changed twice while it
ran, and the make was stopped and started again at the new commit each time;
the content check of the flow (``flow/restamp.py``) kept every finished
stage whose inputs had not changed, and make's dates redid the rest:

- 19:34, at ``a75c164``: both partitions had been routed (the outer also
  signed off, PASS, 27 groups, with the lock check not applicable since the
  clone had no locked limits beside it; a link to them was then made). The
  new ``eco/base_fix.tcl`` reran both partitions' ECO stages, which gave
  the same databases, and both partitions were signed off again, now with
  the lock check: ``fec_outer`` PASS (28 groups), ``fec_slice`` PASS (29),
  ``fec_outer_eco`` PASS (29).
- 21:15, at ``a354c0b``, when the top's ECO stage began: the new settings
  of ``eco/settings.mk`` are read when make starts. Started again as
  ``make NUM_CORES=8 eco-top bumps`` and then ``make -j2 NUM_CORES=8
  signoff``, since under ``-j2`` the partitions' sign-offs took both job
  slots ahead of the top's ECO stage.

Every ORFS stage of the top gave the same database as T16 (the flow's
SHA-1 of each ``.odb``, from synthesis to fill, is T16's), and its ECO
stage on eight threads the same figures as T16e3 on four::

    [INFO FLW-0963] After the ECO: 6 slew violations at slow, worst 480.3 ps at scan_out[4]; hold at fast -3.37 ps, at slow 9.77 ps (5 endpoints under); setup at slow 0.51 ps.
    [WARNING FLW-1046] ECO left 6 slew violations at slow, hold at fast -3.37 ps, no figure worse than before; 5_4_eco.odb is taken further for sign-off to judge.

The final netlists of all three levels and the top's final DEF are byte for
byte those of the main build (C2's partitions and T16e3), so the sign-off
of T16e3 above judges C3's databases. The last ``make -j2 NUM_CORES=8
signoff`` of C3, at ``a354c0b``, signed off the partitions and their OTU3e2
revision again:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, SS
     - hold, FF
     - IR drop
     - power
   * - ``fec_slice``
     - PASS, 29 groups
     - +16.6 ps
     - +5.0 ps
     - 0.25%
     - 32.91 mW
   * - ``fec_outer``
     - PASS, 28 groups
     - +98.5 ps
     - +3.5 ps
     - 0.24%
     - 5.41 mW
   * - ``fec_slice_eco`` (897.1 ps)
     - PASS, 30 groups
     - +13.1 ps
     - +5.0 ps
     - 0.26%
     - 33.79 mW
   * - ``fec_outer_eco`` (897.1 ps)
     - PASS, 29 groups
     - +87.1 ps
     - +3.5 ps
     - 0.25%
     - 5.60 mW

The top's sign-off in C3 (82 minutes, beside other runs) ended::

    PASS  levels       2 of 2 items passed
    PASS  power        4 of 4 items passed        (149.37 mW over all levels)
    FAIL  slack        28 of 31 items passed
            fail pending/output_setup/func/SS: nothing fails under the pending row
    FAIL  clocks       14 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row
    FAIL  record       15 of 17 items passed
            fail cell_area_um2: 2828.5, recorded as 2691.2 (within 53.8)
            fail hold_slack_ns: -0.003371, recorded as -0.20698 (within 0.0186)
    SIGNOFF FAIL fec_top (not signed off): 26 passed; failed: slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Every figure is T16e3's. ``a354c0b`` still had the two pending rows that
T16e3 no longer fails (removed in ``1b68376``), and ``runs/signoff.csv`` held
T12b's figures; with the partitions' own sign-off on the same GDS,
``levels`` passed and the top's power counts every level. The make stopped
at the top's failed sign-off, so C3 did not reach the own checks; they ran
on the main build's byte-identical files (above).
