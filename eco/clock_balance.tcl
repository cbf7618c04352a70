# CLOCK BALANCE ON THE ROUTED DATABASE
# The tree step lines up axi_clk and the slice branches with the line clock's
# registers on placement estimates. Routed wire moves the long trees and not
# the compact delay chains (run T7: axi_clk 9.6 ps apart at placement, 69.5 ps
# after routing), so each chain gains or loses BUFx4 stages here, measured on
# the extracted parasitics at the slow corner. Sourced with the layout and its
# parasitics loaded, ahead of timing repair.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set ::eco_balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The chain's buffers in order from its head, each named PREFIX_N.
proc eco_chain {prefix} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> index]} {
            lappend stages [list $index $inst]
        }
    }
    return [lmap stage [lsort -integer -index 0 $stages] {lindex $stage 1}]
}

proc eco_output_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Adds stages after the chain's last one, or takes its last stages out, and
# returns the names of the nets whose pins changed.
proc eco_resize_chain {prefix net_format count} {
    set block [ord::get_db_block]
    set chain [eco_chain $prefix]
    if {![llength $chain]} {
        utl::error FLW 971 "No clock chain ${prefix}_N in the layout."
    }
    set tail [[[lindex $chain end] findITerm Y] getNet]
    set touched [list [$tail getName]]
    if {$count > 0} {
        lassign [[lindex $chain end] getLocation] x y
        set loads [eco_output_loads $tail]
        set net $tail
        set next [llength $chain]
        for {set stage 0} {$stage < $count} {incr stage} {
            set name ${prefix}_[expr {$next + $stage}]
            set buffer [odb::dbInst_create $block $::eco_balance_master $name]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block [format $net_format [expr {$next + $stage}]]]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend touched [$net getName]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
    } elseif {$count < 0} {
        if {-$count >= [llength $chain]} {
            utl::error FLW 972 "Chain $prefix has [llength $chain] stages, fewer than the [expr {-$count}] to take out."
        }
        set keep [lindex $chain end-[expr {-$count}]]
        set keep_net [[$keep findITerm Y] getNet]
        lappend touched [$keep_net getName]
        set loads [eco_output_loads $tail]
        foreach inst [lrange $chain end-[expr {-$count - 1}] end] {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {[$net getName] ne [$tail getName]} {
                odb::dbNet_destroy $net
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $keep_net
        }
        odb::dbNet_destroy $tail
    }
    return $touched
}

proc eco_slice_gap {} {
    set latency_file $::env(FEC_SLICE_VIEWS)/fec_slice_slow.latency
    set in [open $latency_file]
    set words [split [string trim [read $in]]]
    close $in
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
        utl::error FLW 973 "Cannot read $latency_file."
    }
    set arrival 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fec_slice"} continue
        set pin [get_pins [$inst getName]/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk slow]} {
            utl::error FLW 974 "No slow arrival of clk at [$inst getName]/clk."
        }
        set arrival [expr {$arrival + [sta::time_sta_ui [dict get $times clk slow]]}]
        incr count
    }
    return [expr {[mean_clock_arrival clk slow] - $arrival / $count - [lindex $words 1]}]
}

# The mean arrival of fec_outer's registers at the slow corner: the arrival
# at its clock pin plus the insertion delay that its view gives.
proc eco_outer_arrival {} {
    set inst [[ord::get_db_block] findInst u_outer]
    if {$inst eq "NULL"} {
        utl::error FLW 1033 "No u_outer in the layout."
    }
    if {![info exists ::env(FEC_OUTER_VIEWS)]} {
        utl::error FLW 1034 "FEC_OUTER_VIEWS is not set."
    }
    set latency_file $::env(FEC_OUTER_VIEWS)/fec_outer_slow.latency
    if {![file exists $latency_file]} {
        utl::error FLW 1034 "Cannot read $latency_file."
    }
    set in [open $latency_file]
    set words [split [string trim [read $in]]]
    close $in
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
        utl::error FLW 1034 "Cannot read $latency_file."
    }
    set pin [get_pins u_outer/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} {
        utl::error FLW 1035 "No slow arrival of clk at u_outer/clk."
    }
    return [expr {[sta::time_sta_ui [dict get $times clk slow]] + [lindex $words 1]}]
}

