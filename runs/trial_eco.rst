Trial ECO at 897.1 ps
=====================

The OTU3e2 revision must reach 897.1 ps on ``clk`` and 1,794.2 ps on
``axi_clk`` by timing ECO on the frozen, routed base databases. Before RTL
freeze the plan asks for a trial on every level (design review R17, plan
section "Closure margins"). We ran it on the routed databases of fec_slice R6,
fec_outer R5 and fec_top T7, the top with the views of R6 and R5, with the same
setup uncertainty (27.9 and 55.8 ps), hold uncertainty (8 ps), 5% derates and
port shares as the base revision.

How it was run
--------------

``make trial-eco`` copies a level's database and runs ``eco/trial.tcl`` in an
ORFS session of that level. The script reads the slow and fast Liberty lists of
the level's configuration as two corners, sign-off's SPEF for each, and the
committed SDC in func mode with ``FEC_LINE_PERIOD`` and ``FEC_AXI_PERIOD`` set.
It then runs ``repair_timing`` for setup with the moves Vt swap, sizing up,
buffering and load splitting in that order, and without pin swaps, gate
cloning or buffer removal. Hold repair follows with a zero margin and at most
1% of the instances as buffers. Detailed placement moves only new and resized
cells, since every other start cell is locked, and an incremental global route
takes every changed net. Changed nets carry parasitics estimated from their
global routes, and all others keep sign-off's.

::

    make trial-eco TRIAL_LEVEL=fec_slice \
        TRIAL_ODB=build/flow/fec_slice_r6/results/asap7/fec_slice/base/6_final.odb \
        TRIAL_SLOW_SPEF=build/flow/fec_slice_r6/signoff/SS.spef \
        TRIAL_FAST_SPEF=build/flow/fec_slice_r6/signoff/FF.spef

fec_outer ran in the same way from its R5 copy. For fec_top the parasitics were
``build/signoff/fec_top/parasitics/{SS,FF}.spef`` and ``TRIAL_SLICE_VIEWS`` and
``TRIAL_OUTER_VIEWS`` named the R6 and R5 result folders. We call these runs X1.
Run X0 repeated fec_slice and fec_top at 929.8 ps to compare the script with
sign-off. It read +23.6 ps of setup slack on fec_slice (sign-off +23.6 ps),
-314.5 ps on fec_top (sign-off -314.9 ps) and -8.0 ps of hold at FF on fec_top
(sign-off -7.96 ps). The top's small difference comes from the port budgets,
whose reference register is chosen at both corners of the one session, while
sign-off times each corner alone.

The SDCs take the two periods from those variables. With both unset, sta wrote
the same constraints and reported the same paths as before the change, in
func and shift, on the R6, R5 and T7 netlists with sign-off's SPEF.

Results
-------

fec_slice (R6, X1). Five registers of ``u_corrector`` missed at 897.1 ps by
up to 9.1 ps. The three worst paths start at ``u_chien.aligned[6]`` and run
through two fanout buffers. Six Vt swaps (L to SL) on those paths closed all
five::

    trial fec_slice before: -9.1 ps setup at SS, 5 failing endpoints, 6.1 ps hold at FF
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    trial fec_slice: MET at 897.1 ps

fec_outer (R5, X1) needs no change. Its worst path is a port path, whose
inside share is 35% of the period, so it lost only about 12 ps of its
slack.

fec_top (T7, X1). Sizing and Vt swaps closed the six functional misses (the
worst, ``u_crossbar.u_funnel.cw_data[18]``, at -31.7 ps), and four hold
buffers mended the four funnel scan links that already missed hold at FF in
T7. Five scan links between the west edge and the slices still fail::

    u_slice3/scan_in (fec_slice)         1270.31 1536.12 -265.81 (VIOLATED)
    u_slice2/scan_in (fec_slice)         1290.18 1438.23 -148.05 (VIOLATED)
    scan_out[2] (output)                 1152.57 1187.10  -34.52 (VIOLATED)
    scan_out[3] (output)                 1152.57 1175.24  -22.67 (VIOLATED)
    u_slice1/scan_in (fec_slice)         1287.27 1290.30   -3.03 (VIOLATED)

