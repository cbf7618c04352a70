Ninth routing pass
==================

This pass traced the two own checks that T16e4 and E4 left open (flat
setup on the crossbar mask paths into ``u_slice0``, and the skew of register
pairs across a partition boundary), tried two fixes in the top's
post-route pass (T16e5a, T16e5), and started a clean build of the result
(C4). The first pass of the top's ECO stage is T16e3's, unchanged; the
partitions are C2's and, for the OTU3e2 revision, E3's. The RTL is that of
``f3f1a28``.

Flat setup against the slice's view
-----------------------------------

On T16e4 sign-off through the slice's Liberty view gives the path from
``u_crossbar.xb_mask`` into ``u_slice0/xb_mask[52]`` +23.8 ps, and flat
timing of the hierarchy gives -39.5 ps: 63.3 ps apart. Read from both
timings, path by path, the difference has two parts:

- About 38 to 41 ps at the slice's input pin. The views are written from
  the slice alone, with no driving cell on its inputs, so they time each
  input from an ideal edge. In the top the mask nets arrive at the slice
  pin with an edge of 180 to 196 ps at SS, and the hold buffer behind the
  pin inside the slice (``hold6476``) takes 68 ps on that edge in flat
  timing against about 30 ps in the slice's own context.
- About 22 ps in the capture clock: the slice's capture registers on these
  paths read a clock latency of 262.3 ps in flat timing against 284.1 ps
  (early) in the slice's own context.

Inside the slice the ``xb_mask_in`` paths carry five hold buffers (about
150 ps), since those port registers sit 20 ps late on the slice's tree.
Of the partitions' input pins on T16e4, 954 have an edge over 80 ps
(270 ps at most), but only 19 have both an edge over 100 ps and less than
120 ps of slack through the view. ``doc/plan.rst`` (Partitions) gives the
same account.

Skew across a boundary
----------------------

On T16e4 only 40 partition pins see a register pair across the boundary
more than 46.5 ps apart at SS: ``rd_row`` into ``u_slice1`` (24 pins,
-48.0 to -64.5 ps, launched by ``u_tx_framer.rd_row`` registers at about
776 ps), ``stat_zeros`` and ``stat_ones`` (+46.7 to +56.9 ps, ``u_stat``
registers at about 775 ps) and ``u_slice1/rd_data`` (+47.8 to +49.6 ps,
``u_tx_framer.data`` registers at about 770 ps). All of these top
registers sit behind one leaf buffer, ``clkbuf_5_13__f_clk_regs`` (a BUFx8
driving 8 leaves and 34.5 fF with a 67 ps edge) under
``clkbuf_4_6_0``. The top's own clock also runs through an 8-stage BUFx4
chain (``clkbuf_top_delay_0`` to ``_7``, about 230 ps) ahead of its tree,
which the clock balance of T16e3 set to bring the top's mean to the
slices'.

The port latency file and the boundary step
-------------------------------------------

``flow/port_latency.tcl`` writes, for each partition, the mean clock
arrival at SS (ideal edge at ``clk``) of the registers behind each port,
traced through buffers and inverters: 499 of the slice's ports (4 reach no
register behind buffers and are left out; 253.8 to 279.3 ps, mean
260.06 ps), and 161 of ``fec_outer``'s (182.5 to 194.2 ps).

