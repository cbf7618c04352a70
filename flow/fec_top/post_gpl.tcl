# AFTER GLOBAL PLACEMENT
# The scan chains are stitched by location, as at every level; then the
# placement blockage that kept global placement out of the middle channel
# between the slices (flow/fec_top/floorplan.tcl, FLW-1051) is removed, so
# that repair and the tree can legalize cells there. Exactly one such
# blockage is expected.
source [file join [file dirname [file dirname [file normalize [info script]]]] scan_stitch.tcl]

set block [ord::get_db_block]
set found {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    lappend found $blockage
}
if {[llength $found] != 1} {
    utl::error FLW 1052 "Expected one placement blockage over the middle channel, found [llength $found]."
}
set box [[lindex $found 0] getBBox]
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr inside
    }
}
odb::dbBlockage_destroy [lindex $found 0]
utl::info FLW 1053 "Placement blockage over the middle channel removed after global placement; $inside cells stand inside it."