``scan_in[3]`` enters at x = 0 and ``u_slice3/scan_in`` stands at x = 414 um.
The data must cross in 84 ps after the port, but the first 250 um already take
65 ps through two BUFx16f, and the last 164 um take another 285 ps on one
unbuffered net::

     1   41.65   15.52   43.00 1251.27 v wire8027/Y (BUFx16f_ASAP7_75t_SL)
     1   36.19   41.55  208.82 1460.08 v wire8026/Y (BUFx16f_ASAP7_75t_SL)
                231.73   76.04 1536.12 v u_slice3/scan_in (fec_slice)

Even buffered at the rate of its first 250 um, the link would miss by 20 ps
or more, so no ECO can close it from this pin placement. ``repair_timing``
inserted no buffer on any of the five links, because OpenROAD's setup repair
rebuffers only drivers with more than one load (``RepairSetup::repairPath``
in its sources). Of the five, only ``u_slice2/scan_in`` is over the 320 ps
slew limit (414 ps), so ``repair_design`` would have buffered that one link
alone. The same links fail at 929.8 ps in T7's sign-off and stand in
``signoff/pending``. The next top run (T8) places the east slices' scan ports
on the east edge and times the scan inputs in the flow. As the plan asks, the
trial is to be repeated on the T8 database.

.. list-table:: fec_slice, R6, trial X1
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, SS, func
     - -9.1 ps
     - +12.2 ps
   * - failing setup endpoints, SS
     - 5
     - 0
   * - hold slack, FF, func
     - +6.1 ps
     - +6.1 ps
   * - cells added, resized, Vt-swapped, moved
     -
     - 0, 0, 6, 0
   * - added or moved, of 34,585 cells
     -
     - 0.00%
   * - SLVT cells
     - 0.3%
     - 0.3%
   * - nets routed again
     -
     - 14
   * - run time, three threads
     -
     - 78 s

.. list-table:: fec_outer, R5, trial X1
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, SS, func
     - +86.6 ps
     - +86.6 ps
   * - failing setup endpoints, SS
     - 0
     - 0
   * - hold slack, FF, func
     - +8.5 ps
     - +8.5 ps
   * - cells added, resized, Vt-swapped, moved
     -
     - 0, 0, 0, 0
   * - SLVT cells
     - 0.2%
     - 0.2%
   * - run time, three threads
     -
     - 39 s

.. list-table:: fec_top, T7, trial X1
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, SS, func
     - -330.9 ps
     - -265.8 ps
   * - failing setup endpoints, SS
     - 11
     - 5 (scan links)
   * - hold slack, FF, func
     - -8.0 ps (4 endpoints)
     - +0.1 ps
   * - cells added, resized, Vt-swapped, moved
     -
     - 4, 4, 12, 2
   * - added or moved, of 19,725 cells
     -
     - 0.03%
   * - SLVT cells
     - 0.5%
     - 0.6%
   * - pins over the slew limit, SS and FF
     - 174
     - 171
   * - nets routed again
     -
     - 41
   * - run time, three threads
     -
     - 55 s

Cell counts leave out taps, fill, SRAMs and partitions, as sign-off's
``placed_cells`` does. Each level's changed instances are listed in
``build/eco_trial/LEVEL/results/asap7/LEVEL/base/trial_changes.tsv``, next to
``trial.odb``.

What was not done
-----------------

- The trial stops after the incremental global route. No detailed routing,
  fill, extraction, equivalence check or sign-off run was made, so the
  figures after the repair rest on estimated parasitics for the changed nets.
- The incremental global route starts from an empty grid on a routed database.
  Its congestion report counted only the nets that it routed (0.01% of the
  top's resources), so its lack of overflow says nothing about the space
  around the detailed wires of the other nets.
- The global router drops the detailed wires of every net on a changed cell.
  The slice's six Vt swaps thus left 14 nets to be routed again, although a
  swap keeps the pin shapes. The ECO round should keep those wires.
- Only func was timed, for setup at SS and hold at FF. Shift, the typical
  corner, setup at FF and hold at SS were not checked.
- The top was timed with the views of R6 and R5, not with views written from
  the slice's trial database. The slice's six swaps lie on paths between its
  own registers.
- The 171 slew misses at the top are T7's own and were not repaired, since
  ``repair_design`` changes nets that no failing path names.
