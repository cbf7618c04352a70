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
repair_timing_helper
detailed_placement
check_placement -verbose
