file delete $out/skew.$corner.txt
if {$mode ne "func"} {
    error "check skew: clock arrivals are judged in func mode, not $mode"
}
set report [list "clock arrival across levels, corner $corner, netlists $stage"]
set skew_failures {}

# LIMIT
# signoff holds the registers on port paths of one level within 5% of the
# period or 30 ps of their mean arrival. Flat, the same figure bounds each
# partition's mean arrival against the top's and every register pair that
# talks across a partition boundary, because each level's port budgets assume
# that its clock arrives with the others'.
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]
lappend report [format "limit %.1f ps (5%% of %.1f ps, at least 30 ps)" $limit $period]

# REGISTER CLOCK PINS
proc owner {inst} {
    global partitions
    set top [sta::top_instance]
    while {[$inst parent] ne $top} {
        set inst [$inst parent]
    }
    set name [get_name $inst]
    if {[dict exists $partitions $name]} {
        return $name
    }
    return fec_top
}

set clock_pins [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    lappend clock_pins [get_pins [get_full_name $sram]/clk]
}
set arrival {}
set arrivals {}
set unclocked 0
foreach pin $clock_pins {
    set time [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $time] || [llength $clocks] == 0} {
        incr unclocked
        continue
    }
    set inst [$pin instance]
    set level [owner $inst]
    dict set arrival [get_full_name $inst] $time
    foreach clock $clocks {
        dict lappend arrivals [list $level [get_name $clock]] $time
    }
}
if {[dict size $arrival] == 0} {
    error "check skew: no register clock pin has an arrival"
}

# ARRIVAL PER LEVEL
lappend report "" [format "%-10s %-8s %7s %9s %9s %9s" instance clock pins min max mean]
set means {}
foreach key [lsort [dict keys $arrivals]] {
    lassign $key level clock
    set times [dict get $arrivals $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $level $clock $mean
    lappend report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f" $level $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
if {$unclocked > 0} {
    lappend report "$unclocked register clock pins have no clock arrival"
}

# SKEW ACROSS LEVELS
if {![dict exists $means fec_top clk]} {
    error "check skew: no register of fec_top on clk"
}
set top_mean [dict get $means fec_top clk]
set all_times {}
dict for {key times} $arrivals {
    if {[lindex $key 1] eq "clk"} {
        lappend all_times {*}$times
    }
}
lappend report "" [format "clk over every level: %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] \
    [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
if {[dict exists $means fec_top axi_clk]} {
    lappend report [format "axi_clk mean against clk mean at fec_top: %+.1f ps" \
        [expr {[dict get $means fec_top axi_clk] - $top_mean}]]
}
dict for {instance level} $partitions {
    if {![dict exists $means $instance clk]} {
        lappend skew_failures "$instance has no register on clk"
        continue
    }
    set offset [expr {[dict get $means $instance clk] - $top_mean}]
    lappend report [format "%s mean against fec_top mean: %+.1f ps" $instance $offset]
    if {abs($offset) > $limit} {
        lappend skew_failures [format "%s mean arrival %+.1f ps from fec_top's" $instance $offset]
    }
}

# REGISTERS ACROSS BOUNDARIES
# Every other partition port is registered at the partition edge, so the
# fan-in and fan-out of each port pin end on the two registers that talk.
set worst 0.0
set worst_pair ""
set judged 0
dict for {instance level} $partitions {
    foreach pin [get_pins $instance/*] {
        set port [get_name [$pin port]]
        if {$port in {clk scan_en} || [string match scan_* $port]} continue
        set launch {}
        foreach cell [get_fanin -to $pin -startpoints_only -flat -only_cells] {
            set name [get_full_name $cell]
            if {[dict exists $arrival $name]} {
                lappend launch [list [dict get $arrival $name] $name]
            }
        }
        set capture {}
        foreach cell [get_fanout -from $pin -endpoints_only -flat -only_cells] {
            set name [get_full_name $cell]
            if {[dict exists $arrival $name]} {
                lappend capture [list [dict get $arrival $name] $name]
            }
        }
        if {[llength $launch] == 0 || [llength $capture] == 0} continue
        incr judged
        set launch [lsort -real -index 0 $launch]
        set capture [lsort -real -index 0 $capture]
        foreach {from to} [list [lindex $launch 0] [lindex $capture end] [lindex $launch end] [lindex $capture 0]] {
            set skew [expr {[lindex $to 0] - [lindex $from 0]}]
            if {abs($skew) > abs($worst)} {
                set worst $skew
                set worst_pair "[lindex $from 1] -> [lindex $to 1] through [get_full_name $pin]"
            }
        }
    }
}
if {$judged == 0} {
    error "check skew: no partition port with registers on both sides"
}
lappend report "" [format "worst skew across a boundary, over %d port pins: %+.1f ps" $judged $worst] \
    "  $worst_pair"
if {abs($worst) > $limit} {
    lappend skew_failures [format "skew %+.1f ps across a boundary, %s" $worst $worst_pair]
}

# RESULT
if {!$tree} {
    lappend skew_failures "clocks are ideal, so there is no tree to judge"
}
foreach failure $skew_failures {
    lappend report "FAIL $failure"
}
if {[llength $skew_failures] == 0} {
    lappend report PASS
}
set file [open $out/skew.$corner.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
lappend failures {*}$skew_failures
