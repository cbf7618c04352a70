Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
failing case, and the plan now carries its fix. The last column names the test
or run that covers it. A test named there that does not yet pass is listed in
``tb/pending`` or ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An inner codeword with 12 errors gives a degree-10 locator with 6 roots
       in rows 1 to 13. Flips written during the Chien search are in the SRAM
       and the counters before the root count shows the failure.
     - serious
     - Roots are held per codeword and written back only after the count
       passes (D_I = 114, D_O = 55). The next inner pass may start while the
       outer pass's last flips land, which gives 55 ≤ δ ≤ 100. A slice
       assertion fails on a read of a row with a write-back outstanding.
     - bench run ``few_roots``; bench run ``every_block`` with the
       ``late_flips`` frames for the upper end of the δ window; the slice
       assertion in every run
   * - R2
     - With ``rx_sof`` on a slot boundary the last row reaches the SRAM 2 to 4
       cycles after slice 3's inner engine starts reading it.
     - serious
     - A frame is ready at the first slot boundary after its last row write
       has reached the SRAMs.
     - bench run ``sof_phase`` (phases 0 and 1,087)
   * - R3
     - Outer beat 7 needs parts of blocks 14 to 17, which a three-block funnel
       cannot supply.
     - serious
     - The funnel takes one 64-bit lane per slice, since consecutive blocks
       lie in different slices.
     - bench run ``every_block``
   * - R4
     - A registered ``scan_en`` at a partition edge closes the clock gates
       during shift, or lags capture by a cycle.
     - serious
     - ``clk``, ``scan_en`` and the chain ends are never registered at a
       partition edge.
     - scan shift simulation with a capture cycle, every level
   * - R5
     - One port budget for both modes gives scan ports 5 ns of input delay
       against the 929.8 ps clock, and asks more than 40% of ``rx_*`` and
       ``tx_*`` in ``shift``.
     - serious
     - Budgets per mode: named shares and 50% for the rest in ``func``, 50% of
       10 ns for every port in ``shift``.
     - ``signoff run --early`` in both modes at every level, in CI
   * - R6
     - A partial frame after an early ``rx_sof`` takes an SRAM turn, and the
       next frame overwrites a frame still being sent.
     - serious
     - A frame takes its SRAM turn only when its 3,264th word is written, and
       an early ``rx_sof`` restarts in the same SRAMs.
     - bench run ``short_frames``
   * - R7
     - East-west wires past ``fec_outer`` need 141% of the tracks on M4 and M6.
     - serious
     - Slices 2 and 3 are mirrored, every slice's pins sit on the 64 um of its
       north edge away from the centre line, and nothing else is placed above
       ``fec_outer``.
     - global route of ``fec_top`` with no overflow and its congestion map
   * - R8
     - R90 and MXR90 both put an SRAM's pins on the south edge, so no pair
       faces a shared strip.
     - serious
     - R90 for pins south, MYR90 for pins north.
     - the floorplan check in CI
   * - R9
     - 3% of 897.1 ps is below the locked 27.9 ps setup uncertainty.
     - serious
     - The ECO keeps 27.9 ps and 55.8 ps.
     - the ECO configuration's sign-off run
   * - R10
     - Parity in the last 110 side bits gives a parity submatrix of rank 109.
     - minor
     - The plan fixes a layout with an invertible submatrix.
     - the model's rank test
   * - R11
     - An error at storage bit 2,047 gives the locator 1 + x, and a search
       that evaluates bit 0 fails a correctable codeword.
     - minor
     - The Chien search never evaluates storage bit 0.
     - bench run ``bit2047``
   * - R12
     - A bit flipped and later flipped back, and an inner failure in I3 that
       O3 corrects, are counted ambiguously.
     - minor
     - Flips count in every pass in their direction, and only outer failures
       in O3 are uncorrectable.
     - bench run ``counters`` against the model
   * - R13
     - A one-cycle ``rst_n`` leaves a flip in the ``stat_`` pipeline that
       reaches a counter after the clear.
     - minor
     - The top stretches the line reset and releases the counters last.
     - bench run ``resets``, with counter reads in each cycle of the stretch
       and an ``rx_sof`` in each of cycles 1 to 16
   * - R14
     - 897.2 ps is 1.11458 GHz, below 1.1146 GHz.
     - minor
     - The ECO period is 897.1 ps.
     - the ECO configuration's clock entries
   * - R15
     - Found during integration. A frame that follows the one before by one
       idle cycle can have its last row write miss a slot boundary by a few
       cycles and then wait a slot for the start rule, and leave 16,323 cycles
       after its first word.
     - serious
     - The tx framer starts 8 cycles before the slot boundary after O3.
     - bench run ``spacing``, which fails without the fix; the send assertion
       in ``fec_top`` and the ``o3_tail`` frames of bench run ``three_iter``
       for the O3 flips that land early in the send slot
   * - R16
     - The slice floorplan turns its SRAMs by R90 and MYR90. The fins and
       gates of a FinFET process run one way across the die, so a turned
       SRAM cannot be built. The abstract has no devices, so placement, DRC
       and LVS all pass with it.
     - serious
     - SRAMs are placed only in R0, R180, MX or MY. Four stand along the
       south edge in two pairs that face a logic strip, and the fifth stands
       in the north-east corner, facing the engine. This replaces the
       orientations of R8.
     - the floorplan check in CI (macro orientation)
   * - R17
     - The 15% SLVT cap at base does not show that the ECO can reach
       897.1 ps. A level whose slow paths need more than 3% of its instances
       changed, or more than 35% SLVT, cannot be closed once the RTL is frozen.
     - serious
     - RTL freeze is confirmed only after a trial ECO on each routed base
       database reaches 897.1 ps within the 3% and 35% limits. A path that
       fails is fixed in the base design.
     - the trial ECO's sign-off run at 897.1 ps on every level, before RTL
       freeze (not built yet)
   * - R18
     - Found in review of the boundary budgets. Views written with an ideal
       input edge, made honest alone, only move the -36 ps of the mask paths
       into ``u_slice0`` from flat timing to the top: the slice's input path
       uses about 190 of its 325.4 ps, most of it in hold cells, and the top's
       lane delivers the mask 722.3 ps after the slice registers' mean early
       clock arrival, against a budget of 604.4 ps.
     - serious
     - The views carry a 200 ps edge limit on every data input and are
       written at that edge (the fast view at the fastest edge measured at
       FF), so the top repairs its lanes against true arcs and holds the
       edge. The measured budgets are generated into the partitions' budget tables;
       the partitions keep the 65% split while the top closes its lanes.
     - ``make flat-timing`` and ``make view-gap`` on the rebuilt top (run
       record "Eleventh routing pass")
   * - R19
     - A minimum input delay taken as the launch register's clock-to-output
       less the 46.5 ps skew budget comes out near 0.0, and so does the one
       measured from the top's routed figures at FF (-32.6 to +15.1 ps on the
       slice's groups), so it removes no hold cell.
     - moderate
     - The hold cells stay, and the plan says what they pay for: the slice's
       port registers sit 18 to 24 ps after its mean clock arrival at FF.
       Moving them earlier on the slice's tree is the lever left on that
       side, and is not built.
     - the hold-cell count behind each input group (``flow/port_cells.tcl``),
       1,255 in the slice on release 1.0
   * - R20
     - A driving cell in the views counts the top's driver twice, since
       ``write_timing_model`` folds it into every arc and the top times its
       own driver (a BUFx4 takes 23 to 30 ps at FF, more than the flat hold
       margin of +1.1 to +2.7 ps).
     - serious
     - The views are written with the input edge of each port group and no
       driving cell. Synthesis and repair of the partitions keep a BUFx4
       driving cell.
     - ``make view-gap`` (hold at FF within 15 ps of flat)
   * - R21
     - The skew misses across a boundary come from single leaves, not from
       the corner match of the clock chains: the statistics counters behind
       ``clkbuf_5_13__f_clk_regs`` stood 55.6 ps early at FF after the
       boundary step sized that leaf from latencies written at SS only.
     - serious
     - The partitions' port latencies are written at SS and at FF, each in a
       session of its own. The top's boundary step judges both corners,
       sizes no leaf ahead of a register that is early at either, and puts
       clock delay buffers in front of registers more than 46 ps early where
       their outputs keep 30 ps of setup slack over the delay.
     - ``make check-skew`` at SS and FF in both revisions
   * - R22
     - The OTU3e2 round cannot remove hold cells, so a boundary path with
       less flat slack at base than the 32.7 ps that the period loses keeps
       its deficit at 897.1 ps (-36.1 ps at base became -49.2 ps).
     - serious
     - Boundary paths need the closure margin in flat timing at base. The
       top's ECO aims 30 ps over zero through the views, and ``make
       view-gap`` bounds how much better than flat a view may read them.
       An OTU3e2 round that aims at zero in flat timing is not built.
     - ``make own-checks-eco1`` (flat timing at 897.1 ps)
