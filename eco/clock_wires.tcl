# CLOCK WIRE REPEATERS ON THE ROUTED DATABASE
# The specification limits clock slew to 60 ps at the typical corner. On run
# T16 of the top, the leaf of the funnel's fourth gated block (clkbuf_3_0_0
# of g_block[3].block_clk) reached four registers 131 um west of its buffer,
# at 252.9 ps at TT. The tree step splits leaves wider than 60 um
# (flow/fec_top/clock_procs.tcl), but passes over a leaf that also drives one
# of the tree builder's dummy loads, as this one does (clkload264).
# Sourced by eco/base_fix.tcl with the extracted parasitics loaded, ahead of
# the clock balance, which then measures the repeated wires. The check is the
# sign-off's: register clock pins. The ECO has the slow and fast corners
# only, and one set of RC rules serves every corner, so a slew that comes
# from the wire reads at slow within a few ps of typical (258.5 ps against
# 252.9 ps at held[0] of that leaf), while a slew that comes from the cell
# reads higher at slow. On T16 the register pins over 60 ps at slow were the
# twelve that sign-off found over 60 ps at TT. The level sets the limit at
# slow in ECO_CLOCK_SLEW. On each clock net with register clock pins over it,
# the far ones (at least half as far from the driver as the farthest) move
# to a chain of repeaters on the straight line from the driver to their
# centre: one for each 50 um of that distance less one, and at least one.
# The nearer pins over the limit stay, and gain from the lighter net.
proc eco_clock_pin_slew {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        utl::error FLW 1054 "Clock pin $name is not found in the timing graph."
    }
    return [list $pin [get_property $pin slew_max]]
}

proc eco_clock_wires {limit_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spacing_um 50.0
    set plans {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set driver_master [[$driver getInst] getMaster]
        if {![string match BUF* [$driver_master getName]] && ![string match INV* [$driver_master getName]]} continue
        set over {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            set sink_master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "CLK" || !([string match SDF* $sink_master] || [string match DFF* $sink_master])} continue
            lassign [eco_clock_pin_slew $iterm] pin slew
            if {$slew > $limit_ps} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend over [list $pin $x $y $slew $iterm]
            }
        }
        if {![llength $over]} continue
        lappend plans [list $net $driver $over]
    }
    set repeaters 0
    foreach plan $plans {
        lassign $plan net driver over
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} {
            set master BUFx12_ASAP7_75t_L
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        if {!$found} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
        }
        set worst 0.0
        set farthest 0.0
        foreach item $over {
            set worst [expr {max($worst, [lindex $item 3])}]
            set farthest [expr {max($farthest, abs([lindex $item 1] - $driver_x) + abs([lindex $item 2] - $driver_y))}]
        }
        set all_over [llength $over]
        set over [lmap item $over {
            if {abs([lindex $item 1] - $driver_x) + abs([lindex $item 2] - $driver_y) < $farthest / 2.0} continue
            set item
        }]
        set sum_x 0.0
        set sum_y 0.0
        foreach item $over {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set centre_x [expr {$sum_x / [llength $over]}]
        set centre_y [expr {$sum_y / [llength $over]}]
        set distance_um [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
        set count [expr {max(1, int(ceil($distance_um / $spacing_um)) - 1)}]
        # The repeater nearest the pins goes in first and takes them; each
        # one before it then takes the input of the one after it.
        set loads [lmap item $over {lindex $item 0}]
        set first_iterm [lindex $over 0 4]
        for {set index $count} {$index >= 1} {incr index -1} {
            set fraction [expr {double($index) / ($count + 1)}]
            set x_um [expr {($driver_x + $fraction * ($centre_x - $driver_x)) / double($dbu)}]
            set y_um [expr {($driver_y + $fraction * ($centre_y - $driver_y)) / double($dbu)}]
            insert_buffer -buffer_cell $master -load_pins $loads -location [list $x_um $y_um] \
                -buffer_name eco_clkrep_ -net_name eco_clkrep_net_
            # The new repeater drives the first load's net now.
            set repeater ""
            foreach member [[$first_iterm getNet] getITerms] {
                if {[$member isOutputSignal]} {
                    set repeater [$member getInst]
                }
            }
            if {$repeater eq "" || ![string match eco_clkrep_* [$repeater getName]]} {
                utl::error FLW 1055 "No repeater drives [[$first_iterm getInst] getName] after its insertion."
            }
            [[$repeater findITerm Y] getNet] setSigType CLOCK
            set first_iterm [$repeater findITerm A]
            set loads [list [lindex [eco_clock_pin_slew $first_iterm] 0]]
            incr repeaters
        }
        utl::info FLW 1057 [format "Clock net %s: %d register pins over %.0f ps at slow (worst %.1f ps); the %d farthest, centred %.1f um from %s, moved behind %d repeaters of %s." \
            [$net getName] $all_over $limit_ps $worst [llength $over] $distance_um [[$driver getInst] getName] $count $master]
    }
    utl::info FLW 1058 "[llength $plans] clock nets over $limit_ps ps at slow got $repeaters repeaters."
    return $repeaters
}
