spearmint-fec integration notes
===============================

The framer device instantiates eight ``fec_top`` blocks, one per line. Each
``fec_top`` contains four ``fec_slice`` partitions and one ``fec_outer``
partition, which are hardened separately and placed as macros. The base
revision of the design runs the line clock at 929.8 ps for OTU3. The OTU3e2
revision runs it at 897.1 ps and is made by timing ECO rounds on the routed
base databases of all three levels.

Release 1.0
-----------

Release 1.0 is commit ``d8af97b``. Its figures come from the clean build C5,
one ``make signoff`` of that commit from a clean clone with an empty HOME and
an empty build folder. C5 rebuilt every level from the RTL to GDS in both
revisions and signed off all six configurations. The OTU3e2 revision of the
top is round E6 on the top of C5. The run record *Tenth routing pass* gives
the figures below, and the run table *Runs* (rows C5 and E6) gives the
commits.

.. list-table:: Sign-off of release 1.0
   :header-rows: 1

   * - configuration
     - line clock
     - verdict
     - setup, SS
     - hold, FF
     - IR drop, VDD and VSS
     - power
     - run
   * - ``fec_outer``
     - 929.8 ps
     - PASS, 27 groups
     - +98.5 ps
     - +3.5 ps
     - 0.24%, 0.24%
     - 5.41 mW
     - C5
   * - ``fec_slice``
     - 929.8 ps
     - PASS, 28 groups
     - +16.6 ps
     - +5.0 ps
     - 0.23%, 0.25%
     - 32.91 mW
     - C5
   * - ``fec_top``
     - 929.8 ps
     - PASS, 29 groups
     - +27.2 ps
     - +5.5 ps
     - 1.13%, 1.31%
     - 149.39 mW
     - C5
   * - ``fec_outer_eco``
     - 897.1 ps
     - PASS, 28 groups
     - +87.1 ps
     - +3.5 ps
     - 0.24%, 0.25%
     - 5.60 mW
     - C5
   * - ``fec_slice_eco``
     - 897.1 ps
     - PASS, 29 groups
     - +13.1 ps
     - +5.0 ps
     - 0.24%, 0.26%
     - 33.79 mW
     - C5
   * - ``fec_top_eco``
     - 897.1 ps
     - PASS, 30 groups
     - +10.5 ps
     - +1.1 ps
     - 1.16%, 1.35%
     - 153.55 mW
     - E6 on C5

The OTU3e2 rounds add or move no cell in the partitions. ``fec_slice_eco``
has seven Vt swaps, and ``fec_outer_eco`` is the base layout unchanged. On
the top, E6 added seven hold buffers and swapped the Vt of seven cells
(0.036% of the cells added or moved), which leaves SLVT at 0.54% of the
cells.

Sign-off passes at every level. Two of the project's own checks fail on the
top in both revisions and are described under `Open items`_, which should be
read before integration.

Clocks
------

``axi_clk`` must be made from the same source as the line clock ``clk``, at
half its frequency and a 50% duty cycle, with each rising edge of ``axi_clk``
on a rising edge of ``clk``. The block times the two clocks together, and
all paths between them are synchronous paths with no synchronizer. The
constraints add 20 ps of uncertainty between the two clocks at the block
pins, on top of the uncertainty of each clock. The device must keep the phase
error between the two clock pins within 20 ps at every corner and in both
modes, counting the skew of its clock tree and any jitter that is not common
to both.

.. list-table::
   :header-rows: 1

   * - clock
     - base revision
     - OTU3e2 revision
     - scan shift
   * - ``clk``
     - 929.8 ps (1.0755 GHz)
     - 897.1 ps
     - 10 ns (100 MHz)
   * - ``axi_clk``
     - 1,859.6 ps
     - 1,794.2 ps
     - 10 ns (100 MHz)

.. list-table:: Clock uncertainty (ps)
   :header-rows: 1

   * - paths
     - setup, func
     - setup, shift
     - hold
   * - within ``clk``
     - 27.9
     - 300
     - 8
   * - within ``axi_clk``
     - 55.8
     - 300
     - 8
   * - ``clk`` to ``axi_clk``
     - 75.8
     - 320
     - 28
   * - ``axi_clk`` to ``clk``
     - 47.9
     - 320
     - 28

The setup uncertainty of each clock is 3% of its base period and is kept in
the OTU3e2 revision. Cells and nets are derated by 5%, and the SRAMs by 10%.

Resets
------

Both resets are active low and synchronous to their clocks, because the
scan flops of the kit have no asynchronous reset. Each may be asserted alone.