# The BUFx4 stages that fec_input_delay put in front of a pin, from the pin
# back: each is named clkbuf_skew_ID_N after the instance's database id.
proc eco_input_delay_stages {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 1038 "No instance $inst_name."
    }
    set prefix clkbuf_skew_[$inst getId]_
    set net [[$inst findITerm $pin_name] getNet]
    set stages {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ${prefix}* [$driver getName]]} break
        lappend stages $driver
        set net [[$driver findITerm A] getNet]
    }
    return $stages
}

# Takes the last COUNT of those stages out: the pin is joined to the net
# ahead of them, and their buffers and nets are removed.
proc eco_remove_input_delay {inst_name pin_name count} {
    set block [ord::get_db_block]
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    foreach buffer [lrange [eco_input_delay_stages $inst_name $pin_name] 0 [expr {$count - 1}]] {
        set out [[$buffer findITerm Y] getNet]
        set in [[$buffer findITerm A] getNet]
        if {[llength [$out getITerms]] != 2 || [llength [$out getBTerms]]} {
            utl::error FLW 1039 "[$buffer getName] drives more than the next stage."
        }
        $pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        $pin connect $in
    }
}

# MEASURE
# Every figure is read before the first change: a changed net loses its
# extracted parasitics, so later readings would see it without wire. One
# BUFx4 stage took about 25 ps at the slow corner in the tree step.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow fec_top clock_procs.tcl]
set stage_delay 25.0
set ::eco_clock_nets {}
sta::worst_slack_cmd max
set clk_mean [mean_clock_arrival clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set slice_gap [eco_slice_gap]
set outer_arrival [eco_outer_arrival]

# FREE TREE BRANCHES AND GATED TREES
# Routing moves the long upper nets of the free tree and the gated trees by
# tens of picoseconds against the tree step (run T8: the free tree's east
# half 107 ps later than estimated, its west half 18 ps earlier). Early
# branches and gated trees get BUFx4 stages in front of their head.
lassign [fec_branch_means clk] branch_means branch_counts free_total
set target [fec_branch_target $branch_means $branch_counts $free_total]
set delays {}
set free_shift 0.0
dict for {head mean} $branch_means {
    set stages [expr {$target - $mean > 12.0 ? int(round(($target - $mean) / $stage_delay)) : 0}]
    utl::info FLW 1030 [format "Routed free tree branch %s: %d registers at %.1f ps, target %.1f ps, %+d stages." \
        $head [dict get $branch_counts $head] $mean $target $stages]
    if {$stages > 0} {
        lappend delays [list $head A $stages]
        set free_shift [expr {$free_shift + $stages * $stage_delay * [dict get $branch_counts $head]}]
    }
}
set free_shift [expr {$free_shift / $free_total}]
set group_means [fec_group_means clk]
set group_counts $::fec_group_counts
set free_mean [expr {[dict get $group_means port] + $free_shift}]
set total_shift [expr {$free_shift * [dict get $group_counts port]}]
set total_count 0
dict for {group count} $group_counts {
    incr total_count $count
    if {$group eq "port"} continue
    set mean [dict get $group_means $group]
    set stages [expr {$free_mean - $mean > 12.0 ? int(round(($free_mean - $mean) / $stage_delay)) : 0}]
    # A late gated tree loses stages that an earlier balance put in front
    # of its gate, as far as there are any.
    if {$mean - $free_mean > 12.0} {
        set stages [expr {-min(int(round(($mean - $free_mean) / $stage_delay)), [llength [eco_input_delay_stages $group CLK]])}]
    }
    utl::info FLW 1031 [format "Routed gated tree %s: %d registers at %.1f ps, free tree %.1f ps, %+d stages." \
        $group $count $mean $free_mean $stages]
    if {$stages != 0} {
        lappend delays [list $group CLK $stages]
        set total_shift [expr {$total_shift + $stages * $stage_delay * $count}]
    }
}
set total_shift [expr {$total_shift / $total_count}]
foreach delay $delays {
    lassign $delay head pin stages
    if {$stages > 0} {
        fec_input_delay $head $pin $stages
    } else {
        eco_remove_input_delay $head $pin [expr {-$stages}]
    }
}

# FEC_OUTER
# The tree step clocks fec_outer's pin early by the insertion delay in its
# view, against the top's registers as estimated then. Routing moved the
# top's register tree and not fec_outer's short branch: on run T9 the
# outer's registers were about 250 ps ahead of the top's at FF after
# routing, and its status outputs missed hold by 177 ps at 1,120 endpoints.
# Its pin gets BUFx4 stages when its registers are early. The chain in
# front of the top's whole tree, changed below, moves both alike.
set outer_gap [expr {$clk_mean + $total_shift - $outer_arrival}]
set outer_stages [expr {$outer_gap > 12.0 ? int(round($outer_gap / $stage_delay)) : 0}]
utl::info FLW 1036 [format "fec_outer: registers at about %.1f ps, the top's at %.1f ps, %+d stages." \
    $outer_arrival [expr {$clk_mean + $total_shift}] $outer_stages]
if {$outer_stages > 0} {
    fec_input_delay u_outer clk $outer_stages
}

# SLICE BRANCHES
# A positive gap means the slices are early: the slice chain grows, or the
# top's chain shrinks, whichever the tree step built. The top's chain drives
# the top's registers and fec_outer alike, so a change there moves the
# target of axi_clk too. It keeps at least one stage.
set slice_gap [expr {$slice_gap + $total_shift}]
set slice_stages [expr {int(round($slice_gap / $stage_delay))}]
set top_shift 0.0
if {[llength [eco_chain clkbuf_slice_delay]]} {
    lappend ::eco_clock_nets {*}[eco_resize_chain clkbuf_slice_delay clk_slice_delay_%d $slice_stages]
} elseif {[llength [eco_chain clkbuf_top_delay]]} {
    set top_stages [expr {-$slice_stages}]
    set top_length [llength [eco_chain clkbuf_top_delay]]
    if {$top_stages < 1 - $top_length} {
        utl::warn FLW 1037 [format "Slices are %.1f ps early and the top's chain has only %d stages: %d taken out." \
            $slice_gap $top_length [expr {$top_length - 1}]]
        set top_stages [expr {1 - $top_length}]
        set slice_stages [expr {-$top_stages}]
    }
    lappend ::eco_clock_nets {*}[eco_resize_chain clkbuf_top_delay clk_top_delay_%d $top_stages]
    set top_shift [expr {$top_stages * $stage_delay}]
} elseif {$slice_stages != 0} {
    utl::error FLW 975 [format "Slices are %.1f ps from the top's mean and there is no delay chain to change." $slice_gap]
}

# AXI CLOCK
set axi_gap [expr {$clk_mean + $total_shift + $top_shift - $axi_mean}]
set axi_stages [expr {int(round($axi_gap / $stage_delay))}]
lappend ::eco_clock_nets {*}[eco_resize_chain axi_clk_balance axi_clk_balance_%d_net $axi_stages]

utl::info FLW 976 [format "Routed clock balance: top registers %+.1f ps by %d branch and gate chains; slices %.1f ps from the top's mean, %+d stages; axi_clk %.1f ps behind clk, %+d stages." \
    $total_shift [llength $delays] $slice_gap $slice_stages $axi_gap $axi_stages]
