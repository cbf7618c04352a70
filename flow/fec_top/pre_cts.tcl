source [file join [file dirname [file dirname [file normalize [info script]]]] pre_cts.tcl]

# SLICE CLOCK PINS
# The four slices get a clock branch of their own after the tree is built
# (slice_clocks.tcl), so the tree builder sees only the top's registers and
# fec_outer. Run T7's tree drove three slices from one leaf over up to 150 um
# of wire, and the slow edges at two of their pins added 35 ps inside them.
set ::fec_slice_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fec_slice"} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 951 "[$inst getName] has no clock net."
    }
    lappend ::fec_slice_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
if {[llength $::fec_slice_clocks] != 4} {
    utl::error FLW 952 "Expected four slice clock pins, found [llength $::fec_slice_clocks]."
}
utl::info FLW 953 "Took [llength $::fec_slice_clocks] slice clock pins off the tree."
