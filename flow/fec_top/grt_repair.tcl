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

# CLOCK BALANCE ON THE FIRST ROUTES
# The tree step estimates clock wires from their Steiner trees. Routed, the
# top's register tree is far later: on T12's tree, with clock nets on M5 and
# above, its mean arrival at SS was 768 ps after the first global route
# against 611 ps at the tree step, since its trunk nets between the corners
# of fec_outer detour over fec_outer and along the crowded band below it
# (one 90 um net took about 350 um). fec_outer's branch and the axi_clk
# chain are short and did not move, so fec_outer's registers were 193 ps and
# axi_clk 154 ps early, and hold missed by 191 ps at 1,336 endpoints. The
# chains are lined up here on the global routes, with the procedure that the
# ECO stage applies again on the routed database, so that repair does not
# pad those paths with hold buffers.
# The new chain stages have no routes yet, so every net is routed again
# before repair.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] eco clock_balance.tcl]
log_cmd detailed_placement
fec_fresh_global_route clock_balance
fec_grt_figures "After the clock balance"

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