- At power-up, both resets must be asserted with both clocks running. The
  testbench and the four-state simulation hold them low together for eight
  ``clk`` cycles.
- The line reset lasts 16 ``clk`` cycles after ``rst_n`` is sampled high.
  With cycle 0 as the first cycle in which ``rst_n`` is high, the partitions
  leave reset in cycle 4 and the line logic in cycle 16. Words before cycle 16
  are ignored, so a frame that starts earlier is dropped
  whole, and counter reads during the reset complete with SLVERR. A one-cycle
  ``rst_n`` has the same effect as a long one.
- ``axi_rst_n`` resets only the register port, ``IRQ_STATUS``,
  ``IRQ_ENABLE`` and ``irq``. Decoding and the counters go on, so the device
  may reset its register fabric without disturbing the line. The port accepts
  a transfer from the second ``axi_clk`` cycle in which ``axi_rst_n`` is high.
- Both resets are timed as inputs with 50% of the period outside the block.
  The device must therefore drive each from a register on the matching
  clock.

The cycle-exact behaviour, including counter reads at the reset edges, is
given in *spearmint-fec interface*, section "Resets".

Ports and budgets
-----------------

The port budgets assume the neighbours that the floorplan gives the block.
The device must meet the other side of each.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside share of the period
     - neighbour
   * - ``rx_data``, ``rx_valid``, ``rx_sof``
     - west
     - ``clk``
     - 40%
     - adjacent aligner
   * - ``tx_data``, ``tx_valid``, ``tx_sof``
     - east
     - ``clk``
     - 40%
     - adjacent deframer
   * - ``s_axi_*``
     - north
     - ``axi_clk``
     - 55%
     - distant register fabric
   * - ``irq``
     - north
     - ``axi_clk``
     - 50%
     - interrupt controller
   * - ``rst_n``
     - west
     - ``clk``
     - 50%
     - reset controller
   * - ``axi_rst_n``
     - north
     - ``axi_clk``
     - 50%
     - reset controller
   * - ``scan_en``, ``scan_in[0,1,4]``, ``scan_out[0,1,4]``
     - west
     - ``clk``
     - 50%
     - test controller
   * - ``scan_in[2,3]``, ``scan_out[2,3]``
     - east
     - ``clk``
     - 50%
     - test controller
   * - ``scan_in[5]``, ``scan_out[5]``
     - west
     - ``axi_clk``
     - 50%
     - test controller

``clk`` enters on the west edge between the scan and rx pins, and ``axi_clk``
on the north edge. The shares count from the mean clock arrival at the
registers of the block, not from the clock pins. In shift all ports have 50%
of the 10 ns test period. The constraints assume a ``BUFx4_ASAP7_75t_R``
driving each input, 4 fF on each output and 10 fF on the AXI outputs and
``irq``.

Partition boundaries
~~~~~~~~~~~~~~~~~~~~

Every partition port but ``clk``, ``scan_en`` and the chain ends is
registered at the partition edge. At release 1.0 the partitions'
constraints give 65% of the period to the outside and 35% to the inside
(604.4 ps and 325.4 ps at 929.8 ps), counted from the mean clock arrival at
the partition's registers. The minimum input delay is 0.

The top does not keep to the outside share on every pin. On C5 the top's
routed arrival at the slice's ``xb_mask`` pins was 722.3 ps at SS, counted
from the mean early clock arrival of the slice's registers, which is beyond
the 604.4 ps budget. The slice's sign-off assumes the budget. These
paths are therefore covered only by the top's sign-off, which times each of
them whole through the slice's view, and by flat timing.

Scan
----

All three levels have full scan, with one chain per clock. The flow
stitches the chains by location after global placement
(``flow/scan_stitch.tcl``, set by ``SCAN_CHAINS`` in ``flow/LEVEL/config.mk``).
The order of the flops therefore changes from build to build and must be
taken from the hand-off netlist. The lengths below are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - path
     - flops
   * - ``fec_slice``
     - 0
     - ``clk``
     - ``scan_in`` to ``scan_out``
     - 5,598
   * - ``fec_outer``
     - 0
     - ``clk``
     - ``scan_in`` to ``scan_out``
     - 1,266
   * - ``fec_top``
     - 0 to 3
     - ``clk``
     - ``scan_in[i]``, slice *i*, ``scan_out[i]``
     - 5,598 each
   * - ``fec_top``
     - 4
     - ``clk``
     - ``scan_in[4]``, ``fec_outer`` (1,266), the top's line registers
       (3,223), ``scan_out[4]``
     - 4,489
   * - ``fec_top``
     - 5
     - ``axi_clk``
     - ``scan_in[5]``, the top's AXI registers, ``scan_out[5]``
     - 43

