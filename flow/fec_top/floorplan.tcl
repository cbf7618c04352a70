# PARTITIONS
# The four slices stand in a row along the south edge from the west corner of
# the core, so no sliver of rows is left outside them, with 12 um channels. The
# east two are mirrored, so every slice keeps its pins on the 64 um of its
# north edge away from the centre line, and the top's logic that serves them
# spreads along the band. With slices 0 and 3 turned to bring their pins
# towards the centre, global routing after detailed placement overflowed
# 9,310 times after five rounds against 7,503 and needed 25 rounds against 22
# to clear, for 5% less wire (run T7's netlist, cells allowed below fec_outer
# in both). fec_outer is centred above the slices, with the top's own logic
# on either side of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height 0.270
set site_width 0.054
set channel 12.0

set slices {}
set outer ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fec_slice { lappend slices $inst }
        fec_outer { set outer $inst }
    }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4 || $outer eq ""} {
    utl::error FLW 921 "Expected 4 fec_slice and 1 fec_outer instances."
}

# TRACK ALIGNMENT
# A partition's pins lie on its own M4, M5 and M6 tracks, so each partition is
# placed where those tracks fall on the top's: x on the 48 nm M5 pitch (offset
# by half a pitch when mirrored) and on the site grid, and y on 192 nm, the
# common pitch of M4 and M6. Each position is taken at or before the planned
# one, so no channel grows.
set m5_pitch 48
set site 54
proc aligned_x {x mirrored} {
    upvar dbu dbu m5_pitch m5_pitch site site
    set target [expr {int(round($x * $dbu))}]
    set residue [expr {$mirrored ? $m5_pitch / 2 : 0}]
    for {set candidate [expr {($target / $site) * $site}]} {$candidate > 0} {incr candidate -$site} {
        if {$candidate % $m5_pitch == $residue} {
            return [expr {$candidate / double($dbu)}]
        }
    }
    utl::error FLW 922 "No aligned position at or before $x um."
}
proc aligned_y {y} {
    upvar dbu dbu
    return [expr {(int(round($y * $dbu)) / 192) * 192 / double($dbu)}]
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set x [expr {$core_left + 0.432}]
set y [aligned_y [expr {$core_bottom + 0.192}]]
foreach slice $slices orient {R0 R0 MY MY} {
    set x [aligned_x $x [expr {$orient eq "MY"}]]
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orient -exact
    $slice setPlacementStatus FIRM
    set x [expr {$x + $slice_width + $channel}]
}

# fec_outer stands 12 um above the slices, centred. Nothing is placed in the
# channel below it or in the strip above it, which carry the east-west wires
# past it together with M6 over it. Global routing after detailed placement
# overflowed 7,503 times after five rounds with cells there (run T7's
# netlist) and 666 times without (run T8).
set slice_top [expr {[[[lindex $slices 0] getBBox] yMax] / double($dbu)}]
set outer_width [expr {[[$outer getMaster] getWidth] / double($dbu)}]
set x [aligned_x [expr {($core_left + $core_right - $outer_width) / 2.0}] 0]
set y [aligned_y [expr {$slice_top + $channel}]]
place_macro -macro_name [$outer getName] -location [list $x $y] -orientation R0 -exact
$outer setPlacementStatus FIRM

# ROUTING CHANNELS
# The rows are cut there rather than blocked, since the tap and edge cells
# that come next follow the rows and a blockage would leave them inside it.
proc cut_rows_across {block x_min y_min x_max y_max} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
        if {[$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set sites [$row getSiteCount]
        lassign [$row getOrigin] origin_x origin_y
        set west_sites [expr {max(0, ($x_min - $origin_x) / $spacing)}]
        set east_first [expr {min($sites, ($x_max - $origin_x + $spacing - 1) / $spacing)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
        }
        if {$east_first < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $spacing}] $origin_y \
                $orient HORIZONTAL [expr {$sites - $east_first}] $spacing
        }
    }
}
set outer_box [$outer getBBox]
cut_rows_across $block [$outer_box xMin] [expr {round($slice_top * $dbu)}] [$outer_box xMax] [$outer_box yMin]
cut_rows_across $block [$outer_box xMin] [$outer_box yMax] [$outer_box xMax] [$core yMax]
# The middle channel between the slices opens only into the channel below
# fec_outer. On run T14 the placer put 380 cells there, 21 flops and 14
# clock buffers among them, and the clock net that fed them detoured round
# the crowded mouth (1,029 ps of slew, -355.6 ps of hold behind it). On run
# T15, with the channel's rows cut, slew repair's wire buffers fell there
# beyond the legalizer's reach (DPL-0036). The channel keeps its rows and
# gets a placement blockage for global placement alone, which
# flow/fec_top/post_gpl.tcl removes, so that later repair can still
# legalize a buffer in it.
set channel_blockage [odb::dbBlockage_create $block \
    [[[lindex $slices 1] getBBox] xMax] [$core yMin] \
    [[[lindex $slices 2] getBBox] xMin] [expr {round($slice_top * $dbu)}]]
utl::info FLW 1051 "Placement blockage over the middle channel for global placement: [[$channel_blockage getBBox] xMin] [[$channel_blockage getBBox] yMin] [[$channel_blockage getBBox] xMax] [[$channel_blockage getBBox] yMax] (DBU)."
