spearmint-fec integration notes
===============================

The framer device instantiates eight ``fec_top`` blocks, one per line. Each
``fec_top`` contains four ``fec_slice`` partitions and one ``fec_outer``
partition, which are hardened separately and placed as macros. The base
revision of the design runs the line clock at 929.8 ps for OTU3. The OTU3e2
revision runs it at 897.1 ps and is made by timing ECO rounds on the routed
base databases of all three levels.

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

Scan
----

All three levels have full scan, with one chain per clock. The flow
stitches the chains by location after global placement
(``flow/scan_stitch.tcl``, set by ``SCAN_CHAINS`` in ``flow/LEVEL/config.mk``).
The order of the flops therefore changes from build to build and must be
taken from the hand-off netlist. The lengths below are those that the
stitcher reported in the runs named.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - path
     - flops
     - run
   * - ``fec_slice``
     - 0
     - ``clk``
     - ``scan_in`` to ``scan_out``
     - 5,598
     - R9
   * - ``fec_outer``
     - 0
     - ``clk``
     - ``scan_in`` to ``scan_out``
     - 1,266
     - R7
   * - ``fec_top``
     - 0 to 3
     - ``clk``
     - ``scan_in[i]``, slice *i*, ``scan_out[i]``
     - 5,598 each
     - R9
   * - ``fec_top``
     - 4
     - ``clk``
     - ``scan_in[4]``, ``fec_outer`` (1,266), the top's line registers
       (3,223), ``scan_out[4]``
     - 4,489
     - R7, T8
   * - ``fec_top``
     - 5
     - ``axi_clk``
     - ``scan_in[5]``, the top's AXI registers, ``scan_out[5]``
     - 43
     - T8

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
traced from the netlist, as our scan simulation does. That simulation passes
on the routed netlists of R9, R7 and T8 (the top with the partitions'
netlists in place), with no wrong bit and all 155 clock gates open in shift.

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
its partition run. The drops are given as shares of the 0.70 V supply.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - line clock
     - power
     - VDD drop
     - VSS drop
     - drop limit
   * - ``fec_slice``
     - R9
     - 929.8 ps
     - 32.91 mW, 22.83 mW of it in the SRAMs
     - 0.23% (1.63 mV)
     - 0.25% (1.75 mV)
     - 1%
   * - ``fec_outer``
     - R7
     - 929.8 ps
     - 5.41 mW
     - 0.26% (1.80 mV)
     - 0.26% (1.82 mV)
     - 1%
   * - ``fec_top``
     - T16e4
     - 929.8 ps
     - 149.39 mW over all levels
     - 1.13% (7.91 mV)
     - 1.31% (9.19 mV)
     - 2%
   * - ``fec_slice``
     - E2
     - 897.1 ps
     - 33.79 mW
     - 
     - 0.26%

     - 1%
   * - ``fec_outer``
     - E2
     - 897.1 ps
     - 5.60 mW
     - 
     - 0.27%
     - 1%

Of the 149.39 mW of the top in T16e4, the four slices and ``fec_outer``
take 137.06 mW and the cells of the top itself 12.33 mW. The worst VDD
point lies inside ``u_slice0`` and the worst VSS point inside ``u_slice3``,
where sign-off feeds each partition's power in at its centre. At 897.1 ps (E4, with the partitions of E3) the top draws 153.54 mW over all levels, with drops of 1.16% (VDD) and 1.35% (VSS).
The E2 rows give the worse rail only.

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

.. list-table::
   :header-rows: 1

   * - level
     - base revision
     - OTU3e2 revision
   * - ``fec_slice``
     - R9 (rebuilt as C2 and C3), sign-off PASS
     - E3, seven Vt swaps on C2, sign-off PASS
   * - ``fec_outer``
     - C1 (rebuilt as C2 and C3), sign-off PASS
     - E3, no change, sign-off PASS
   * - ``fec_top``
     - T16e4, sign-off PASS
     - E4, seven buffers and nine Vt swaps on T16e4, sign-off PASS

``make handoff`` gathers the views of each level and revision into
``build/handoff/LEVEL/REVISION/``, where ``REVISION`` is ``base`` or ``eco``.
SPEF and SDC are taken from sign-off, so each level and revision must have
been through sign-off first. The target gathers nothing while any view of a
revision is missing. Run on the signed-off databases of this table, it gathered
eleven views in each of the six folders.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``LEVEL.gds``
     - the routed layout with fill, at the top with the partition layouts
       merged in
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins on their planned edges and supplies on M6
       (partitions) or M9 (top)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF
   * - netlist
     - ``LEVEL.v``
     - the final Verilog netlist with scan
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off extraction of the final layout at each corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as sign-off applied them, at the clock
       periods of the revision
   * - manifest
     - ``MANIFEST``
     - each file of the folder with its SHA-256 and its source

The abstract of a partition blocks each layer that the partition routes
on, and the top routes over it on M7. ``fec_outer`` routes only up to M5,
and its abstract leaves M6 open between the supply straps. The Liberty views
are written from the routed database on its extracted parasitics with the
clock tree propagated, one corner per session, so they carry the insertion
delay. Those of the partitions have no driving cell on their inputs. The
SRAM timing inside ``fec_slice`` and ``fec_top`` rests on the typical-only
view of the kit with a 10% derate, and any slack that involves an SRAM is an
estimate.

What was not checked
--------------------

The design is not signed off, because two of the project's own checks
fail on both revisions while sign-off passes. Each stands in
``signoff/pending`` with its figure, cause and the attempts made, and the
record *Eighth routing pass* gives the paths.

- Flat timing of the hierarchy (the partitions through their netlists and
  SPEF) misses setup at SS on the crossbar mask paths into ``u_slice0``:
  -39.5 ps at 929.8 ps (4 endpoints) and -52.3 ps at 897.1 ps (9
  endpoints), where sign-off through the slice's Liberty view meets them.
  The launching registers sit late on the top's tree and the capturing
  registers early in the slice's, and the view reads these paths better
  than flat timing. Hold is met flat at SS and FF in both revisions.
- The skew across a partition boundary reaches -64.5 ps at SS against
  46.5 ps (44.9 ps at 897.1 ps), while the mean arrival of each partition
  lies within 22.5 ps of the top's. The port registers inside each level's
  tree are not balanced against each other.
- Sign-off times the partitions through their Liberty views, so the top's
  slacks rest on an abstract. Flat timing reads hold on paths from the
  slices' output registers 12.7 ps (FF) and 23.3 ps (SS) worse than the
  views; the top's ECO stage keeps that margin on those paths.
- SRAM timing rests on the typical-only model of the kit and SRAM power on
  the 1.5 mW figure. SRAM slacks, the power of ``fec_slice`` and ``fec_top``
  and their IR drops are therefore estimates.
- The four-state simulation ran on the RTL only.
- The post-route pass of T16e4 was completed by hand after its second
  session, whose fault the committed script no longer has (record *Eighth
  routing pass*). A run of the corrected script gave the same layout (DEF byte for byte).
- No clean build has been run from the commit that these figures come
  from, and release 1.0 is not declared.
