Third routing pass
==================

Every level was built again from the committed flow, because the scan
stitcher had changed since the partitions' runs R5 and R6 (chains turned
round to end near their tail port, dangling buffers removed). The runs are
R7 (``fec_outer``), R8 (``fec_slice``) and T8 (``fec_top``), on the RTL of
``f3f1a28``.

fec_outer (R7)
--------------

The flow of ``95aa65e`` rebuilt ``fec_outer`` in 31 minutes on four threads,
and sign-off passed at once::

    SIGNOFF PASS fec_outer: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R7
   * - setup slack, SS, func
     - +98.4 ps
     - +100.6 ps
   * - hold slack, FF
     - +8.5 ps
     - +10.0 ps
   * - IR drop
     - 0.25%
     - 0.26% (1.8 mV)
   * - power
     - 5.43 mW
     - 5.41 mW
   * - placed cells, utilization
     - 19,566
     - 19,554, 57.7%
   * - clock latency, skew, slew (SS)
     -
     - 221 ps, 23.5 ps, 22.8 ps

.. image:: img/fec_outer_routed.png

fec_slice (R8)
--------------

Global routing of the first attempt ended with four overflows in two gcells
above the SRAM pairs after 30 rounds::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
    [ERROR GRT-0116] Global routing finished with congestion.

The floorplan stage stores the layer reserve in the database, so the slice
now sets 20% again ahead of global routing (``PRE_GLOBAL_ROUTE_TCL``,
``flow/fec_slice/fastroute.tcl``), and the run went on from the tree. Global
routing then cleared after ten rounds, and detailed routing took 52 minutes on
eight threads.

The first sign-off failed on two items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in
    fail setup/func/SS: -0.003159 ns (at least 0), u_chien.aligned[6]$_DFF_P_/QN to u_corrector.head_roots[19]$_DFF_P_/D

The turned chain starts with a flop beside ``scan_in``, so no buffer stood on
that port, and the path from the Chien search into the corrector, the worst
in R6 as well (+23.6 ps there), came out 3.2 ps short after routing. The
stitcher now puts a buffer on every head port (``flow/scan_stitch.tcl``), and
the routed database went through the ECO stage (``eco/base_fix.tcl``), which
buffers input ports that meet logic, repairs slew, setup by Vt swap and sizing,
and hold, and routes the changed nets again.

fec_top (T8)
------------

T8 ran from synthesis with the flow of ``95aa65e`` and ``b5888aa``, on the
views of R8 and R7. Against T7 it changes five things, each from a report:

- ``fec_outer`` stands 11.90 um above the slices again (T7: 17.09 um, which
  the own floorplan check failed), and no rows are left in the channel below
  it or in the strip above it, so they carry only wires. On T7's netlist with
  cells allowed there, global routing after detailed placement overflowed
  7,503 times after five rounds and took 22 rounds to clear with 449,134 um
  of wire. T8 overflowed 666 times after five rounds (372,225 um). Blocking
  the rows with a placement blockage instead stopped detailed placement,
  because the tap and edge cells follow the rows into it (DPL-0033).
- The slices' clock pins come off the tree before it is built and get a
  branch of equal stages (``flow/fec_top/slice_clocks.tcl``). T7's tree drove
  slices 0, 1 and 2 from one leaf at (185, 215) um, slice 0 and slice 2 over
  about 150 and 120 um of wire, and the slow edges there added up to 35 ps
  inside those slices.
- The east slices' scan ports stand on the east edge, and the flow's own mode
  times the scan inputs as sign-off does, with ``scan_en`` over five line
  periods. That multicycle first missed hold by 2.4 ns on the ``axi_clk``
  registers in a tree trial, since a hold count defaults to the launching
  clock's periods; both counts are now given in capturing periods.
- The M9 straps moved so that every bump covers two straps of its own rail.
  At T7's offset a VDD bump fed two straps and a VSS bump one (the bump file
  held 162 VDD and 81 VSS feed points), which matches VSS at 2.74% against
  VDD at 1.65%.
- Repair aims 30% under the slew limit and 20% under the capacitance limits
  (T7 had 174 slew misses after detailed routing).

