# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the net here and go onto
# the nearest register leaf after the tree is built.
set ::fec_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::fec_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
utl::info FLW 931 "Took [llength $::fec_sram_clocks] SRAM clock pins off the tree."
