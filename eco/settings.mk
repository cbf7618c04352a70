# ECO STAGE SETTINGS
# eco/base_fix.tcl reads these from its environment; the Makefile's eco
# recipe gives each level its own. They live here rather than in the level's
# ORFS configuration, whose change would clear the level's floorplan and
# placement (the Makefile's stale rule), and eco/settings.mk is one of the
# ECO stage's inputs, so a change reruns that stage alone.
#
# fec_top
# - ECO_CLOCK_SLEW: register clock pins over 60 ps at the slow corner get
#   clock wire repeaters (eco/clock_wires.tcl). On run T16 a leaf of the
#   funnel's gated tree reached registers 131 um from its buffer, at
#   252.9 ps at TT.
# - ECO_SETUP_MARGIN: the ECO's repairs judge the nets that they change on
#   global-route estimates. On T16, with setup repair aiming 5 ps over zero,
#   the crossbar mask path into u_slice0 ended at -8.6 ps after the ECO's
#   detailed route, its last two BUFx3 at 91 and 94 ps of slew (T16e1). The
#   top's setup repair, which only swaps Vt and sizes, aims 30 ps over zero.
#   Slew and hold keep their margins (15% and the flow's 10 ps): aiming 30%
#   under the slew limit and 15 ps over zero hold (T16e2) put 1,679 cells
#   in against 668, and its detailed route still stood at 11,342 violations
#   after four passes, when it was stopped.
ECO_SETTINGS_fec_top = ECO_CLOCK_SLEW=60 ECO_SETUP_MARGIN=30

# fec_top, post-route pass (eco/post_route.tcl)
# - ECO_POST_CLOCK_SLEW: register clock pins over 55 ps at any corner get
#   repeaters. Sign-off judges clock slew at TT, against 60 ps, where run
#   T16e3 read 62.2 ps at registers that the first pass had read under 60 ps
#   at slow.
# - ECO_POST_SLEW_MARGIN: pins over 85% of the slew limit get repeaters.
# - ECO_POST_SETUP_MARGIN: sizing aims 15 ps over zero on the extracted
#   wires. Rerouting around the pass's new cells took 13.7 ps from the mask
#   path into u_slice0 on a first try, which had 0.5 ps before.
# - ECO_POST_PARTITION_HOLD_MARGIN_FAST and _SLOW: flat timing reads hold on
#   paths from the slices' output registers up to 12.7 ps (FF, T16e3) and
#   23.3 ps (SS, T16e4a) worse than sign-off through the slice's view, so
#   those endpoints aim 15 ps over zero at FF and 26 ps at SS.
# - ECO_POST_HOLD_MARGIN: the top's own paths aim 3 ps over zero.
# - ECO_POST_BOUNDARY_SKEW: a register of the top on a path to or from a
#   partition pin is held within 30 ps of the registers behind that pin, at
#   slow. Flat skew across a boundary must stay within 46.5 ps (5% of the
#   period), and the sign-off's derates and the pins' own spread take the
#   rest (run T16e4: the port registers' mean arrival read 2 to 7 ps apart
#   between flat timing and the views).
# - ECO_POST_CLOCK_EDGE: only clock buffers with an edge over 40 ps are
#   sized up for late boundary registers. The tree's own BUFx12 stages run
#   at 17 to 30 ps, and the BUFx8 ahead of the late registers of T16e4 at
#   67 ps.
# - ECO_POST_BOUNDARY_EARLY: a top register more than 46 ps early at either
#   corner against the partition registers that it talks to gets clock delay
#   buffers, since flat skew across a boundary must stay within 46.5 ps. On
#   the clean build of release 1.0 the statistics counters stood 55.6 ps
#   early at FF in flat timing, and this pass read them 55 to 59 ps early.
# - ECO_POST_EARLY_SETUP_ROOM: only where the register's output keeps 30 ps of
#   setup slack over the delay.
ECO_POST_fec_top = ECO_POST_CLOCK_SLEW=55 ECO_POST_SLEW_MARGIN=15 ECO_POST_SETUP_MARGIN=15 \
	ECO_POST_HOLD_MARGIN=3 ECO_POST_PARTITION_HOLD_MARGIN_FAST=15 ECO_POST_PARTITION_HOLD_MARGIN_SLOW=26 \
	ECO_POST_BOUNDARY_SKEW=30 ECO_POST_BOUNDARY_EARLY=46 ECO_POST_EARLY_SETUP_ROOM=30 ECO_POST_CLOCK_EDGE=40
