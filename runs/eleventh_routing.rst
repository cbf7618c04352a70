Eleventh routing pass
=====================

This pass starts from the clean build C5 of release 1.0, kept on the build
machine, and works on the two own checks that release 1.0 left open: flat
setup on the mask paths into ``u_slice0`` and the skew of register pairs
across a partition boundary. The top is then rebuilt on views written with
the top's edges (T17).

Release runs of 1.0
-------------------

Both top configurations were run with ``--release`` on the C5 build, each
to its end. With them every configuration of release 1.0 has a release
verdict.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--release``
     - groups passed, not applicable
     - DRC group
   * - ``fec_outer``
     - SIGNOFF PASS
     - 28, 6
     - 1,007 s
   * - ``fec_outer_eco``
     - SIGNOFF PASS
     - 29, 5
     - 1,166 s
   * - ``fec_slice``
     - SIGNOFF PASS
     - 29, 5
     - 1,758 s
   * - ``fec_slice_eco``
     - SIGNOFF PASS
     - 30, 4
     - 1,790 s
   * - ``fec_top``
     - SIGNOFF PASS
     - 30, 4
     - 4,014 s
   * - ``fec_top_eco``
     - SIGNOFF PASS
     - 31, 3
     - 5,179 s

The ``fec_top`` run took 67 minutes, nearly all of it in the DRC group, with
the partitions' sign-off runs of T17 beside it on the same machine.

Boundary figures of release 1.0
-------------------------------

``flow/boundary_budget.tcl`` times the flat design of C5 and writes, for each
of the 2,173 partition pins, the latest arrival at SS counted from the
partition registers' mean early clock arrival, the earliest arrival at FF
counted from their mean late arrival, the edge and the worst setup and hold
slack through the pin. ``flow/view_timing.tcl`` times the same top through
the partitions' views. ``tools/view_gap.py`` sets the two side by side::

    setup at the slow corner: 2169 pins, 4 untimed on both sides, 1183 over the tolerance
      worst gap +73.7 ps, best -9.6 ps (view minus flat)
    hold at the fast corner: 2169 pins, 4 untimed on both sides, 0 over the tolerance
      worst gap +13.3 ps, best -63.2 ps (view minus flat)
    FAIL setup: 1183 pins read better through the views than flat by more than 25.0 ps, worst u_slice3/wr_data[0] by +73.7 ps

The check fails on release 1.0, as it should. The setup gap grows with the
edge at the pin: 22.9 ps on average for edges under 50 ps, 50.1 ps for
100 to 150 ps and 65.6 ps over 200 ps. The part that does not depend on the
edge is the OCV derate. ``write_timing_model`` takes none (a slice view
written with the SDC's derates and one written after
``unset_timing_derate`` differ only in the library name), so the view
leaves out 5% of the slice's internal clock latency (260 ps at SS) and
input path on each side.

The worst flat path shows the rest::

    u_crossbar.xb_mask[52]$_SDFF_PP0_/QN     818.0   (launch clock 728.7)
    place5005/Y (BUFx4f_ASAP7_75t_SL)       1305.5   31.0 fF, 69.8 ps edge
    u_slice0/xb_mask[52] (pin)              1362.7   179.6 ps edge
    u_slice0/hold6476/Y (BUFx2_ASAP7_75t_R) 1430.7   first cell inside, a hold buffer
    u_slice0/input237/Y                     1521.1   after three hold buffers
    u_slice0/xb_mask_in[52]$_DFF_P_/D       1578.0   after two more
    capture clock 1587.2, reconvergence credit 0.0, setup slack -36.1 ps

The top's lane drives the last 31 fF with a BUFx4f, and the first cell that
the edge meets is a BUFx2 hold buffer. Through the view the same path read
+27.2 ps, so the top's repair never saw it.

The worst path through every slice's pins, in both directions and at both
corners, has a reconvergence credit of 0.0 ps (``func.slow.boundary`` and
``func.fast.boundary`` of the flat timing check). Launch and capture share
only the clock port: the top's tree hangs behind its delay chain at the port,
the slices behind their own trunk.

The inputs' hold cells were counted by ``flow/port_cells.tcl`` on C5's
slice: 1,255 hold cells behind 300 data inputs, 574 on ``xb_mask`` and 552
on ``wr_data`` (4.5 and 4.3 a bit); the outer has 407. The earliest arrival
at FF lies between -32.6 and +15.1 ps on every slice group, so a minimum
input delay from the top's figures would remove none of them. The plan's
section "Port budgets" gives the table and what follows from it;
``tools/port_budget.py`` writes the budget tables
(``constraints/fec_slice.budget.tcl``, ``fec_outer.budget.tcl``) from these
figures.

The FF skew pair
----------------

