# BUMP ARRAY
# The device's bumps stand in rows 50 um apart, 50 um apart along a row with
# the rails alternating, and the phase turns from one row to the next. Each
# bump sits on a 16 um pad, and every M9 strap of its rail under the pad is fed
# at three points.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch 50.0
set pad_half 8.0

# M9 STRAPS
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "bump_sources: no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength [dict get $straps $net_name]]} {
        error "bump_sources: no M9 strap on $net_name"
    }
}

# FEED POINTS
set lines {}
lappend lines "# Written by flow/bump_sources.tcl from the top's power grid. Do not edit."
lappend lines "\[power\]"
set bumps [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
    set points {}
    set row 0
    for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        set column 0
        for {set x [expr {$bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
            set rail [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            incr column
            if {$rail ne $net_name} continue
            set fed 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap strap_x strap_bottom strap_top
                if {abs($strap_x - $x) > $pad_half} continue
                foreach offset {-6.0 0.0 6.0} {
                    set point_y [expr {$y + $offset}]
                    if {$point_y < $strap_bottom || $point_y > $strap_top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    set fed 1
                }
            }
            if {!$fed} {
                error "bump_sources: the $net_name bump at $x $y covers no strap of its rail"
            }
            dict incr bumps $net_name
        }
        incr row
    }
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
set out [open $::env(BUMP_TOML) w]
puts $out [join $lines "\n"]
close $out
puts "bump_sources: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps"
