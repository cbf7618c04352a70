ECO round 1 at 897.1 ps (E1)
============================

The OTU3e2 revision runs the line clock at 897.1 ps instead of 929.8 ps.
Round 1 brings the two partitions there on their routed base databases,
fec_slice R8 and fec_outer R7, with ``eco/round1.tcl``. Setup uncertainty
stays at 27.9 ps, hold uncertainty at 8 ps, and the derates and port shares
are those of the base revision. Each level has its own sign-off
configuration (``signoff/fec_slice_eco.toml``, ``signoff/fec_outer_eco.toml``)
with the locked limits, a ``[frozen]`` table whose start is the base
database, and goals for the period and for the share of cells added or
moved. We call these runs E1.

How it was run
--------------

::

    make -o slice-final eco1-slice ECO1_THREADS=1
    make -o outer-final eco1-outer
    signoff run signoff/fec_slice_eco.toml -j 3 --record --out build/signoff/fec_slice_eco
    signoff run signoff/fec_outer_eco.toml -j 3 --record --out build/signoff/fec_outer_eco

``make eco1-LEVEL`` copies the level's ``6_final.odb`` and ``6_final.spef``
to ``build/eco1/LEVEL/start`` and runs the script in the flow
variant ``eco1`` of that work area. ORFS's ``do-finish`` and ``do-gds`` then
write the variant's final report, ``6_final`` files and GDS. ``-o`` kept make
from revisiting the base stages, which other runs were using.

