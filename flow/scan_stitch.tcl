# CHAIN SPECIFICATION
# SCAN_CHAINS lists one chain per clock as clock:head:tail. The head is an input
# port or an instance pin (instance/pin) that feeds the first flop, the tail
# the output port that the last flop drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(8.64 * $dbu)}]

proc scan_clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# SCAN FLOPS BY CLOCK
set chains_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_of [$inst findITerm CLK]]
    dict lappend chains_by_clock $clock $inst
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stitched 0
foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock head tail
    if {![dict exists $chains_by_clock $clock]} {
        utl::error FLW 921 "No scan flops on clock $clock."
    }
    set flops [dict get $chains_by_clock $clock]
    dict unset chains_by_clock $clock

    # HEAD
    if {[string first / $head] >= 0} {
        lassign [split $head /] head_inst head_pin
        set head_iterm [[$block findInst $head_inst] findITerm $head_pin]
        set old_net [$head_iterm getNet]
        $head_iterm disconnect
        set head_net [odb::dbNet_create $block "scan_head_$clock"]
        $head_iterm connect $head_net
        set head_x [lindex [$head_iterm getAvgXY] 1]
        set head_y [lindex [$head_iterm getAvgXY] 2]
    } else {
        set head_bterm [$block findBTerm $head]
        set old_net "NULL"
        set pin_box [[lindex [$head_bterm getBPins] 0] getBBox]
        set head_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set head_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        # The head port drives a buffer, since the first flop may stand right
        # beside it (fec_slice run R8 left scan_in on an SI pin).
        set head_buffer [odb::dbInst_create $block $buffer_master "scan_head_$clock"]
        [$head_buffer findITerm A] connect [$head_bterm getNet]
        set head_net [odb::dbNet_create $block "scan_head_net_$clock"]
        [$head_buffer findITerm Y] connect $head_net
        $head_buffer setLocation $head_x $head_y
        $head_buffer setPlacementStatus PLACED
    }

    # ORDER
    # Bands of 32 rows run away from the head, and the chain snakes through
    # them so that each link stays short. Flops behind one clock gate (one
    # clock net before the tree) stay together, since a link between two gated
    # branches sees their skew and needs hold buffers; the branches follow one
    # another in the snake order of their first flop.
    set core [$block getCoreArea]
    set from_top [expr {$head_y > ([$core yMin] + [$core yMax]) / 2}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$from_top} {
            set band [expr {([$core yMax] - $y) / $band_height}]
        } else {
            set band [expr {($y - [$core yMin]) / $band_height}]
        }
        lappend keyed [list $band $x $flop]
    }
    set snake {}
    set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    set leftward [expr {$head_x > ([$core xMin] + [$core xMax]) / 2}]
    foreach band $bands {
        set members [lsearch -all -inline -index 0 -integer $keyed $band]
        set members [lsort -integer -index 1 [expr {$leftward ? "-decreasing" : "-increasing"}] $members]
        foreach item $members {
            lappend snake [lindex $item 2]
        }
        set leftward [expr {!$leftward}]
    }
    set branches [dict create]
    foreach flop $snake {
        dict lappend branches [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ordered {}
    dict for {branch members} $branches {
        lappend ordered {*}$members
    }
    utl::info FLW 924 "Scan chain on $clock: [dict size $branches] clock branches."

    # DIRECTION
    # The last flop drives the tail port, which func mode times at the line
    # period, while the head link carries data only in shift. The chain is
    # turned round when that brings its last flop nearer the tail port (run T7
    # ended the top's line chain 345 um from scan_out[4]).
    set tail_box [[lindex [[$block findBTerm $tail] getBPins] 0] getBBox]
    set tail_x [expr {([$tail_box xMin] + [$tail_box xMax]) / 2}]
    set tail_y [expr {([$tail_box yMin] + [$tail_box yMax]) / 2}]
    lassign [[lindex $ordered 0] getLocation] first_x first_y
    lassign [[lindex $ordered end] getLocation] last_x last_y
    if {abs($first_x - $tail_x) + abs($first_y - $tail_y) < abs($last_x - $tail_x) + abs($last_y - $tail_y)} {
        set ordered [lreverse $ordered]
        utl::info FLW 925 "Scan chain on $clock turned round to end near $tail."
    }

    # LINKS
    set previous $head_net
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }

    # TAIL
    # The tail port keeps its own net, so a buffer joins it to the last QN. A
    # tie cell or the old head pin that drove the port is taken off first.
    set tail_net [[$block findBTerm $tail] getNet]
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set last [lindex $ordered end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_tail_$clock"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL" && $old_net ne $tail_net && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    utl::info FLW 922 "Scan chain on $clock: [llength $ordered] flops from $head to $tail."
    incr stitched [llength $ordered]
}

# DANGLING BUFFERS
# A net from a head pin to a tail port that placement had buffered loses both
# ends here; its buffers go.
set ::fec_dangling_fill 0
source [file join [file dirname [info script]] dangling_buffers.tcl]

if {[dict size $chains_by_clock]} {
    utl::error FLW 923 "Scan flops left off every chain: [dict keys $chains_by_clock]."
}