The post-route pass of C5 judged boundary registers at SS only. Run again on
C5's first-pass database with latencies at both corners (a copy of the pass
that stops after the boundary step), it reads the statistics counters
``u_stat.ones`` and ``zeros`` 49 to 59 ps early at both corners against the
slices' statistics registers, and ``clkbuf_5_13__f_clk_regs``, which C5 sized
from BUFx8 to BUFx12f, drives both them and the late tx framer registers
that it was sized for. Sizing that leaf made the counters earlier still,
which is how FF went from -54.5 to -55.6 ps.

The pass now reads both corners' port latencies (``flow/port_latency.tcl``
writes ``fec_slice_fast.ports`` and ``fec_outer_fast.ports`` in sessions of
their own), sizes no leaf ahead of a register early at either corner, and
puts BUFx4 clock delay stages in front of registers more than 46 ps early
where their outputs keep 30 ps of setup slack over the delay. On C5's
first-pass database that gave 46 delay buffers in front of 197 registers,
``u_stat.ones[8]`` two stages, and no early register left; setup stayed at
+0.51 ps and hold at FF fell from -3.37 to -14.34 ps, for round b to mend.
A first version with the 30 ps limit of the late side put 189 buffers in
front of 686 registers, among them the crossbar's mask registers, whose
later launch would cost the mask paths their setup; the setup guard keeps
those out.

Shared trunk (T17a)
-------------------

T17a hung the top's tree from the slice root's output, so that the port,
the trunk and the root (about 200 ps at SS) would be common to both sides of
every boundary path. The tree step's report::

    [INFO FLW-0947] 1 loads of the top's tree moved from the clock port to the slice root's output.
    [INFO FLW-0958] Slice branch delayed by 2 stages of 36.5 ps: slices 64.3 ps from the top's mean before, -8.6 ps after.
    [INFO FLW-0959] slow u_slice0: pin 456.1 ps, registers about 716.2 ps, top mean 707.1 ps.
    [INFO FLW-0959] fast u_slice0: pin 270.1 ps, registers about 427.3 ps, top mean 472.0 ps.

Lined up at SS, the top stood 45 ps after the slices at FF, against 4 ps on
C5, whose chain of BUFx4 stages sits on the top's side. The top's tree is
mostly wire and the slice branch mostly cells, so the two scale differently
between corners. The run was stopped during global routing and the tree
step put back as it was.

Views with the top's edges (T17)
--------------------------------

T17 was built with the flow of ``2a3013c``; its ECO stage and T17c and
T17d ran on the views of ``43ee0a6``, and T17b on those of ``2a3013c``.
T17 keeps C5's partitions, routed and signed off as before (``fec_slice``
+16.6 ps setup, +5.0 ps hold, ``fec_outer`` +98.5 ps and +3.5 ps, and both
OTU3e2 revisions passing again on the kept databases), writes their views
again and builds the top from synthesis on them. The views were written at
the 200 ps edge limit on every data input, which the top's repair then
held: 153 slew violations were mended at placement against C5's 125, and
global routing ended with no overflow and setup at +16.6 ps through the
views (C5: +10.5 ps, worst at ``u_slice0/xb_mask[37]``).

.. figure:: img/fec_top_t17.png

   T17 after detailed routing, before its ECO stage (``flow/layout_dump.tcl``
   and ``flow/layout_image.py``): the partitions in grey, the top's cells
   coloured by unit.