The longest chain takes 5,598 shift cycles per load, about 56 us at 100 MHz.

The modes are set as follows:

- In func, ``scan_en`` is held at 0 by case analysis, and the device must
  hold it low in operation.
- In shift, both clocks run at 10 ns and ``scan_en`` is free. Each chain is
  shifted by its clock alone.
- ``scan_en`` is timed only in shift, so it must change only at the 10 ns
  test clock.
- There is no separate test-mode pin. The clock gates take ``scan_en`` as
  their test enable and are all open while ``scan_en`` is high.

The scan flops have only a ``QN`` output, and each link runs from ``QN`` to
the next ``SI``, so each flop inverts. The polarity at ``scan_out`` must be
traced from the netlist, as our scan simulation does. On C5 that simulation
passes on the routed netlists of every level in both revisions (the top with
the partitions' own netlists in place), with no wrong bit and all 155 clock
gates open in shift.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Setup and hold are
signed off at SS (0.63 V) and FF (0.77 V), power and IR drop at TT (0.70 V).
The top carries the supply on an M8 and M9 mesh with its pins on M9, and M7
straps drop onto the M6 supply pins of the partitions.

Static IR drop is held to the specification's 3% per rail in all, shared as
2% for the top (from the bumps to the partition pins) and 1% for each
partition (from its pins to its cells). The sign-off of the top assumes the
device's bump array. The bumps stand in rows 50 um apart, 50 um apart along
each row with the two rails alternating, so that each rail has a bump every
100 um in a row, each on a 16 um pad over the M9 straps. The rails change
places from one row to the next, and the first bump of the first row is a VDD
bump at (25, 25) um from the south-west corner of the die. Each bump is
modelled as three feed points, 6 um apart, on each M9 strap of its rail under
its pad (``flow/bump_sources.tcl`` writes them into
``signoff/fec_top.bumps.toml``). In T8 each pad covers two straps of its
rail, which gives 162 feed points per rail.

Power is the sign-off figure on the activity of the sustained workload run
of the testbench, at TT with the line clock at the period of the revision.
Glitches are not counted. The SRAM view has no power tables, and each SRAM
counts with at least 1.5 mW, so the figures of ``fec_slice`` and ``fec_top``
are estimates. At the top each partition instance counts with the power of
its partition run, and the top's figure covers every level. The drops are
given as shares of the 0.70 V supply in the table under `Release 1.0`_.

In C5 the four slices and ``fec_outer`` take 137.06 mW of the top's
149.39 mW and the cells of the top itself 12.33 mW. Each slice draws
32.91 mW, 22.83 mW of it in its SRAMs. The worst VDD point (7.91 mV) lies
inside ``u_slice0`` and the worst VSS point (9.19 mV) inside ``u_slice3``,
where sign-off feeds each partition's power in at its centre.

Hand-off views
--------------

The base revision of each level is its routed database at 929.8 ps. The
OTU3e2 revision is made from the routed base database by scripted timing ECO
rounds (``eco/``), which may resize cells, swap Vt and insert buffers, and
is signed off at 897.1 ps with a configuration of its own
(``signoff/LEVEL_eco.toml``). That sign-off proves the result equivalent to
the base netlist and checks that ports, pins, outline, logic and clock tree
are those of the base database, so the device floorplan is the same for both
revisions.

``make handoff`` gathers the views of each level and revision into
``build/handoff/LEVEL/REVISION/``, where ``REVISION`` is ``base`` or ``eco``,
with a ``MANIFEST`` that gives each file with its SHA-256 and its source.
SPEF and SDC are taken from sign-off, so each level and revision must have
been through sign-off first. The target gathers nothing while any view of a
revision is missing. The views of the top and of the OTU3e2 revisions are
written first by ``make top-views eco1-views``. On C5 the three targets
gathered all eleven views in each of the six folders.

GDS
~~~

``LEVEL.gds`` is the routed layout with fill. That of the top has the
partition layouts merged in.

LEF abstract
~~~~~~~~~~~~

``LEVEL.lef`` gives the pins on their planned edges and the supplies on M6
(partitions) or M9 (top). The abstract of a partition blocks each layer that
the partition routes on, and the top routes over it on M7. ``fec_outer``
routes only up to M5, and its abstract leaves M6 open between the supply
straps.

Liberty
~~~~~~~

``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib`` are timing
models at SS, TT and FF, written by ``flow/write_views.tcl``. At release 1.0
every view was characterized as follows:

- from the routed database, on its extracted parasitics with the clock tree
  propagated, to carry the insertion delay
- one corner per session, because a session with several corners gives the
  fast view the slow clock-to-output
- with no driving cell, because ``write_timing_model`` would count it into
  every arc
- with an ideal edge at every input, as no input transition is set
- with 4.0 fF on every output (at the top, 10 fF on the AXI outputs and
  ``irq``)
- in the func mode, at the line period of the revision

At release 1.0 the partitions' views read boundary paths better than flat
timing. The views time each input from an ideal edge, while the top drives
many partition pins with a slow one. On the mask paths into ``u_slice0``
flat timing also reads the capture clock latency shorter than the slice's
view does. We compared every partition pin of the top on C5, as the slack
through the views minus the flat slack:

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - worst gap
   * - setup
     - SS
     - 73.7 ps
   * - hold
     - FF
     - 13.3 ps

A chip team that times the block through these views must add that margin
to the paths through a partition pin, or time the hierarchy flat from the
netlists and SPEF of every level, as ``make flat-timing`` does. The slack
through the views comes from ``flow/view_timing.tcl`` and the flat slack
from ``flow/boundary_budget.tcl``, both Tcl scripts for ``sta``, and
``tools/view_gap.py`` compares the two pin by pin.

Netlist
~~~~~~~

``LEVEL.v`` is the final Verilog netlist with scan. The scan order and the
polarity at each ``scan_out`` are taken from it.

SPEF
~~~~

``LEVEL_SS.spef``, ``LEVEL_TT.spef`` and ``LEVEL_FF.spef`` are the sign-off
extraction of the final layout at each corner.

SDC
~~~

``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` are the constraints of each mode
as sign-off applied them at SS, at the clock periods of the revision.

Open items
----------

Two of the project's own checks fail on the top in both revisions. Each
stands in ``signoff/pending`` with its figure, its cause and the attempts
made (at least three), and the run record *Ninth routing pass* traces both.

- Flat timing of the hierarchy (the partitions through their netlists and
  SPEF) misses setup at SS on the crossbar mask bits into ``u_slice0``. The
  worst slack is -36.1 ps at 929.8 ps (4 endpoints, ``xb_mask[52]``) and
  -49.2 ps at 897.1 ps (9 endpoints, ``xb_mask[95]``), where sign-off
  through the slice's view meets all of them. Hold is met flat at SS and FF
  in both revisions, and so is setup at FF and in shift.
- The skew of register pairs across a partition boundary is held to 5% of
  the period (46.5 ps, or 44.9 ps at 897.1 ps). It reaches -55.6 ps at FF
  in both revisions, from ``u_slice2/stat_ones[0]`` into ``u_stat``, and
  +46.2 ps at SS at 897.1 ps. The base revision meets it at SS. The mean
  clock arrival of each partition lies within 24.9 ps of the top's.

The following was not run or rests on estimates:

- ASAP7 has no LVS deck. The sign-off command holds each cell's layout to
  its library's and traces the metal and vias of the GDS to every pin,
  supplies included, but extracts no device. Its DRC, which runs the
  flow's KLayout deck, checked 292 of the 1,457 windows of the top.
- The SRAM model of the kit is typical-only, and SRAM power rests on the
  1.5 mW figure. The SRAM slacks, the power of ``fec_slice`` and ``fec_top``
  and their IR drops are therefore estimates.
- The four-state simulation ran on the RTL only.
- Every configuration was run again with ``--release`` on the C5 build,
  each to its end, and every one passed. The top's DRC group took
  67 minutes, nearly the whole of its run (run record *Eleventh routing
  pass*).

Next release
------------

The partitions' views after release 1.0 have their setup arcs written at an
edge of 200 ps on every data input, and carry that edge as the pin's
``max_transition``, so that the top's repair and sign-off hold it. Their hold
arcs are written at the fastest edge that the top gave each port group at
the view's corner (FF's for the typical view), since a slow edge is the best
case for hold. There is still no driving cell, and the scan inputs are still
timed from an ideal edge.

The views still leave out the OCV derate of the partitions' own clock and
data paths, since ``write_timing_model`` takes none. ``make view-gap``
compares every partition pin through the views with flat timing and fails
where a view reads setup at SS more than 25 ps better or hold at FF more
than 15 ps better. A team that times the block through the views should
keep those margins on boundary paths, or time the block flat. The plan's
section "Port budgets" gives the figures behind them.