The tree step lined the slices up with the top's registers within 3 ps at
the slow corner and 2 ps at the fast one, and moved the top's mean arrival
from 733 ps (T7) to 616 ps::

    [INFO FLW-0958] Top tree delayed by 8 stages of 26.7 ps: slices -206.1 ps from the top's mean before, 2.6 ps after.
    [INFO FLW-0959] slow u_slice0: pin 354.2 ps, registers about 614.1 ps, top mean 616.2 ps.
    [INFO FLW-0959] fast u_slice3: pin 216.6 ps, registers about 373.7 ps, top mean 375.1 ps.
    [INFO FLW-0934] axi_clk delayed by 22 buffers of 24.5 ps: 550.2 ps behind clk before, 11.7 ps after.

Global routing cleared after 20 rounds (408,741 um). Repair after global
routing then fixed 143 of 144 setup misses and worked 68 minutes on hold,
which ended at -39.5 ps on a funnel scan link whose two flops stand on either
side of ``fec_outer``. Detailed routing took 40 minutes on six threads and
ended with no violation.

On the routed database the slices' branch came out slower than estimated:
the pins see the clock at 449 to 457 ps at the slow corner instead of 354 ps,
since the branch's 52 um segments were routed on the lower layers and not on
M5 as estimated. The ECO stage measures the chains again on the extracted
parasitics::

    [INFO FLW-0963] Before the ECO: 13 slew violations at slow, worst 655.3 ps at scan_out[4]; hold at fast -30.71 ps (262 endpoints under); setup at slow -112.29 ps.
    [INFO FLW-0976] Routed clock balance: axi_clk 53.4 ps behind clk, +2 stages; slices -31.7 ps from the top's mean, -1 stages.
    [INFO FLW-0966] 756 cells added, 108 resized, 0 moved, 0 removed; 1709 nets to reroute.

The ECO stage then failed on T8, twice, and its own checks kept its result out
of the flow::

    [INFO FLW-0963] After the ECO: 83 slew violations at slow, worst 758.5 ps at place4508/A; hold at fast 0.35 ps (0 endpoints under); setup at slow -300.50 ps.
    [ERROR FLW-0968] ECO left 83 slew violations at slow, setup at slow 188.21 ps worse; 5_4_eco.odb is not taken further.

