# REPAIR AFTER GLOBAL ROUTING, WITH FRESH ROUTES
# Sourced as POST_GLOBAL_ROUTE_TCL with SKIP_INCREMENTAL_REPAIR = 1, so the
# flow's own step has routed once and repaired nothing.
#
# The flow's repair reroutes only the nets that repair changed, in an
# incremental global route. On runs T9 to T11 of the top that route did not
# end (45, 30 and 19 minutes before the runs were stopped) or stopped with
# GRT-0232, while every first global route of the same placements ended in
# 5 to 8 minutes without overflow. The router's incremental mode reroutes
# only the changed nets and those through congested gcells, and at the
# channels' mouths it found no way out. Here each repair is followed by
# detailed placement and a global route of every net from scratch, which
# rips up whatever it needs.

# On run T12 the route after slew repair ended its 30 rounds with 30 gcells
# over by one track, all at the mouth of the middle channel below fec_outer
# (x 223 to 237 um, y 211 um), and stopped with GRT-0116. Overflow of one
# track in gcells of 24 to 30 is left to the detailed router, so these routes
# allow congestion and report what is left (FLW-1044).
proc fec_fresh_global_route {label} {
    utl::info FLW 1040 "Global route of every net after $label."
    set arguments [concat [list -allow_congestion -congestion_report_file \
        $::env(REPORTS_DIR)/congestion_after_$label.rpt] $::env(GLOBAL_ROUTE_ARGS)]
    set report $::env(REPORTS_DIR)/congestion_after_$label.rpt
    file delete $report
    log_cmd global_route {*}$arguments
    set overflows 0
    if {[file exists $report]} {
        set in [open $report]
        set overflows [regexp -all {violation type:} [read $in]]
        close $in
    }
    if {$overflows} {
        utl::warn FLW 1044 "$overflows gcells left over capacity after $label, listed in $report."
    }
    # Estimating from global routes leaves the nets that changed since the
    # last estimate marked stale, and repair then stops with EST-0104
    # (inconsistent parasitics state, run T12). An estimate from placement
    # clears the marks first.
    log_cmd estimate_parasitics -placement
    log_cmd estimate_parasitics -global_routing
}

proc fec_grt_figures {label} {
    set worst_setup [sta::worst_slack -max]
    set worst_hold [sta::worst_slack -min]
    utl::info FLW 1041 [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew and %d capacitance violations." \
        $label $worst_setup [sta::endpoint_violation_count max] \
        $worst_hold [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
    utl::error FLW 1042 "grt_repair.tcl needs SKIP_INCREMENTAL_REPAIR = 1, or the flow repairs twice."
}

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
fec_grt_figures "After the first global route"

# NO CLOCK BALANCE ON GLOBAL ROUTES
# Run T12b lined the clock chains up on its first global route, where the
# top's register tree read 832 ps at SS, its trunk nets detouring over
# fec_outer. Routed in detail, the same tree arrived at 575 ps, close to the
# tree step's 611 ps, so the eight stages given to gated trees on the global
# routes left them 70 to 150 ps late, and the five given to axi_clk left
# u_regfile's crossings from clk 207 ps short of hold. Global routes of clock
# nets mislead, here as in run T9, and the chains are lined up on the routed
# database only (eco/clock_balance.tcl in the ECO stage).

# Slew and capacitance first, since timing repair reads the buffered nets.
repair_design_helper
log_cmd detailed_placement
fec_fresh_global_route repair_design
fec_grt_figures "After slew repair"

# Setup, with the flow's margins. Hold waits for the ECO stage on the
# routed database: on run T12, hold repair here found 1,385 endpoints, went
# at about ten a minute, since every buffer is routed into the global routes
# at once, and stood at -128 ps at one scan input after 350 rounds. Most of
# those misses come from the difference between the corners in the top's
# wire-heavy tree against the partitions' cell-heavy ones, which extracted
# parasitics give more truly than global routes.
repair_timing_helper -setup
log_cmd detailed_placement
check_placement -verbose
fec_fresh_global_route repair_timing
fec_grt_figures "After timing repair"

# The guide file that the flow wrote before this hook holds the first
# routes; the database's guides, which detailed routing reads, are the last.
write_guides $::env(RESULTS_DIR)/route.guide