Flat timing of T17 before the ECO stage, at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - C5 (after its ECO stage)
     - T17 before its ECO stage
   * - worst flat setup through a partition pin
     - -36.1 ps (``xb_mask[52]`` into ``u_slice0``)
     - +57.1 ps (``u_slice3/wr_data[56]``)
   * - worst view minus flat, setup, SS
     - +73.7 ps
     - +16.2 ps (``u_slice0/xb_mask[110]``)
   * - worst flat setup of the top
     - -36.1 ps
     - -73.1 ps (``scan_in[4]`` into ``u_outer``'s scan head)
   * - worst flat hold, SS
     - +2.6 ps
     - -27.6 ps (34 endpoints, ``u_crossbar.xb_sram[3]`` into ``u_slice1``)

The mask and write-data lanes now meet flat timing with more than the
plan's closure margin of 32.7 ps, and the views read them within 16.2 ps of
flat. Two new misses showed where the method is still short:

- ``scan_in[4]`` reaches ``u_outer``'s scan head through a BUFx3 on 25 fF,
  with a 114 ps edge into a BUFx2 hold buffer. The scan inputs are left out
  of the budget tables, so the outer's view still times that pin from an
  ideal edge.
- A view written at the 200 ps edge limit is the worst case for setup but
  the best one for hold: the slow view's hold arc at ``xb_sram[0]`` read
  130.7 ps, where the same arc written at the fastest edge that the top gave
  the group at SS (48.8 ps) reads 158.1 ps. The hold misses at SS are that
  difference.

The views were therefore written a second time with their hold arcs from a
write at the fastest edge of each group at the corner (``flow/write_views.tcl``
merges the two writes, which differ only in their numbers), and the top's
ECO stage was run again on them. Its first pass read::

    [INFO FLW-0963] Before the ECO: 24 slew violations at slow, worst 414.8 ps at scan_out[5]; hold at fast -46.10 ps, at slow -48.11 ps (373 endpoints under); setup at slow -14.95 ps.
    [INFO FLW-0976] Routed clock balance: top registers -1.0 ps by 1 branch and gate chains; slices -109.9 ps from the top's mean, -4 stages; axi_clk 92.8 ps behind clk, +4 stages.
    [INFO RSZ-0046] Found 632 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1267 hold buffers.
    global_route -end_incremental

C5's first pass found 404 endpoints and put in 594 hold buffers, and its
incremental global route took 77 s. On T17 the incremental route had not
ended after more than an hour, so the ECO stage, and with it T17's sign-off
and own checks, did not finish. A copy of the stage on the first views
(T17b, hold arcs at the 200 ps edge) read the same figures before the ECO
and found the same 632 endpoints and 1,267 buffers, so the hold buffers do
not come from the hold arcs of the merged views. What changed is the top,
whose lanes into the partitions now meet setup flat with 57 ps to spare
where C5's missed by 36 ps. The slices' input hold cells were sized for data
that reaches them no earlier than their mean clock, and the likely cause is
that faster lanes leave the rest of the hold delay to the top. The split of
the 632 endpoints by path was not read. T17b was stopped.

The stage was then run on a copy with ``ECO_FRESH_ROUTE = 1`` (T17c), which
routes every net again from scratch, as on T9. Its global route ended, but
left 2,115 gcells over capacity::

    [WARNING FLW-1045] 2115 gcells left over capacity after the ECO's final route, listed in congestion_eco_final.rpt.

1,691 of them lie between y = 200 and 220 um and 1,586 between x = 350 and
400 um, at the north edge of ``u_slice3`` where its mask and write-data pins
stand, on nets such as ``u_crossbar.xb_mask[53]``: the hold buffers went in
beside the pins that they serve, where T16e5a's pin repeaters had already
failed to route (171 violations at the slices' north edge). The detailed
route cleared them (11,034 violations in the first iteration, 0 at the
end), but the detours cost the timing, and the stage refused its result::

    [INFO FLW-0963] After the ECO: 39 slew violations at slow, worst 567.8 ps at scan_out[5]; hold at fast -71.08 ps, at slow -30.60 ps (39 endpoints under); setup at slow -192.88 ps.
    [ERROR FLW-0968] ECO left slew violations at slow up from 24 to 39, hold at fast -71.08 ps against -46.10 ps before, setup at slow 177.93 ps worse, hold at slow -30.60 ps; 5_4_eco.odb is not taken further.

A last copy (T17d) freed the HB delay cells for the first pass's hold
repair only (a script copy outside the repository, with ``unset_dont_use``
on HB1 to HB4 around ``repair_timing -hold``). The same 632 endpoints then
took 74 cells in place of 1,267, and hold at FF was met with the 10 ps
margin through the views. Its incremental global route had still not ended
after 11 minutes when it was left running, so the route's stall on T17 does
not come from the number of hold cells alone. Its outcome is not recorded.

So T17 has no ECO result, no sign-off and no own checks after its ECO
stage. The hold delay that the faster lanes need cannot go in at the
slices' pins as 1,267 buffers, and the incremental route of T17's ECO stage
needs its own trace.

What this leaves for the next build:

- The hold margin of the boundary inputs has to sit where it costs least.
  Either the slices' own hold repair is given the fastest edges and the
  real minimum arrivals of the budget tables, so that the views' hold arcs
  are met without the top's buffers, or the port registers move earlier on
  the slices' tree (the plan's "Port budgets").
- The scan inputs go into the budget tables like the data inputs.
- A hold arc written at one edge for a whole port group is pessimistic for
  most of its pins; the tables can give an edge per port, the fastest over
  the four instances.
- The top cannot take that hold delay at the slices' pins as buffers (T17,
  T17c). Delay cells met the same hold figure with 74 cells in place of
  1,267 (T17d, not routed); otherwise the slices carry it, or the top puts
  it further up each lane.
- The incremental global route of the top's ECO stage stalled on T17 with
  74 hold cells as with 1,267; its cause was not traced.

Nothing of T17 is signed off, and the figures of the README stay release
1.0's.
