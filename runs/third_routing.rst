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
port miss away at the next build of the slice.
