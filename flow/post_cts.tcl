# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the nearest tree buffer that drives register
# clock pins, so that it is clocked with the registers around it. Leaves behind
# a clock gate are passed over.
set block [ord::get_db_block]
proc ungated_from {inst port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable]} continue
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks && [ungated_from $inst clk]} {
        lappend leaves $inst
    }
}
if {[llength $::fec_sram_clocks] && ![llength $leaves]} {
    utl::error FLW 932 "No register leaf of the clock tree to hang the SRAMs on."
}
foreach entry $::fec_sram_clocks {
    lassign $entry name net_name
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_net [[$best findITerm Y] getNet]
    $pin connect $leaf_net
    utl::info FLW 933 "SRAM $name clocked from [$leaf_net getName], [expr {$best_distance / 1000.0}] um away."
}

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the SDC is read again with
# propagated clocks before repair.
set ::clock_tree_built 1
source $::env(FEC_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
# At the top, the line clock's registers are clocked late by the partitions'
# insertion delay, which the tree builder matches. The AXI clock has no
# partition, so a chain of buffers at its port delays its whole tree by the
# difference of the mean arrivals at the slow corner, and crossings between
# the two clocks stay synchronous.
if {[info exists ::env(FEC_BALANCE_CLOCK)]} {
    lassign [split $::env(FEC_BALANCE_CLOCK) :] late_clock reference_clock
    set gap [expr {[mean_clock_arrival $reference_clock slow] - [mean_clock_arrival $late_clock slow]}]
    set stage_delay 17.0
    set stages [expr {int(round($gap / $stage_delay))}]
    set port [$block findBTerm $late_clock]
    set port_net [$port getNet]
    set loads [lsearch -all -inline -not -exact [$port_net getITerms] {}]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set driver_net $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master "${late_clock}_balance_$stage"]
        [$buffer findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block "${late_clock}_balance_$stage"]
        $driver_net setSigType CLOCK
        [$buffer findITerm Y] connect $driver_net
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver_net
    }
    detailed_placement
    estimate_parasitics -placement
    set after [expr {[mean_clock_arrival $reference_clock slow] - [mean_clock_arrival $late_clock slow]}]
    utl::info FLW 934 [format "%s delayed by %d buffers: %.1f ps behind %s before, %.1f ps after." \
        $late_clock $stages $gap $reference_clock $after]
}

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
