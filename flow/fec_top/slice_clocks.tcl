# SLICE CLOCK BRANCHES
# The slices' clock pins, taken off before the tree was built, get a branch
# of equal stages: a trunk from the clock port along the channel above the
# slices, a root between the middle two pins, two taps midway between the
# outer and inner pins, and one driver beside each pin. A delay chain then
# lines the slices' registers up with the top's, using the mean insertion
# delay that each slice view was written with.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::fec_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port [$block findBTerm clk]
set port_net [$port getNet]

proc fec_branch_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clk_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc fec_slice_latency {corner} {
    set file $::env(FEC_SLICE_VIEWS)/fec_slice_$corner.latency
    if {![file exists $file]} {
        utl::error FLW 954 "No slice clock latency in $file."
    }
    set in [open $file]
    set words [split [string trim [read $in]]]
    close $in
    if {[llength $words] != 2 || [lindex $words 0] ne "clk" || ![string is double -strict [lindex $words 1]]} {
        utl::error FLW 955 "Cannot read $file."
    }
    return [lindex $words 1]
}

proc fec_pin_arrival {name corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $name/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        utl::error FLW 956 "No $corner arrival of clk at $name/clk."
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# PINS
set pins {}
foreach entry $::fec_slice_clocks {
    set name [lindex $entry 0]
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    lappend pins [list $name $x $y]
}
set pins [lsort -real -index 1 $pins]
set pin_y [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
set branch_y [expr {$pin_y + 4.0 * $dbu}]
set left_x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2.0}]
set right_x [expr {([lindex $pins 2 1] + [lindex $pins 3 1]) / 2.0}]
set root_x [expr {($left_x + $right_x) / 2.0}]

# TRUNK
# Down from the port to the channel level, then east along it, one BUFx12
# every 60 um or less.
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set start_x [expr {$port_x + 2.0 * $dbu}]
set drop [expr {abs($port_y - $branch_y)}]
set run [expr {abs($root_x - $start_x)}]
set stages [expr {int(ceil(($drop + $run) / (60.0 * $dbu)))}]
set net $port_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {($drop + $run) * $stage / double($stages)}]
    if {$along <= $drop} {
        set x $start_x
        set y [expr {$port_y + ($branch_y - $port_y) * $along / $drop}]
    } else {
        set x [expr {$start_x + ($root_x - $start_x) * ($along - $drop) / $run}]
        set y $branch_y
    }
    set name [expr {$stage == $stages ? "slice_root" : "slice_trunk_$stage"}]
    set net [fec_branch_buffer $name $branch_master $x $y $net]
}
set root_net $net

# BRANCHES
foreach side {left right} tap_x [list $left_x $right_x] first {0 2} {
    set mid_net [fec_branch_buffer slice_mid_$side $branch_master [expr {($root_x + $tap_x) / 2.0}] $branch_y $root_net]
    set tap_net [fec_branch_buffer slice_tap_$side $branch_master $tap_x $branch_y $mid_net]
    foreach pin [lrange $pins $first [expr {$first + 1}]] {
        lassign $pin name x y
        set leaf_net [fec_branch_buffer "slice_[string map {u_slice {}} $name]" $branch_master $x $branch_y $tap_net]
        [[$block findInst $name] findITerm clk] connect $leaf_net
    }
}
detailed_placement
estimate_parasitics -placement

# BALANCE
# The slices' registers should see the top's mean arrival. Whichever side is
# early is delayed by BUFx4 stages, sized in two steps as for axi_clk.
proc fec_slice_gap {} {
    set arrival 0.0
    foreach entry $::fec_slice_clocks {
        set arrival [expr {$arrival + [fec_pin_arrival [lindex $entry 0] slow]}]
    }
    set arrival [expr {$arrival / [llength $::fec_slice_clocks]}]
    return [expr {[mean_clock_arrival clk slow] - $arrival - [fec_slice_latency slow]}]
}

proc fec_delay_stages {from_net loads count first prefix x y} {
    set net $from_net
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [fec_branch_buffer ${prefix}_[expr {$first + $stage}] $::fec_delay_master $x $y $net]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

set gap [fec_slice_gap]
if {$gap >= 0} {
    set root [$block findInst clkbuf_slice_root]
    set loads [list [$root findITerm A]]
    set from_net [[$root findITerm A] getNet]
    lassign [$root getLocation] chain_x chain_y
    set prefix slice_delay
} else {
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] getName] ne "clkbuf_slice_trunk_1"} {
            lappend loads $iterm
        }
    }
    set from_net $port_net
    set chain_x $port_x
    set chain_y $port_y
    set prefix top_delay
}
set first_stages [expr {int(floor(abs($gap) / 30.0))}]
set tail [fec_delay_stages $from_net $loads $first_stages 0 $prefix $chain_x $chain_y]
detailed_placement
estimate_parasitics -placement
set left [fec_slice_gap]
set stage_delay 24.7
if {$first_stages > 0} {
    set stage_delay [expr {abs($gap - $left) / double($first_stages)}]
}
if {$stage_delay <= 1.0} {
    utl::error FLW 957 [format "Slice delay stages measured %.1f ps each." $stage_delay]
}
set more [expr {max(0, int(round(abs($left) / $stage_delay)))}]
if {$more > 0 && ($left >= 0) == ($gap >= 0)} {
    set loads {}
    foreach iterm [$tail getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    fec_delay_stages $tail $loads $more $first_stages $prefix $chain_x $chain_y
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 958 [format "%s delayed by %d stages of %.1f ps: slices %.1f ps from the top's mean before, %.1f ps after." \
    [expr {$gap >= 0 ? "Slice branch" : "Top tree"}] [expr {$first_stages + $more}] $stage_delay $gap [fec_slice_gap]]

# REPORT
foreach corner {slow fast} {
    set latency [fec_slice_latency $corner]
    set mean [mean_clock_arrival clk $corner]
    foreach entry $::fec_slice_clocks {
        set name [lindex $entry 0]
        set arrival [fec_pin_arrival $name $corner]
        utl::info FLW 959 [format "%s %s: pin %.1f ps, registers about %.1f ps, top mean %.1f ps." \
            $corner $name $arrival [expr {$arrival + $latency}] $mean]
    }
}
