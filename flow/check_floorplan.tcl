set root [file dirname [file dirname [file normalize [info script]]]]
set levels {fec_slice fec_outer fec_top}
if {[info exists ::env(LEVELS)] && $::env(LEVELS) ne ""} {
    set levels $::env(LEVELS)
}
set stage 3_3_place_gp
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    set stage $::env(STAGE)
}
set build $root/build/flow
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
    set build [file normalize $::env(FLOW_BUILD)]
}

# Utilization is planned on the placed scan netlist. Tree and hold buffers add
# to it later, so a later stage only reports it.
set target_utilization 56.0
set utilization_tolerance 1.5
set judge_utilization [string match 3_* $stage]
set ratios {fec_slice 0.5 fec_outer 1.0 fec_top 1.5}
set slice_pin_span 64.0
set max_channel 12.0
set min_halo 2.0
# The specification allows 35% SLVT after every ECO round. The base revision
# keeps to 15%, so that the rounds for the raised clock have room to swap Vt.
set max_slvt 15.0
set misses 0

proc miss {level message} {
    global misses
    puts "FAIL $level: $message"
    incr misses
}

proc setting {level name} {
    global root
    set text [read [open $root/flow/$level/config.mk]]
    if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

proc limit {level key} {
    global root
    set text [read [open $root/signoff/$level.limits.toml]]
    regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value
    return $value
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box {block rect} {
    return [list [microns $block [$rect xMin]] [microns $block [$rect yMin]] \
        [microns $block [$rect xMax]] [microns $block [$rect yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Whether a net is the port's own or reaches it through buffers only, since
# placement buffers scan_en from its port.
proc buffered_from {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The edge of the die that a pin lies on, or "inside".
proc pin_edge {block bterm} {
    set die [box $block [$block getDieArea]]
    lassign $die dx0 dy0 dx1 dy1
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lassign [box $block $shape] x0 y0 x1 y1
            if {abs($x0 - $dx0) < 0.01} { return [list left [expr {($y0 + $y1) / 2}]] }
            if {abs($x1 - $dx1) < 0.01} { return [list right [expr {($y0 + $y1) / 2}]] }
            if {abs($y0 - $dy0) < 0.01} { return [list bottom [expr {($x0 + $x1) / 2}]] }
            if {abs($y1 - $dy1) < 0.01} { return [list top [expr {($x0 + $x1) / 2}]] }
        }
    }
    return [list inside 0]
}

# The side of an SRAM that holds its signal pins, from their placed shapes.
proc sram_pin_side {block inst} {
    lassign [box $block [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set rect [$iterm getBBox]
        set sum_x [expr {$sum_x + [microns $block [expr {([$rect xMin] + [$rect xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [microns $block [expr {([$rect yMin] + [$rect yMax]) / 2}]]}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$y < $y0 + 1.0} { return south }
    if {$y > $y1 - 1.0} { return north }
    if {$x < $x0 + 1.0} { return west }
    return east
}

foreach level $levels {
    set path $build/$level/results/asap7/$level/base/$stage.odb
    if {![file exists $path]} {
        miss $level "no database $path"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set die [box $block [$block getDieArea]]
    lassign $die dx0 dy0 dx1 dy1
    set core_rect [$block getCoreArea]
    set core_area [expr {[microns $block [$core_rect dx]] * [microns $block [$core_rect dy]]}]

    # UTILIZATION
    set area 0.0
    set macros {}
    set flops 0
    set scan_flops 0
    set open_enables 0
    set cells 0
    set slvt 0
    set enable_nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Fill and decap (CORE_SPACER) count as free area.
        if {[$master getType] eq "CORE_SPACER"} continue
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
        set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend macros $inst
        }
        if {[string match DFFHQN* [$master getName]]} {
            incr flops
        }
        if {[string match SDFH* [$master getName]]} {
            incr scan_flops
            set net [[$inst findITerm SE] getNet]
            if {![dict exists $enable_nets $net]} {
                dict set enable_nets $net [buffered_from $net scan_en]
            }
            if {![dict get $enable_nets $net]} {
                incr open_enables
            }
        }
    }
    set utilization [expr {100.0 * $area / $core_area}]
    if {$level ne "fec_top" && $judge_utilization && abs($utilization - $target_utilization) > $utilization_tolerance} {
        miss $level [format "utilization %.1f%%, planned %.0f%%" $utilization $target_utilization]
    }

    # VT MIX
    set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
    if {$slvt_share > $max_slvt} {
        miss $level [format "SLVT %.1f%% of %d cells, at most %.0f%%" $slvt_share $cells $max_slvt]
    }

    # OUTLINE
    set ratio [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
    set planned [dict get $ratios $level]
    if {abs($ratio / $planned - 1.0) > 0.01} {
        miss $level [format "outline %.2f x %.2f um, width to height %.3f, planned %.3f" \
            [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $ratio $planned]
    }

    # SCAN
    if {$flops > 0} {
        miss $level "$flops DFFHQN flops were not swapped for scan flops"
    }
    if {$scan_flops == 0} {
        miss $level "no scan flops"
    }
    if {$open_enables > 0} {
        miss $level "$open_enables scan flops without scan_en on SE"
    }

    # ROUTING LAYERS
    # The limit names the highest layer a signal may use; a level may stop
    # below it (fec_outer stops at M5 so that the top can cross it on M6).
    set top_layer [limit $level top_layer]
    set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
    set flow_layer [[$db getTech] findLayer [setting $level MAX_ROUTING_LAYER]]
    if {$flow_layer eq "NULL" || [$flow_layer getRoutingLevel] == 0} {
        miss $level "MAX_ROUTING_LAYER [setting $level MAX_ROUTING_LAYER] is no routing layer"
    } elseif {[$flow_layer getRoutingLevel] > $top_level} {
        miss $level "MAX_ROUTING_LAYER is [setting $level MAX_ROUTING_LAYER], above the limit $top_layer"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    miss $level "pin [$bterm getName] is above $top_layer"
                }
            }
        }
    }

    # PIN EDGES
    set rx_lowest 1e9
    set scan_highest -1e9
    set tx_lowest 1e9
    set east_scan_highest -1e9
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lassign [pin_edge $block $bterm] edge position
        switch -glob -- $level,$name {
            fec_slice,* {
                set planned top
                if {$edge eq "top" && $position > $dx0 + $slice_pin_span} {
                    miss $level "pin $name at x = $position um, beyond the west $slice_pin_span um"
                }
            }
            fec_outer,cw_* { set planned left }
            fec_outer,flip_* { set planned right }
            fec_outer,* { set planned bottom }
            fec_top,rx_* {
                set planned left
                set rx_lowest [expr {min($rx_lowest, $position)}]
            }
            fec_top,scan_in\\\[2\\\] - fec_top,scan_in\\\[3\\\] -
            fec_top,scan_out\\\[2\\\] - fec_top,scan_out\\\[3\\\] {
                set planned right
                set east_scan_highest [expr {max($east_scan_highest, $position)}]
            }
            fec_top,scan_* {
                set planned left
                set scan_highest [expr {max($scan_highest, $position)}]
            }
            fec_top,tx_* {
                set planned right
                set tx_lowest [expr {min($tx_lowest, $position)}]
            }
            fec_top,clk - fec_top,rst_n { set planned left }
            default { set planned top }
        }
        if {$edge ne $planned} {
            miss $level "pin $name on the $edge edge, planned $planned"
        }
    }
    if {$level eq "fec_top" && $scan_highest > $rx_lowest} {
        miss $level "scan pins reach above the lowest rx pin"
    }
    if {$level eq "fec_top" && $east_scan_highest > $tx_lowest} {
        miss $level "east scan pins reach above the lowest tx pin"
    }

    # SRAMS
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend srams $inst
        }
    }
    set facing_pairs 0
    foreach inst $srams {
        set name [$inst getName]
        set orient [$inst getOrient]
        set side [sram_pin_side $block $inst]
        if {$orient ni {R0 R180 MX MY}} {
            miss $level "SRAM $name is $orient, turned by 90 degrees"
            continue
        }
        if {$side ni {east west}} {
            miss $level "SRAM $name has its pins on the $side side, planned east or west"
            continue
        }
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            miss $level "SRAM $name has no halo"
            continue
        }
        foreach value [box $block $halo] {
            if {$value < $min_halo} {
                miss $level "SRAM $name has a halo of $value um, below $min_halo"
            }
        }
        lassign [box $block [$inst getBBox]] x0 y0 x1 y1
        lassign [box $block $halo] left bottom right top
        set keepout [list [expr {$x0 - $left + 0.01}] [expr {$y0 - $bottom + 0.01}] \
            [expr {$x1 + $right - 0.01}] [expr {$y1 + $top - 0.01}]]
        foreach row [$block getRows] {
            if {[overlaps $keepout [box $block [$row getBBox]]]} {
                miss $level "row [$row getName] runs into the keep-out of SRAM $name"
                break
            }
        }

        # The band in front of the pin edge must hold rows and no other macro.
        if {$side eq "east"} {
            set band [list [expr {$x1 + $right}] $y0 [expr {$x1 + $right + 4.0}] $y1]
        } else {
            set band [list [expr {$x0 - $left - 4.0}] $y0 [expr {$x0 - $left}] $y1]
        }
        set rows 0
        foreach row [$block getRows] {
            if {[overlaps $band [box $block [$row getBBox]]]} {
                incr rows
            }
        }
        if {$rows == 0} {
            miss $level "SRAM $name faces no logic rows on its $side side"
        }
        foreach other $srams {
            if {$other eq $inst} continue
            set other_box [box $block [$other getBBox]]
            if {[overlaps $band $other_box]} {
                miss $level "SRAM $name faces SRAM [$other getName] across its pin edge"
            }
            if {$side eq "east" && [sram_pin_side $block $other] eq "west"} {
                lassign $other_box ox0 oy0 ox1 oy1
                if {$ox0 > $x1 && $ox0 - $x1 < 24.0 && $oy0 < $y1 && $y0 < $oy1} {
                    incr facing_pairs
                }
            }
        }
    }
    if {$level eq "fec_slice"} {
        if {[llength $srams] != 5} {
            miss $level "[llength $srams] SRAMs, planned 5"
        } elseif {$facing_pairs != 2} {
            miss $level "$facing_pairs pairs of SRAMs face a shared strip, planned 2"
        }
    }

    # PARTITIONS
    if {$level eq "fec_top"} {
        set slices {}
        set outer ""
        foreach inst $macros {
            switch [[$inst getMaster] getName] {
                fec_slice { lappend slices $inst }
                fec_outer { set outer $inst }
            }
        }
        set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
        if {[llength $slices] != 4 || $outer eq ""} {
            miss $level "[llength $slices] slices and [expr {$outer eq "" ? 0 : 1}] outer partition, planned 4 and 1"
        } else {
            set previous ""
            set index 0
            foreach slice $slices {
                set orient [$slice getOrient]
                set planned [expr {$index < 2 ? "R0" : "MY"}]
                if {$orient ne $planned} {
                    miss $level "[$slice getName] is $orient, planned $planned"
                }
                lassign [box $block [$slice getBBox]] x0 y0 x1 y1
                if {$previous ne ""} {
                    lassign $previous px0 py0 px1 py1
                    set channel [expr {$x0 - $px1}]
                    if {$channel < 0 || $channel > $max_channel} {
                        miss $level [format "channel of %.2f um west of %s" $channel [$slice getName]]
                    }
                }
                set previous [list $x0 $y0 $x1 $y1]
                set slice_top $y1
                incr index
            }
            # The row of slices sits against the west, south and east edges
            # of the core, so those gaps are channels too.
            lassign [box $block $core_rect] cx0 cy0 cx1 cy1
            set edge_gaps [list west [expr {[lindex [box $block [[lindex $slices 0] getBBox]] 0] - $cx0}] \
                east [expr {$cx1 - [lindex [box $block [[lindex $slices end] getBBox]] 2]}]]
            foreach slice $slices {
                lappend edge_gaps "south of [$slice getName]" [expr {[lindex [box $block [$slice getBBox]] 1] - $cy0}]
            }
            foreach {where channel} $edge_gaps {
                if {$channel < 0 || $channel > $max_channel} {
                    miss $level [format "channel of %.2f um to the core edge, %s" $channel $where]
                }
            }

            lassign [box $block [$outer getBBox]] ox0 oy0 ox1 oy1
            set channel [expr {$oy0 - $slice_top}]
            if {$channel < 0 || $channel > $max_channel} {
                miss $level [format "channel of %.2f um between the slices and fec_outer" $channel]
            }
            set centre [expr {($dx0 + $dx1) / 2}]
            if {abs(($ox0 + $ox1) / 2 - $centre) > 1.0} {
                miss $level "fec_outer is not centred"
            }
        }
    }

    puts [format "%s: %s, utilization %.1f%%, outline %.2f x %.2f um, SLVT %.1f%% of %d cells, %d scan flops, %d SRAMs" \
        $level $stage $utilization [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $slvt_share $cells $scan_flops [llength $srams]]
    odb::dbDatabase_destroy $db
}

if {$misses > 0} {
    puts "check-floorplan: $misses misses"
    exit 1
}
puts "check-floorplan: every target met"