.. list-table:: ECO stage on T8 (flow's mode, extracted parasitics)
   :header-rows: 1

   * - figure
     - before
     - after, first try
     - after, second try
   * - slew violations, SS
     - 13 (worst 655.3 ps, ``scan_out[4]``)
     - 83 (826.6 ps)
     - 83 (758.5 ps)
   * - hold, FF
     - -30.71 ps, 262 endpoints
     - -4.05 ps, 2 endpoints
     - +0.35 ps
   * - setup, SS
     - -112.29 ps
     - -333.37 ps
     - -300.50 ps
   * - cells added, resized
     -
     - 756, 108
     - 756, 108
   * - nets routed again
     -
     - 1,709 and 10,680 neighbours'
     - 1,709
   * - detailed-route violations
     -
     - 1
     - 0

The first try also routed again the nets of every cell within 1 um of a
changed cell, which had not stopped DRT-1231 on the slice (below), and was
dropped for the second. Both tries added 708 hold buffers, placed and sized
on wire-load estimates, on nets that are already routed over 100 um or more
between the crossbar and the slices. Their routed loads then broke the slew
limit on 83 pins and cost up to 188 ps of setup. So the T8 database that
sign-off judged is the router's, without the ECO. On run T7 the same stage,
with 123 hold buffers, had taken slew misses from 174 to 45 and hold to
+4.4 ps without a setup loss. The next step is a hold repair that reads the
routed load of the net it splits, or hold buffers at the driver end of the
long nets, and slew repair in rounds on fresh extraction.

On the slice, the ECO stage buffered ``scan_in``, repaired 13 slew
violations and added 47 hold buffers (61 cells), and the repair of setup found
no violation left after the slew buffers. Detailed routing of the changed
nets then stopped twice with DRT-1231 on two SI pins that the ECO did not
touch, ``u_syndrome.syndromes[69]`` and ``rd_data[3]``, also after the nets
of all neighbouring cells were routed again and after a second call of the
router. The round of the OTU3e2 revision met the same stop when it buffered
``scan_in`` on this database. R8 therefore stays as routed, with its two
misses in ``signoff/pending``, and the stitcher's head-port buffer takes the
port miss away at the next build of the slice. With the two misses as
pending rows, R8's second sign-off ended::

    SIGNOFF OPEN fec_slice (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's IR check takes each partition's power from the partition's
sign-off report, so a partition's sign-off must not run beside the top's: one
top run that overlapped the slice's read the slices at 0 W and found 1.00%
of drop. It was stopped and run again.

Sign-off of T8
~~~~~~~~~~~~~~

Sign-off ran on T8's routed database, with R8 and R7 behind it. The first
run (eight jobs, 56 minutes, DRC alone 3,374 s) failed on the items below,
which then became pending rows, and the recorded run at 14 jobs (37
minutes) ended::

    SIGNOFF OPEN fec_top (not signed off): 23 passed; open: macros, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC (no judged marker), LVS, routing, the grid, crossings, equivalence, the
bench, gate-level simulation, coverage (99.93% of lines, 98.79% of branches),
mutants (27 of 30, 19 of 20) and power (149.1 mW over all levels) pass. The
failing items, each now a row in ``signoff/pending``::

    fail slew/func/SS: 13 pins over; worst scan_out[4] 0.6553 ns (at most 0.32), u_crossbar.u_funnel.g_block[3].held[0]$_DFF_P_/CLK 0.571 ns (at most 0.32)
    fail setup/func/SS: -0.11229 ns (at least 0), u_tx_framer.data_valid[1]$_DFF_P_/QN to u_tx_framer.row_data[77]$_DFF_P_/D; 100 of 7881 endpoints miss
    fail pulse_width/func/SS: -0.17343 ns (at least 0), u_crossbar.u_funnel.g_block[3].held[0]$_DFF_P_/CLK; 4 of 3266 endpoints miss
    fail hold/func/FF: -0.030706 ns (at least 0), u_crossbar.xb_sram[5]$_DFF_P_/QN to u_slice1/xb_sram[2]; 258 of 7881 endpoints miss
    fail port_skew/func/SS/clk: 0.065278 ns (at most 0.04649), u_tx_framer.tx_data[22]$_SDFF_PN0_/CLK at 0.7207, mean 0.6554
    fail slew/func/TT: 564.28 ps (at most 60), u_crossbar.u_funnel.g_block[3].held[0]$_DFF_P_/CLK; 10 of 3266 pins over
    fail lef/fec_slice: 12 differences from the LEF that the layout was made with
    fail drop/VSS: 2.2043 % (at most 2), 15.4 mV at u_slice3 (406.407, 105.345)
    fail fec_slice: build/signoff/fec_slice/report.json says FAIL

VDD drops 1.64% (11.5 mV, inside ``u_slice0``). With both rails fed at 162
points, VSS fell from 2.74% to 2.20%, and its worst point is still inside
``u_slice3``, the east end, while VDD's is at the west end, so the remaining
difference lies in how each rail reaches the mirrored slices, which has not
been read yet. The scan setup and output-budget misses of T7 are gone.

The first run read the database kept before the ECO stage through a copy of
the sign-off configuration; the recorded run read the same database in the
level's own results, since the ECO stage had not replaced it.

Own checks on R8, R7 and T8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan targets (``make check-targets``)
     - pass at every level; channel 11.90 um, utilization 55.8% and 56.3% on
       the placed partitions, SLVT 0.3%, 0.2% and 0.7% after routing
   * - clock arrival across levels (``make check-skew``)
     - fail: each slice's mean within 36.5 to 44.5 ps of the top's at SS
       (met), but +155.5 ps at SS and +119.9 ps at FF between
       ``u_rx_framer.wr_data[95]`` and ``u_slice2``, since the top's own
       registers spread from 595 to 880 ps; ``axi_clk`` 58.8 ps ahead
   * - flat timing (``make flat-timing``)
     - fail: func setup -112.3 ps at SS (tx framer), hold -37.4 ps at FF and
       -1.0 ps at SS into ``u_slice1/xb_sram_in[2]``, shift the same hold
   * - scan shift and capture simulation (``make scan-sim``)
     - pass at every level, 0 wrong bits, 155 clock gates
   * - four-state simulation
     - not run on these databases
