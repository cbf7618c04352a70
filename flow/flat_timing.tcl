set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stage 6_final
if {[info exists ::env(FLAT_STAGE)] && $::env(FLAT_STAGE) ne ""} {
    set stage $::env(FLAT_STAGE)
}
set checks timing
if {[info exists ::env(FLAT_CHECKS)] && $::env(FLAT_CHECKS) ne ""} {
    set checks $::env(FLAT_CHECKS)
}
if {$corner ni {slow fast} || [llength $checks] == 0 ||
    [llength [lsearch -all -not -regexp $checks {^(timing|skew)$}]] > 0} {
    error "flat timing: FLAT_CORNER must be slow or fast and FLAT_CHECKS hold timing, skew or both"
}
# FLAT_REVISION = eco1 times the OTU3e2 revision, from each level's round 1
# results, with the SDC's periods taken from FEC_LINE_PERIOD and
# FEC_AXI_PERIOD.
set revision base
if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) ne ""} {
    set revision $::env(FLAT_REVISION)
}
if {$revision ni {base eco1}} {
    error "flat timing: FLAT_REVISION must be base or eco1, not $revision"
}
if {$revision eq "eco1" && $stage ne "6_final"} {
    error "flat timing: the eco1 revision has only its final stage"
}
proc level_results {root level revision} {
    if {$revision eq "base"} {
        return $root/build/flow/$level/results/asap7/$level/base
    }
    return $root/build/eco1/$level/results/asap7/$level/eco1
}
set out $root/build/checks/[expr {$revision eq "base" ? "flat" : "flat_eco1"}]
file mkdir $out
# Each check keeps its own files, so that a skew run leaves the timing run's
# path reports of the same mode and corner in place.
if {"timing" in $checks} {
    file delete $out/$mode.$corner.txt $out/$mode.$corner.paths $out/$mode.$corner.violators $out/$mode.$corner.boundary
}
file delete $out/$mode.$corner.unannotated
set failures {}

source $root/flow/flat_design.tcl

# SLACK
# Path ends live only until the next search, so their fields are read at once.
proc worst {side} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {[dict size $found] > 0 && $slack >= [dict get $found slack]} continue
        set clock [get_property $path_end endpoint_clock]
        set found [dict create slack $slack \
            start [get_full_name [get_property $path_end startpoint]] \
            end [get_full_name [get_property $path_end endpoint]] \
            clock [expr {$clock eq "NULL" ? "no clock" : [get_property $clock full_name]}]]
    }
    return $found
}

if {"timing" in $checks} {
    set summary [list "flat timing of fec_top, revision $revision, mode $mode, corner $corner" \
        "netlists $stage, parasitics: $parasitics, clocks [expr {$tree ? "propagated" : "ideal"}]"]
    if {[info exists annotation_note]} {
        lappend summary $annotation_note
    }
    foreach side {max min} check {setup hold} {
        set found [worst $side]
        if {[dict size $found] == 0} {
            lappend failures "$check: no constrained path"
            continue
        }
        set slack [dict get $found slack]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        set violations [sta::endpoint_violation_count $side]
        lappend summary [format "%-5s WNS %8.1f ps  TNS %10.1f ps  violating endpoints %d" $check $slack $tns $violations]
        lappend summary "      worst path [dict get $found start] -> [dict get $found end] ([dict get $found clock])"
        if {$slack < 0} {
            lappend failures [format "%s slack %.1f ps at %s" $check $slack [dict get $found end]]
        }
    }
    foreach failure $failures {
        lappend summary "FAIL $failure"
    }
    if {[llength $failures] == 0} {
        lappend summary PASS
    }
    set file [open $out/$mode.$corner.txt w]
    puts $file [join $summary \n]
    close $file
    puts [join $summary \n]

    sta::redirect_file_begin $out/$mode.$corner.paths
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
    sta::redirect_file_end

    # BOUNDARY PATHS
    # The worst path through each partition's pins, with both clock paths in
    # full. Launch and capture share only the clock port and what follows it
    # up to the first branch, and every picosecond that they don't share is
    # derated by 5% on each side: the reconvergence credit at the end of the
    # clock paths is 10% of the shared delay.
    set boundary_side [expr {$corner eq "slow" ? "max" : "min"}]
    sta::redirect_file_begin $out/$mode.$corner.boundary
    dict for {instance level} $partitions {
        foreach direction {input output} {
            set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
            if {![llength $pins]} continue
            sta::report_line "# worst $boundary_side path through the ${direction}s of $instance"
            report_checks -path_delay $boundary_side -through $pins -format full_clock_expanded -digits 1
        }
    }
    sta::redirect_file_end

    # Every violating endpoint, with its worst path's slack and startpoint.
    set handle [open $out/$mode.$corner.violators w]
    puts $handle "# check slack_ps startpoint endpoint"
    foreach side {max min} check {setup hold} {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            puts $handle [format "%s %.1f %s %s" $check [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
    close $handle
}

# SKEW ACROSS LEVELS
if {"skew" in $checks} {
    source $root/flow/check_skew.tcl
}

# RESULT
if {[llength $failures] > 0} {
    exit 1
}
