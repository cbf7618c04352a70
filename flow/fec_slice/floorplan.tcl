# SRAM PLACEMENT
# SRAMs are never turned, since the fins and gates of a FinFET process run one
# way across the die. Unturned, the 84 um pin edge runs north to south, on the
# west side in MX and on the east side in R180. Both put the read data pins at
# the north end of the edge, nearest the engine. Four SRAMs stand along the
# south edge in two pairs, each facing a shared logic strip that runs north
# into the engine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.270
set site_width 0.054

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 5} {
    utl::error FLW 911 "Expected 5 SRAMs, found [llength $srams]."
}

set sram_width 16.72
set sram_height 84.0        ;# pin edge
set back_gap 1.08           ;# between the backs of the two pairs
set halo 2.16

# The two strips share what the four SRAMs and the back gap leave.
set strip [expr {($core_right - $core_left - 4 * $sram_width - $back_gap) / 2.0}]
set strip [expr {floor($strip / $site_width) * $site_width}]

# West to east: pins east, strip, pins west, back to back, pins east, strip,
# pins west. The last one stands flush with the east edge of the core.
set lefts [list $core_left \
    [expr {$core_left + $sram_width + $strip}] \
    [expr {$core_left + 2 * $sram_width + $strip + $back_gap}] \
    [expr {$core_right - $sram_width}]]
foreach inst [lrange $srams 0 3] orient {R180 MX R180 MX} x $lefts {
    set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
    $inst setPlacementStatus FIRM
}

# The fifth stands in the north-east corner with its pins facing the engine.
# Above the pairs it would crowd the mouths of the strips, where every SRAM
# signal turns into the engine.
set x [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width}]
set y [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / $row_height) * $row_height}]
set fifth [lindex $srams 4]
place_macro -macro_name [$fifth getName] -location [list $x $y] -orientation MX
$fifth setPlacementStatus FIRM

# KEEP-OUTS
# Every SRAM gets a halo, and the tapcell step cuts the rows inside it.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $srams {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