Round a of ``eco/post_route.tcl`` gained a step "clock edges at the
partition ports" ahead of the clock wire repeaters. It finds the top's
boundary registers (traced from the partition pins through single-input
cells; 1,315 on T16), gives each the arrival of its partners (the
partition's clock pin arrival plus the port latency), and for registers
more than ``ECO_POST_BOUNDARY_SKEW`` (30 ps) late:

- sizes up once the slowest clock buffer on their path with an edge over
  ``ECO_POST_CLOCK_EDGE`` (40 ps), skipping buffers above early
  registers;
- moves the buffer ahead of the most late registers one stage up (onto
  its driver's input net), unless a boundary register below it would end
  more than 30 ps early.

The change list gains ``reconnected``. The post-pass also retries its
detailed route once a pin without an access point stops it (DRT-1231),
rerouting that cell's nets, as the base fix does.

T16e5a: repeaters at the slices' input pins
-------------------------------------------

A first version added BUFx12f repeaters beside the slices' input pins
whose edge was over 100 ps with less than 120 ps of slack, so that the
slice's input sees a sharp edge as its view assumes. Its first start
stopped on DRT-1231 at ``u_crossbar.xb_mask[118]/SI`` (the retry above
came from it). The second put in 18 pin repeaters and the boundary step;
round a's detailed route stayed at 171 violations after 64 iterations
(shorts in a band at y 208 to 217 um, x 185 to 315 um) and its extraction read
setup -90.42 ps. The stage refused it (FLW-1079). The pin repeaters were
taken out; the paths stay open in flat timing.

T16e5: the boundary step alone
------------------------------

``eco/post_route.tcl`` as committed in ``87cec15``, on T16e3's first pass,
8 threads. Round a sized ``clkbuf_5_13__f_clk_regs`` from BUFx8 to
BUFx12f (``rd_row[5]``'s register from 66.8 to 50.5 ps late against its
partners), then moved ``clkbuf_4_6_0`` from ``clknet_3_3_0`` to
``clknet_2_1_0``, about 35.6 ps earlier for its 91 boundary registers
(9.8 to 50.5 ps late before, 29 of them over 30 ps), and added the same two
clock and nine data repeaters as T16e4: 12 cells, 22 nets rerouted. After
round a hold at FF was -3.35 ps and setup -6.92 ps. Round b put in 36 hold
cells and resized 2; both detailed routes ended with no violation. Against
the figures before round a (the round's log, as read at the time)::

                                   before        after
    slew violations at slow                 6            0
    worst hold at fast, ps              -3.37         2.03
    worst hold at slow, ps               9.77        26.24
    worst setup at slow, ps              0.51        12.79
    route violations                        0

A prototype of the clock move on T16e4's extraction left setup +17.2 ps and
hold -17.4 ps at FF (20 endpoints) ahead of round b's repair, which is why
the move comes before round b.

The sign-off of T16e5 and the OTU3e2 round on it (E5, ``make eco1-top``)
both ran to their end with ``--record``. The figures that they wrote were:
``fec_top`` setup +12.79 ps, hold +2.03 ps, 149.39 mW, 368,070 um of wire;
``fec_top_eco`` setup +10.65 ps, hold +1.12 ps, 153.55 mW, 0.042% of the
cells added or moved. The machine was replaced before their verdict
lines, the change lists of T16e5 and E5, the layout picture and the own
checks (flat timing, skew across a boundary, scan simulation) were read or
copied, so none of these is claimed here, and ``runs/signoff.csv`` keeps
T16e4's and E4's figures. The clean build below repeats all of them.

Other checks run in this pass
-----------------------------

- Four-state simulation (``make xcheck``) on the RTL: PASS, 5,510 cycles.
- Scan shift and capture simulation on the OTU3e2 netlists of E3 and E4
  (``make scan-sim-eco1``, new): PASS, every chain, 155 clock gates.
- A clean clone of ``dc1be92`` with an empty HOME and an empty build
  (``make -j2 NUM_CORES=8 signoff``) reproduced this build's checksums
  through the slice's detailed route and ``fec_outer``'s route, and
  ``fec_outer`` ended SIGNOFF PASS there; it was stopped before the top.

C4: clean build of ``87cec15``
------------------------------

``make -j2 NUM_CORES=8 SIGNOFF_ARGS=--record signoff`` from a clean clone
of ``87cec15`` with an empty HOME and an empty build folder, started at
14:19 UTC. By 15:39 ``fec_outer`` was routed, with the same route
checksum (a673983b...) as this build and the clean run of ``dc1be92``,
and signed off in both revisions (SIGNOFF PASS ``fec_outer``, 27 passed;
SIGNOFF PASS ``fec_outer_eco``, 28 passed), and the slice was routed with
the same route checksum as before (742bfd5e...) and in its ECO stage. The
run was then stopped; the top was not reached, so none of its results are
in any table.