The script reads both corners' Liberty, the start database, the committed
SDC in the flow's mode with ``FEC_LINE_PERIOD`` at 897.1 ps, and the start
SPEF for both corners (the base run's ``6_final.spef``, which equals
sign-off's). It then repairs setup at the slow corner, checks hold at the
fast corner, legalizes only new and resized cells, routes again only the
nets whose pins changed, fills, connects the supplies and extracts the
result. Every signal wire is held off its net during the repair and put
back afterwards, because the incremental global router otherwise drops the
wires of every net on a swapped cell (the trial X1 lost 14 nets so). ``round1_changes.toml`` in the
variant's results lists the cells that the round added, resized, swapped,
moved or removed.

fec_slice
---------

At 897.1 ps, R8 missed setup at eight registers of ``u_corrector``, the
worst by 35.9 ps, all on paths from ``u_chien.aligned[6]`` through two
fanout buffers (the same paths that the trial X1 found on R6)::

    u_corrector.head_roots[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1124.45 1160.30  -35.86 (VIOLATED)
    u_corrector.head_roots[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1125.33 1145.00  -19.67 (VIOLATED)
    u_corrector.head_roots[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1116.42 1132.27  -15.86 (VIOLATED)

Five Vt swaps on those paths closed all eight with 10.1 ps to spare. Four
went from LVT to SLVT and one (``_28073_``) from RVT to SLVT::

    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO FLW-0976] 0 cells added, 0 resized, 5 Vt-swapped, 0 moved, 0 removed;
        19 touched nets keep their wires, 0 are routed again.
    [INFO FLW-0979] No net changed its pins, so detailed routing is skipped.

A first attempt let ``repair_timing`` also size and buffer (sequence
``vt_swap,sizeup,buffer,split``) and put a buffer on ``scan_in``. It sized up
four cells, inserted three hold buffers and the port buffer, and detailed
routing of the seven changed nets then swept the whole slice. After two
passes (36 minutes on four threads) 289 spacing markers on M1 and M2 were
left in areas that the round had not touched, and the router stopped::

    [ERROR DRT-1231] Pin u_syndrome.syndromes\[69\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin rd_data\[3\]$_DFF_P_/SI does not have access point

R8's own routing had ended with no marker, so the markers come from routing
again on the finished database, not from the round's cells. Since Vt swaps
alone met the period, the round now uses only them and leaves every wire as
it was. With held wires, the resizer also judged hold on ``scan_in`` from a
wire-load estimate and reported a false 5.9 ps miss at
``u_flip_queue.write_data[122]/SI``. The script therefore reads the start
SPEF again after the swaps, which still fits every net, and repairs hold
only if that shows a miss. It showed none.

.. list-table:: fec_slice, R8 to E1, flow mode at 897.1 ps, sign-off's parasitics
   :header-rows: 1

   * - figure
     - R8
     - E1
   * - setup slack, SS
     - -35.9 ps
     - +10.1 ps
   * - failing setup endpoints, SS
     - 8
     - 0
   * - hold slack, FF
     - +0.8 ps
     - +0.8 ps
   * - cells added, resized, Vt-swapped, moved
     -
     - 0, 0, 5, 0
   * - added or moved, of 34,568 cells
     -
     - 0.00%
   * - SLVT cells
     - 0.33%
     - 0.34%
   * - nets routed again
     -
     - 0

fec_outer
---------

R7 keeps 83.0 ps of setup slack at 897.1 ps and 10.0 ps of hold, so the
round changed nothing. Only the fill was removed and placed again. Its
database was written by an earlier state of the script that also allowed
sizing and buffering. The final script gives the same figures on a copy of
R7 and also changes nothing.

.. list-table:: fec_outer, R7 to E1, flow mode at 897.1 ps, sign-off's parasitics
   :header-rows: 1

   * - figure
     - R7
     - E1
   * - setup slack, SS
     - +83.0 ps
     - +83.0 ps
   * - failing setup endpoints, SS
     - 0
     - 0
   * - hold slack, FF
     - +10.0 ps
     - +10.0 ps
   * - cells added, resized, Vt-swapped, moved
     -
     - 0, 0, 0, 0
   * - SLVT cells
     - 0.19%
     - 0.19%

Sign-off
--------

Both levels were signed off with the raised period in func and the same
SDC files. fec_outer E1 passes. fec_slice E1 fails one item, which R8 failed
at 929.8 ps as well::

    FAIL  electrical   12 of 13 items passed, 633 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in
    SIGNOFF FAIL fec_slice_eco (not signed off): 28 passed; failed: electrical

The scan chain is stitched after the flow's port buffering, so ``scan_in``
drives the SI pin of ``u_flip_queue.write_data[122]`` directly. A buffer
there needs a detailed route, which this database did not take (above), so
the round only reports the port (FLW-0983). The fix belongs in the base flow,
where the stitch gives the chain's head port a buffer of its own, and the
round is to be repeated on the next slice run.

.. list-table:: Sign-off at 897.1 ps (E1)
   :header-rows: 1

   * - figure
     - fec_slice
     - fec_outer
   * - verdict
     - FAIL (``port_buffers``)
     - PASS
   * - setup slack, func, SS
     - +10.1 ps
     - +89.1 ps
   * - hold slack, func, FF
     - +7.2 ps
     - +10.0 ps
   * - hold slack, worst corner
     - +5.5 ps (SS, ``scan_in`` to SI)
     - +10.0 ps (FF)
   * - ``cells_added``, ``cells_moved``, ``cells_resized``
     - 0, 0, 5
     - 0, 0, 0
   * - ``added_or_moved_pct`` (goal at most 3)
     - 0
     - 0
   * - ``nets_rerouted``
     - 0
     - 0
   * - ``frozen`` (ports, pins, pin order, outline, logic, clock tree)
     - pass
     - pass
   * - ``equiv`` against the base synthesis netlist
     - 5,598 registers proved
     - 1,266 registers proved
   * - sign-off run time, three jobs
     - 34 min
     - 21 min
   * - round run time
     - 6 min, one thread
     - 3 min, four threads

For comparison, R8's own sign-off at 929.8 ps missed setup by 3.2 ps on
``u_chien.aligned[6]`` to ``u_corrector.head_roots[19]``, and R7's passed
with 100.6 ps. Both E1 runs were recorded with ``--record``.

What was not checked
--------------------

- The port buffer on the slice's ``scan_in`` was not inserted, so fec_slice
  E1 is not signed off.
- Detailed routing of changed nets on a finished database was not made to
  work. The mixed attempt's 289 markers were not read from a report, since
  the router stopped before it wrote one.
- The round's own figures are in the flow's mode, with ``scan_en`` free.
  Sign-off's figures above are in func and shift.
- The top was not timed with views of the E1 partitions. Their views
  (abstract and Liberty) were not written.
- SLVT stays at 0.34% of the slice's cells and 0.19% of fec_outer's, far
  under 35%. signoff has no figure for it, so the script's count is the only
  check.
