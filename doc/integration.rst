spearmint-fec integration notes
===============================

The framer device instantiates eight ``fec_top`` blocks, one per line. These
notes give what the device must provide and what it receives.

Clocks
------

``axi_clk`` must be made from the same source as the line clock ``clk``, at
half its frequency, with every rising edge of ``axi_clk`` on a rising edge of
``clk``. The block times the two clocks together, and every path between them
is a synchronous path with no synchronizer. The block's constraints allow
20 ps of uncertainty between the two clocks at its pins, on top of each
clock's own uncertainty. The device must keep the phase error between the two
clock pins within 20 ps at every corner, including its own tree skew and
jitter that is not common to both.

.. list-table::
   :header-rows: 1

   * - clock
     - base revision
     - after the ECO
     - scan shift
   * - ``clk``
     - 929.8 ps (1.0755 GHz)
     - 897.1 ps (1.1147 GHz)
     - 10 ns
   * - ``axi_clk``
     - 1,859.6 ps
     - 1,794.2 ps
     - 10 ns

In scan shift both clocks run at 10 ns, and the chains of each clock are
shifted by that clock alone.

Resets
------

Both resets are synchronous, active low, and may be asserted alone.

- At power-up, hold ``rst_n`` low for at least one ``clk`` cycle and
  ``axi_rst_n`` low for at least one ``axi_clk`` cycle, with both clocks
  running.
- The line reset lasts 16 ``clk`` cycles after ``rst_n`` is sampled high.
  Frames that start before then are dropped, and counter reads answer SLVERR.
- ``axi_rst_n`` resets only the register port and the interrupt. The device
  may reset its register fabric without disturbing the line.
- Both resets are taken as synchronous inputs with the budget of every other
  port (50% of their clock period), so the device must drive them from
  registers on the matching clock.

Ports and budgets
-----------------

The block's port budgets assume the neighbours that the floorplan gives it. The
device must meet the other side of each.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside share of the period
     - neighbour
   * - ``rx_*``
     - west
     - 40%
     - adjacent aligner
   * - ``tx_*``
     - east
     - 40%
     - adjacent deframer
   * - ``s_axi_*``
     - north
     - 55% of ``axi_clk``
     - distant register fabric
   * - ``irq``
     - north
     - 50% of ``axi_clk``
     - interrupt controller
   * - ``rst_n``, ``axi_rst_n``, scan
     - west and north, the chain ports of slices 2 and 3 east
     - 50%
     - reset and test controllers

The block expects inputs driven as by a ``BUFx4_ASAP7_75t_R`` and drives 4 fF
on each output, 10 fF on the AXI outputs and ``irq``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. The top level carries power on M8 and M9 and feeds the partitions'
M6 pins.

Static IR drop is held to 3% per rail in all, shared as 2% for the top (from
the bumps to the partition pins) and 1% for each partition (from its pins to
its cells). The sign-off of the top assumes the device's bump array: rows of
bumps 50 um apart with the two rails alternating along each row, so that each
rail has a bump every 100 um in a row, each on a 16 um pad over the M9 straps.
The rails change places from one row to the next, and the first bump of the
first row is a VDD bump 25 um from the die's south-west corner. Each bump is
modelled as three feed points on every M9 strap of its rail under its pad
(``flow/bump_sources.tcl`` writes them into ``signoff/fec_top.bumps.toml``). Each SRAM
counts at least 1.5 mW in the analysis.

Hand-off views
--------------

``make`` builds, for each level, the views that the device integration needs:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed layout with fill
   * - LEF
     - abstract with pins on their planned edges and supplies on M6 (partitions)
       or M9 (top)
   * - Liberty
     - one file per corner (SS and FF), each written in a session of its own
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of each mode

Timing of the SRAMs rests on the kit's typical-only view with a 10% derate,
so every slack figure that involves an SRAM is an estimate.
