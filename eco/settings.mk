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
# - ECO_SLEW_MARGIN, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN: the ECO's repairs
#   judge the nets that they change on global-route estimates. On T16 they
#   aimed 15% under the slew limit, 5 ps over zero setup slack and 10 ps over
#   zero hold slack, and after the ECO's detailed route u_slice0/xb_mask[37]
#   stood at 402.9 ps, the crossbar mask path into u_slice0 at -8.6 ps of
#   setup (its last two BUFx3 at 91 and 94 ps of slew) and seven tx framer
#   registers at -5.2 ps of hold at FF. The top's ECO aims at the flow's own
#   slew margin (30%), 30 ps of setup and 15 ps of hold; a 20 ps hold margin
#   put 2,733 hold buffers in, against 594 at 10 ps.
ECO_SETTINGS_fec_top = ECO_CLOCK_SLEW=60 ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=15
