source $::env(SCRIPTS_DIR)/util.tcl

# INPUTS
# The ECO stage's first pass (eco/base_fix.tcl) leaves 5_4_eco.odb and its
# extraction. This pass repairs what that extraction still shows, since the
# first pass judged the nets that it changed on global-route estimates. It
# runs as two sessions, ECO_POST_ROUND a (repeaters) and b (setup and hold),
# and each times the other's routed wires. Each session writes its database
# before it extracts, because extract_parasitics drops the router's wire
# patches: run T16e4b, extracted in one session between its rounds and
# written after, failed sign-off's routing check on 20,000 minimum-area and
# corner-spacing markers.
set post_round $::env(ECO_POST_ROUND)
if {$post_round eq "a"} {
    set database $::env(RESULTS_DIR)/5_4_eco.odb
    set spef $::env(OBJECTS_DIR)/eco_after.spef
} elseif {$post_round eq "b"} {
    set database $::env(RESULTS_DIR)/5_5_eco_post_a.odb
    set spef $::env(OBJECTS_DIR)/eco_post_a.spef
} else {
    utl::error FLW 1078 "ECO_POST_ROUND must be a or b, not $post_round."
}
foreach path [list $database $spef $::env(RESULTS_DIR)/5_route.sdc] {
    if {![file exists $path]} {
        utl::error FLW 1060 "Post-route ECO input $path is missing."
    }
}
foreach name {RCX_RULES FILL_CELLS DONT_USE_CELLS CELL_PAD_IN_SITES_DETAIL_PLACEMENT MAX_REPAIR_ANTENNAS_ITER_DRT
              ECO_POST_CLOCK_SLEW ECO_POST_SLEW_MARGIN ECO_POST_SETUP_MARGIN ECO_POST_HOLD_MARGIN
              ECO_POST_PARTITION_HOLD_MARGIN_FAST ECO_POST_PARTITION_HOLD_MARGIN_SLOW TYPICAL_LIB_FILES
              ECO_POST_BOUNDARY_SKEW ECO_POST_BOUNDARY_EARLY ECO_POST_EARLY_SETUP_ROOM ECO_POST_CLOCK_EDGE
              FEC_SLICE_VIEWS FEC_OUTER_VIEWS} {
    if {![env_var_exists_and_non_empty $name]} {
        utl::error FLW 1061 "Post-route ECO needs $name."
    }
}
if {$post_round eq "a"} {
    file delete $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_5_eco_post_a.odb $::env(RESULTS_DIR)/5_5_eco_post.odb
}

# DATABASE AND CORNERS
# The typical corner joins the flow's two, since sign-off judges clock slew
# there: on run T16e4a, repeaters placed for 50 ps at slow left seven
# registers at 67 ps at TT.
define_corners slow fast typical
foreach corner {slow fast typical} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $database
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc post_parasitics {spef} {
    foreach corner {slow fast typical} {
        read_spef -corner $corner $spef
    }
}
post_parasitics $spef

# FIGURES
proc post_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes slow -digits 2 -no_line_splits -violators -max_count 1000000
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
            utl::error FLW 1062 "Slew report line not understood: $line"
        }
        lappend pins [list $pin $limit $slew]
    }
    return $pins
}

proc post_figures {label} {
    set figures [dict create \
        slew_violations [llength [post_slew_violators]] \
        hold_fast_ps [sta::worst_slack -min -scene fast] \
        hold_slow_ps [sta::worst_slack -min -scene slow] \
        setup_slow_ps [sta::worst_slack -max -scene slow]]
    utl::info FLW 1063 [format "%s: %d slew violations at slow; hold at fast %.2f ps, at slow %.2f ps; setup at slow %.2f ps." \
        $label [dict get $figures slew_violations] [dict get $figures hold_fast_ps] \
        [dict get $figures hold_slow_ps] [dict get $figures setup_slow_ps]]
    return $figures
}

# The pass is judged against the figures before round a.
set before_file $::env(RESULTS_DIR)/eco_post_before.txt
if {$post_round eq "a"} {
    set before [post_figures "Before the post-route pass"]
    set out [open $before_file w]
    puts $out $before
    close $out
} else {
    post_figures "Before round b"
    set in [open $before_file]
    set before [string trim [read $in]]
    close $in
}

# CELLS AND CONNECTIONS BEFORE
remove_fillers
proc post_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc post_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc post_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [post_net_pins $net]
    }
    return $pins
}
set start_cells [post_cells]
set reconnected {}

# ROUTING OF A ROUND
# Every signal wire is held off its net while a round edits the netlist, as
# in the first pass, and only the nets whose pins changed, or whose cells
# changed or moved, lose theirs. Cells that the round did not add or change
# are locked around the legalizer.
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
source $::env(FASTROUTE_TCL)

proc post_begin_round {} {
    set block [ord::get_db_block]
    set ::round_cells [post_cells]
    set ::round_pins [post_pins]
    set ::held_wires [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            dict set ::held_wires [$net getName] $wire
        }
    }
    log_cmd global_route -start_incremental
}

proc post_end_round {label} {
    set block [ord::get_db_block]
    set locked {}
    set fresh {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::round_cells $name]} {
            lappend fresh [get_cells $name]
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $::round_cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    if {[llength $fresh]} {
        set_placement_padding -instances $fresh -left 1 -right 1
    }
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed_insts [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::round_cells $name] ||
            [dict get $::round_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            dict set changed_insts $name 1
        }
    }
    set changed_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::round_pins $name] || [dict get $::round_pins $name] ne [post_net_pins $net]} {
            dict set changed_nets $name 1
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                dict set changed_nets $name 1
                break
            }
        }
    }
    utl::info FLW 1073 "Round $label: [dict size $changed_insts] cells added or changed, [dict size $changed_nets] nets to reroute."

    log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_post_$label.rpt
    dict for {name wire} $::held_wires {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $changed_nets $name]} {
            odb::dbWire_destroy $wire
            continue
        }
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 1074 "$name got a wire while its own was held."
        }
        $wire attach $net
    }
    set violations 0
    if {[dict size $changed_nets]} {
        set arguments [concat $::route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_post_$label.rpt -verbose 1]]
        # The router can stop with DRT-1231 (a pin without an access point) at
        # a cell that the round did not touch, as in the first pass (run R8 of
        # fec_slice) and on T16e5's round a at a mask register's SI pin. Every
        # net of the cells that it names loses its wires and gets new guides,
        # and routing starts again, up to three times.
        set cleared {}
        for {set attempt 1} {1} {incr attempt} {
            if {![catch {detailed_route {*}$arguments} message]} {
                break
            }
            set in [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
            set text [read $in]
            close $in
            set fresh {}
            foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
                if {$pin ni $cleared && $pin ni $fresh} {
                    lappend fresh $pin
                }
            }
            if {$attempt > 3 || ![llength $fresh]} {
                utl::error FLW 1115 "Detailed routing of round $label stopped ($message) after $attempt attempts; pins without access: [concat $cleared $fresh]."
            }
            global_route -start_incremental
            foreach pin $fresh {
                lappend cleared $pin
                set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                if {$inst eq "NULL"} {
                    utl::error FLW 1116 "DRT-1231 names $pin, whose cell is not in the database."
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                    foreach member [$net getITerms] {
                        $member disconnect
                        $member connect $net
                    }
                }
            }
            global_route -end_incremental
            utl::warn FLW 1117 "Detailed routing of round $label stopped ($message); wires of the cells at [join $fresh {, }] removed, routing again."
        }
        set antenna_rounds 0
        while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            detailed_route {*}$arguments
            incr antenna_rounds
        }
        set violations [drt::detailed_route_num_drvs]
    }
    if {![design_is_routed]} {
        utl::error FLW 1075 "Nets are left unrouted after round $label of the post-route pass."
    }
    return $violations
}

if {$post_round eq "a"} {
    # ROUND A: REPEATERS
    post_begin_round

    # REPEATER PLACES
    # A repeater that falls on a partition is moved just outside it, since the
    # legalizer searches only a few microns around the point that it is given.
    set ::post_blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend ::post_blocks [$inst getBBox]
        }
    }
    proc post_free_point {x y} {
        set step [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
        foreach box $::post_blocks {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] \
                           [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
                           [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] \
                           [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
        return [list $x $y]
    }

    # Chains of repeaters from a driver towards a group of its load pins, one
    # every spacing_um along the straight line to their centre, at least one.
    # The repeater nearest the pins goes in first and takes them. Each one
    # before it then takes the input of the one after it. With at_centre, the
    # last repeater stands at the pins' centre rather than a step short of it.
    proc post_repeat {driver_x driver_y loads spacing_um master prefix {at_centre 0}} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign $load pin x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $loads]}]
        set centre_y [expr {$sum_y / [llength $loads]}]
        set distance_um [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
        set count [expr {max(1, int(ceil($distance_um / $spacing_um)) - 1)}]
        set pins [lmap load $loads {lindex $load 0}]
        for {set index $count} {$index >= 1} {incr index -1} {
            set fraction [expr {double($index) / ($at_centre ? $count : $count + 1)}]
            lassign [post_free_point [expr {round($driver_x + $fraction * ($centre_x - $driver_x))}] \
                         [expr {round($driver_y + $fraction * ($centre_y - $driver_y))}]] x y
            set repeater [insert_buffer -buffer_cell $master -load_pins $pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${prefix}_ -net_name ${prefix}_net_]
            if {![string match ${prefix}_* [get_full_name $repeater]]} {
                utl::error FLW 1064 "Repeater towards [get_full_name [lindex $pins 0]] not inserted."
            }
            set pins [list [get_pins [get_full_name $repeater]/A]]
        }
        return [list $count $distance_um]
    }

    proc post_location {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        return [list $x $y]
    }

    # CLOCK EDGES AT THE PARTITION PORTS
    # A register of the top on a path to or from a partition pin is held
    # within ECO_POST_BOUNDARY_SKEW ps of the registers behind that pin, whose
    # arrival is the pin's arrival plus their latency in the partition's own
    # run (flow/port_latency.tcl). On run T16e4 the tx framer's row registers,
    # the statistics counters and part of the tx framer's data registers stood
    # 50 to 67 ps after the slices' port registers, all behind one BUFx8 that
    # drove eight leaves over 34.5 fF with a 67 ps edge.
    # First the clock buffer with the slowest edge over ECO_POST_CLOCK_EDGE ps
    # ahead of each late register goes up one size, unless a boundary register
    # behind it is early. On T16e4 that gave 16 ps, since most of the delay is
    # the wire to the far leaves. Then the clock buffer ahead of the most late
    # registers takes its input from the net ahead of its driver, which saves
    # the driver's stage, where no boundary register behind it ends up more
    # than ECO_POST_BOUNDARY_SKEW ps early.
    # Both corners are judged, each against the partitions' port latencies of
    # its own corner (flow/port_latency.tcl, one session a corner). C5 judged
    # slow only: it sized the leaf buffer ahead of the statistics counters for
    # registers that were late at slow, and those counters then read 55.6 ps
    # early at fast against u_slice2's statistics registers in flat timing.
    # A register that stands more than ECO_POST_BOUNDARY_SKEW ps early at
    # either corner gets clock delay buffers in front of it, last.
    source /opt/signoff/sdc.tcl
    set post_corners {slow fast}
    proc post_arrival {pin {corner slow}} {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk $corner]} {
            return ""
        }
        return [sta::time_sta_ui [dict get $times clk $corner]]
    }
    set partition_clocks [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set level [$master getName]
        set views $::env([dict get {fec_slice FEC_SLICE_VIEWS fec_outer FEC_OUTER_VIEWS} $level])
        foreach corner $post_corners {
            if {[dict exists $partition_clocks $level $corner]} continue
            set in [open $views/${level}_$corner.latency]
            set words [split [string trim [read $in]]]
            close $in
            if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
                utl::error FLW 1100 "Cannot read $views/${level}_$corner.latency."
            }
            set ports [dict create]
            set in [open $views/${level}_$corner.ports]
            foreach line [split [string trim [read $in]] \n] {
                if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                    utl::error FLW 1109 "Cannot read the line '$line' of $views/${level}_$corner.ports."
                }
                dict set ports {*}$line
            }
            close $in
            dict set partition_clocks $level $corner [list [lindex $words 1] $ports]
        }
        foreach corner $post_corners {
            set arrival [post_arrival [get_pins [$inst getName]/clk] $corner]
            if {$arrival eq ""} {
                utl::error FLW 1101 "No $corner arrival of clk at [$inst getName]/clk."
            }
            dict set partition_arrivals [$inst getName] $corner $arrival
        }
    }

    # Each boundary register with the arrivals, at each corner, of the
    # partition registers that it talks to. The top's paths between a
    # partition pin and its registers are wire, repeaters and inverters, so
    # they are traced through single-input cells.
    proc post_register_ends {iterm forward} {
        set found {}
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return $found
        }
        foreach term [$net getITerms] {
            if {$term eq $iterm || [$term isOutputSignal] != !$forward} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set name [$master getName]
            if {[string match SDF* $name] || [string match DFF* $name]} {
                lappend found [$inst getName]
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                foreach next [$inst getITerms] {
                    if {[$next isOutputSignal] == $forward && [$next getSigType] ni {POWER GROUND}} {
                        lappend found {*}[post_register_ends $next $forward]
                    }
                }
            }
        }
        return $found
    }
    set boundary [dict create]
    dict for {instance corner_arrivals} $partition_arrivals {
        set inst [$block findInst $instance]
        set level [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set port [[$iterm getMTerm] getName]
            if {$port in {clk scan_en} || [string match scan_* $port]} continue
            set regs [post_register_ends $iterm [$iterm isOutputSignal]]
            foreach corner $post_corners {
                lassign [dict get $partition_clocks $level $corner] mean ports
                set latency [expr {[dict exists $ports $port] ? [dict get $ports $port] : $mean}]
                set partner [expr {[dict get $corner_arrivals $corner] + $latency}]
                foreach reg $regs {
                    dict update boundary $reg entry {
                        dict lappend entry $corner $partner
                    }
                }
            }
        }
    }
    utl::info FLW 1108 "[dict size $boundary] registers of the top talk to partition pins."

    # The earliest and latest offset of a register against its partners, at
    # each corner: {corner {earliest latest}}.
    proc post_offsets {reg partners corners} {
        set found {}
        foreach corner $corners {
            set arrival [post_arrival [get_pins $reg/CLK] $corner]
            if {$arrival eq ""} {
                return ""
            }
            set times [dict get $partners $corner]
            dict set found $corner [list [expr {$arrival - [tcl::mathfunc::max {*}$times]}] \
                                        [expr {$arrival - [tcl::mathfunc::min {*}$times]}]]
        }
        return $found
    }
    proc post_worst_late {offsets} {
        return [tcl::mathfunc::max {*}[lmap {corner pair} $offsets {lindex $pair 1}]]
    }
    proc post_worst_early {offsets} {
        return [tcl::mathfunc::min {*}[lmap {corner pair} $offsets {lindex $pair 0}]]
    }

    proc post_clock_buffers {inst_name} {
        set block [ord::get_db_block]
        set iterm [[$block findInst $inst_name] findITerm CLK]
        set buffers {}
        while {[llength $buffers] < 64} {
            set net [$iterm getNet]
            if {$net eq "NULL"} break
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver $term
                }
            }
            if {$driver eq ""} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match BUF* $master]} {
                lappend buffers [$cell getName]
                set iterm [$cell findITerm A]
            } elseif {[string match ICG* $master]} {
                set iterm [$cell findITerm CLK]
            } else {
                break
            }
        }
        return $buffers
    }
    set upsizes {BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx8
                 BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}
    set paths [dict create]
    dict for {reg partners} $boundary {
        dict set paths $reg [post_clock_buffers $reg]
    }
    set skew_limit $::env(ECO_POST_BOUNDARY_SKEW)
    set edge_resized 0
    set sized [dict create]
    for {set step 1} {$step <= 3} {incr step} {
        sta::worst_slack_cmd max
        set offsets [dict create]
        set late {}
        set early_below [dict create]
        dict for {reg partners} $boundary {
            set found [post_offsets $reg $partners $post_corners]
            if {$found eq ""} continue
            dict set offsets $reg $found
            if {[post_worst_late $found] > $skew_limit} {
                lappend late $reg
            }
            if {[post_worst_early $found] < -$skew_limit + 15.0} {
                foreach buffer [dict get $paths $reg] {
                    dict set early_below $buffer $reg
                }
            }
        }
        set chosen [dict create]
        set worst_reg ""
        set worst_offset -1e9
        foreach reg $late {
            set offset [post_worst_late [dict get $offsets $reg]]
            if {$offset > $worst_offset} {
                set worst_reg $reg
                set worst_offset $offset
            }
            set slowest ""
            set slowest_slew $::env(ECO_POST_CLOCK_EDGE)
            foreach buffer [dict get $paths $reg] {
                if {[dict exists $early_below $buffer] || [dict exists $sized $buffer]} continue
                set slew [get_property [get_pins $buffer/Y] slew_max]
                if {$slew > $slowest_slew} {
                    set slowest $buffer
                    set slowest_slew $slew
                }
            }
            if {$slowest eq ""} {
                utl::warn FLW 1102 [format "Boundary register %s stands %.1f ps late with no clock edge over %s ps ahead of it but those of early registers." \
                    $reg $offset $::env(ECO_POST_CLOCK_EDGE)]
                continue
            }
            dict lappend chosen $slowest $reg
        }
        if {$worst_reg ne ""} {
            utl::info FLW 1103 [format "Latest boundary register %s, %.1f ps after the partition register that it talks to." $worst_reg $worst_offset]
        }
        utl::info FLW 1104 [format "Clock edges, step %d: %d boundary registers over %s ps late at slow or fast, %d clock buffers to size." \
            $step [llength $late] $skew_limit [dict size $chosen]]
        if {![dict size $chosen]} break
        dict for {buffer regs} $chosen {
            set inst [$block findInst $buffer]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_.*)$} $master -> size suffix] || ![dict exists $upsizes $size]} {
                utl::warn FLW 1105 "Clock buffer $buffer ($master) has no larger size."
                continue
            }
            set new [dict get $upsizes $size]$suffix
            utl::info FLW 1106 [format "Clock buffer %s: %s to %s, %.1f ps edge, ahead of %d late boundary registers (%s)." \
                $buffer $master $new [get_property [get_pins $buffer/Y] slew_max] [llength $regs] [lindex $regs 0]]
            replace_cell $buffer $new
            dict set sized $buffer 1
            incr edge_resized
        }
    }
    utl::info FLW 1107 "$edge_resized clock buffers sized up ahead of late boundary registers."

    sta::worst_slack_cmd max
    set below [dict create]
    set late [dict create]
    set drivers [dict create]
    dict for {reg partners} $boundary {
        set found [post_offsets $reg $partners $post_corners]
        if {$found eq ""} continue
        if {[post_worst_late $found] > $skew_limit} {
            dict set late $reg [post_worst_late $found]
        }
        set buffers [dict get $paths $reg]
        foreach buffer [lrange $buffers 0 end-2] driver [lrange $buffers 1 end-1] {
            dict lappend below $buffer [list $found $reg]
            dict set drivers $buffer $driver
        }
    }
    while {[dict size $late]} {
        set best ""
        set best_count 0
        dict for {buffer items} $below {
            set count 0
            foreach item $items {
                if {[dict exists $late [lindex $item 1]]} {
                    incr count
                }
            }
            if {$count <= $best_count} continue
            set driver [dict get $drivers $buffer]
            # The driver's stage at each corner, and the earliest register
            # behind the buffer once that stage is gone.
            set fits 1
            foreach corner $post_corners {
                set stage [expr {[post_arrival [get_pins $buffer/A] $corner] - [post_arrival [get_pins $driver/A] $corner]}]
                dict set stages $corner $stage
                set earliest [tcl::mathfunc::min {*}[lmap item $items {lindex [dict get [lindex $item 0] $corner] 0}]]
                if {$earliest - $stage < -$skew_limit} {
                    set fits 0
                }
            }
            if {!$fits} continue
            set best $buffer
            set best_count $count
            set best_stage [dict get $stages slow]
            set best_range [list [tcl::mathfunc::min {*}[lmap item $items {post_worst_early [lindex $item 0]}]] \
                                 [tcl::mathfunc::max {*}[lmap item $items {post_worst_late [lindex $item 0]}]]]
        }
        if {$best eq ""} {
            utl::warn FLW 1110 "[dict size $late] boundary registers stay late: no clock buffer ahead of them can skip its driver's stage without making another early."
            break
        }
        set driver [dict get $drivers $best]
        set input [[$block findInst $best] findITerm A]
        set from [[$input getNet] getName]
        set net [[[$block findInst $driver] findITerm A] getNet]
        $input disconnect
        $input connect $net
        lappend reconnected [list $best $from [$net getName]]
        utl::info FLW 1111 [format "Clock buffer %s moved from %s to %s, ahead of %s, about %.1f ps earlier at slow for %d boundary registers behind it, %.1f to %.1f ps late, %d of them over %s ps." \
            $best $from [$net getName] $driver $best_stage [llength [dict get $below $best]] {*}$best_range $best_count $skew_limit]
        foreach item [dict get $below $best] {
            dict unset late [lindex $item 1]
        }
        dict unset below $best
    }
    utl::info FLW 1112 "[llength $reconnected] clock buffers moved ahead of their drivers."

    # EARLY BOUNDARY REGISTERS
    # A register more than ECO_POST_BOUNDARY_EARLY ps early at either corner
    # gets BUFx4 clock buffers in front of its clock pin, shared by the early
    # registers of one leaf net that need the same count, as many as bring it
    # within the limit at both corners while it stays within
    # ECO_POST_BOUNDARY_SKEW on the late side. A BUFx4 stage on a short net
    # takes about 25 ps at slow and 12 ps at fast (the top's AXI balance
    # chain). The later launch costs setup on the register's own paths, so a
    # register whose output has less than the delay plus
    # ECO_POST_EARLY_SETUP_ROOM ps of setup slack is left as it is: the
    # crossbar's mask registers, whose paths into u_slice0 are the top's
    # worst, stood 34 ps early on the clean build of release 1.0.
    sta::worst_slack_cmd max
    set early_limit $::env(ECO_POST_BOUNDARY_EARLY)
    set setup_room $::env(ECO_POST_EARLY_SETUP_ROOM)
    set stage_estimate [dict create slow 25.0 fast 12.0]
    set delay_groups [dict create]
    set early_left 0
    dict for {reg partners} $boundary {
        set found [post_offsets $reg $partners $post_corners]
        if {$found eq ""} continue
        if {[post_worst_early $found] >= -$early_limit} continue
        set count 0
        for {set try 1} {$try <= 3} {incr try} {
            set early_ok 1
            set late_ok 1
            foreach corner $post_corners {
                lassign [dict get $found $corner] earliest latest
                set shift [expr {$try * [dict get $stage_estimate $corner]}]
                if {$earliest + $shift < -$early_limit} { set early_ok 0 }
                if {$latest + $shift > $skew_limit} { set late_ok 0 }
            }
            if {!$late_ok} break
            set count $try
            if {$early_ok} break
        }
        set output [get_pins -of_objects [get_cells $reg] -filter "direction==output"]
        set setup [get_property $output slack_max]
        set needed [expr {$count * [dict get $stage_estimate slow] + $setup_room}]
        if {$count == 0 || $setup < $needed} {
            utl::warn FLW 1120 [format "Boundary register %s stands %.1f ps early and is left: %s." \
                $reg [post_worst_early $found] [expr {$count == 0 ? "a clock delay stage would make it late" : \
                [format "%.1f ps of setup slack at its output, under %.1f" $setup $needed]}]]
            incr early_left
            continue
        }
        set net [[[$block findInst $reg] findITerm CLK] getNet]
        dict lappend delay_groups [list [$net getName] $count] $reg
        utl::info FLW 1121 [format "Boundary register %s stands %.1f ps early (slow %.1f, fast %.1f): %d clock delay stages." \
            $reg [post_worst_early $found] [lindex [dict get $found slow] 0] [lindex [dict get $found fast] 0] $count]
    }
    set delay_buffers 0
    dict for {key regs} $delay_groups {
        lassign $key net_name count
        set pins [lmap reg $regs {get_pins $reg/CLK}]
        for {set stage 0} {$stage < $count} {incr stage} {
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
                -buffer_name eco_clkdelay_ -net_name eco_clkdelay_net_]
            set pins [list [get_pins [get_full_name $buffer]/A]]
            incr delay_buffers
        }
    }
    utl::info FLW 1122 "$delay_buffers clock delay buffers put in front of [llength [concat {*}[dict values $delay_groups]]] early boundary registers, $early_left early registers left."

    # CLOCK WIRES
    # The specification's clock slew limit is judged at TT, where clock slew
    # reads higher than at slow (run T16e3: 62.2 ps at TT at registers that the
    # first pass read at about 57 ps at slow). Register clock pins over
    # ECO_POST_CLOCK_SLEW at any corner on a buffer's net go behind repeaters,
    # the farther half of them, as in eco/clock_wires.tcl. The last repeater
    # stands at their centre and is a BUFx12f: one halfway there with the leaf's
    # own cell (T16e4a) drove seven registers at 67 ps.
    set clock_repeaters 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [post_location $driver] driver_x driver_y
        set over {}
        set farthest 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {!([string match SDF* $master] || [string match DFF* $master])} continue
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            if {[get_property $pin slew_max] <= $::env(ECO_POST_CLOCK_SLEW)} continue
            lassign [post_location $iterm] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set farthest [expr {max($farthest, $distance)}]
            lappend over [list $pin $x $y $distance]
        }
        if {![llength $over]} continue
        set far [lmap item $over {
            if {[lindex $item 3] < $farthest / 2.0} continue
            lrange $item 0 2
        }]
        lassign [post_repeat $driver_x $driver_y $far 50.0 BUFx12f_ASAP7_75t_L eco_postclk 1] count distance
        foreach member [$block getNets] {
            if {[string match eco_postclk_net_* [$member getName]]} {
                $member setSigType CLOCK
            }
        }
        incr clock_repeaters $count
        utl::info FLW 1065 [format "Clock net %s: %d register pins over %s ps; the %d farthest, %.1f um out, behind %d repeaters." \
            [$net getName] [llength $over] $::env(ECO_POST_CLOCK_SLEW) [llength $far] $distance $count]
    }

    # DATA WIRE REPEATERS
    # Pins over the slew limit less ECO_POST_SLEW_MARGIN percent, on nets of
    # the top's own drivers. On run T16e3 they were long two-pin nets that no
    # repair had split (the scan chain tails to their ports on the west edge,
    # 357 um) and BUFx2 repeaters of the first pass that drive a mask bit to two
    # slices 168 um apart. The far half of a net's pins over the limit go behind
    # BUFx4f repeaters, one every 100 um.
    set data_repeaters 0
    set plans [dict create]
    foreach item [post_slew_violators] {
        lassign $item name limit slew
        if {$slew <= $limit * (1.0 - $::env(ECO_POST_SLEW_MARGIN) / 100.0)} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
            set box [$port getBBox]
            set location [list [$box xCenter] [$box yCenter]]
            set pin [get_ports $name]
        } else {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            set location [post_location $iterm]
            set pin [get_pins $name]
        }
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        dict lappend plans [$net getName] [list $pin {*}$location]
    }
    dict for {name loads} $plans {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::warn FLW 1066 "Net $name has no cell driver; its slew is left."
            continue
        }
        lassign [post_location $driver] driver_x driver_y
        set farthest 0
        foreach load $loads {
            set farthest [expr {max($farthest, abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y))}]
        }
        set far [lmap load $loads {
            if {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) < $farthest / 2.0} continue
            set load
        }]
        lassign [post_repeat $driver_x $driver_y $far 100.0 BUFx4f_ASAP7_75t_L eco_postrep] count distance
        incr data_repeaters $count
        utl::info FLW 1067 [format "Net %s: %d pins over the slew limit less %s%%; the %d farthest, %.1f um from %s, behind %d repeaters." \
            $name [llength $loads] $::env(ECO_POST_SLEW_MARGIN) [llength $far] [expr {$distance}] \
            [[$driver getInst] getName] $count]
    }
    utl::info FLW 1068 "$clock_repeaters clock and $data_repeaters data repeaters added."

    set route_violations [post_end_round a]
} else {
    # ROUND B: SETUP AND HOLD
    # The repeaters of round A change the clock arrival of the registers behind
    # them, and their nets' delays, so setup and hold are mended on round A's
    # extraction. New nets carry no parasitics until they are routed: on a first
    # try with both rounds in one, the registers behind two clock repeaters were
    # timed 20 ps early and ended 11.3 ps short of hold.
    post_begin_round

    # Setup repair sizes and swaps Vt only, aiming ECO_POST_SETUP_MARGIN ps over
    # zero. A BUFx2 repeater of the first pass, timed there without its wire,
    # drives a 26 fF mask net to u_slice0 and left that path 13.7 ps short once
    # its neighbours were rerouted.
    log_cmd repair_timing -setup -setup_margin $::env(ECO_POST_SETUP_MARGIN) -sequence "sizeup,vt_swap" \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

    # Hold with margin
    # Flat timing reads hold on paths launched inside a partition worse than
    # sign-off through the partition's timing view: by 10.0 to 12.7 ps at FF
    # on run T16e3 (30 endpoints under zero, all from slice output registers)
    # and by 23.1 to 23.3 ps at SS on T16e4a. Endpoints of such paths aim
    # ECO_POST_PARTITION_HOLD_MARGIN_FAST and _SLOW ps over zero, the rest
    # ECO_POST_HOLD_MARGIN. A delay cell goes in front of each endpoint under its
    # margin while setup at slow keeps 100 ps, in up to four rounds. The
    # endpoints' names are read before any cell goes in, since a path end read
    # after an insertion stopped OpenSTA on an assertion (run T14).
    set delay_cell HB1xp67_ASAP7_75t_R
    set setup_room 100.0
    set hold_cells 0
    set passed_over {}
    set partition_margins [dict create fast $::env(ECO_POST_PARTITION_HOLD_MARGIN_FAST) slow $::env(ECO_POST_PARTITION_HOLD_MARGIN_SLOW)]
    set margin $::env(ECO_POST_HOLD_MARGIN)
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set short [dict create]
        foreach scene {fast slow} {
            set partition_margin [dict get $partition_margins $scene]
            foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max $partition_margin] {
                set start [get_full_name [get_property $end startpoint]]
                set aim [expr {[regexp {^u_(slice[0-3]|outer)/} $start] ? $partition_margin : $margin}]
                if {[$end slack] * 1e12 >= $aim} continue
                dict set short [get_full_name [$end pin]] 1
            }
        }
        set inserted 0
        foreach name [lsort [dict keys $short]] {
            if {$name in $passed_over} continue
            set pin [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_room} {
                utl::warn FLW 1069 [format "Hold at %s left: %.1f ps of setup slack is too little for a delay cell." $name $setup]
                lappend passed_over $name
                continue
            }
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
                -buffer_name eco_posthold_ -net_name eco_posthold_net_
            incr hold_cells
            incr inserted
        }
        utl::info FLW 1070 "Hold attempt [expr {$attempt + 1}]: $inserted delay cells."
        if {!$inserted} break
    }
    utl::info FLW 1071 "$hold_cells $delay_cell cells put in front of hold endpoints."

    set route_violations [post_end_round b]
}

# Cells before fill, for the change list.
set end_cells [post_cells]

# FILL AND SUPPLIES
if {$post_round eq "b"} {
    log_cmd filler_placement $::env(FILL_CELLS)
    check_placement
    set written $::env(RESULTS_DIR)/5_5_eco_post.odb
} else {
    set written $::env(RESULTS_DIR)/5_5_eco_post_a.odb
}
global_connect
log_cmd write_db $written

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_post_$post_round.spef
post_parasitics $::env(OBJECTS_DIR)/eco_post_$post_round.spef
set after [post_figures "After round $post_round"]

# CHANGE LIST
set added {}
set resized {}
set moved {}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend added [list $name [lindex $state 0]]
        continue
    }
    set start [dict get $start_cells $name]
    if {[lindex $start 0] ne [lindex $state 0]} {
        lappend resized [list $name [lindex $start 0] [lindex $state 0]]
    } elseif {[lrange $start 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $start_cells] {
    if {[dict exists $end_cells $name]} continue
    set name
}]
set out [open $::env(RESULTS_DIR)/eco_post_${post_round}_changes.toml w]
puts $out "# Written by eco/post_route.tcl, round $post_round, from $database"
puts $out "design = \"$::env(DESIGN_NAME)\""
puts $out "added = \["
foreach item $added {
    puts $out "  { name = \"[lindex $item 0]\", cell = \"[lindex $item 1]\" },"
}
puts $out "\]"
puts $out "resized = \["
foreach item $resized {
    puts $out "  { name = \"[lindex $item 0]\", from = \"[lindex $item 1]\", to = \"[lindex $item 2]\" },"
}
puts $out "\]"
puts $out "moved = \["
foreach name $moved {
    puts $out "  \"$name\","
}
puts $out "\]"
puts $out "removed = \["
foreach name $removed {
    puts $out "  \"$name\","
}
puts $out "\]"
puts $out "reconnected = \["
foreach item $reconnected {
    puts $out "  { name = \"[lindex $item 0]\", pin = \"A\", from = \"[lindex $item 1]\", to = \"[lindex $item 2]\" },"
}
puts $out "\]"
close $out

puts [format "%-28s %12s %12s" "" before after]
puts [format "%-28s %12d %12d" "slew violations at slow" [dict get $before slew_violations] [dict get $after slew_violations]]
foreach {key label} {hold_fast_ps "worst hold at fast, ps" hold_slow_ps "worst hold at slow, ps" setup_slow_ps "worst setup at slow, ps"} {
    puts [format "%-28s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
}
puts [format "%-28s %12d" "cells added" [llength $added]]
puts [format "%-28s %12d" "cells resized" [llength $resized]]
puts [format "%-28s %12d" "cells moved" [llength $moved]]
puts [format "%-28s %12d" "clock buffers reconnected" [llength $reconnected]]
puts [format "%-28s %12d" "route violations" $route_violations]

# CHECKS
# As in the first pass, a pass that routed badly or made a figure worse is
# refused, and one that leaves a miss is taken further for sign-off to list.
# Round a is held to its routing only, since round b mends its timing.
set worse {}
set left {}
if {$route_violations > 0} {
    lappend worse "$route_violations routing violations"
}
if {[llength $removed]} {
    lappend worse "[llength $removed] cells removed"
}
if {$post_round eq "a" && [llength $worse]} {
    utl::error FLW 1079 "Round a left [join $worse {, }]; it is not taken further."
}
if {$post_round eq "b"} {
    if {[dict get $after slew_violations] > [dict get $before slew_violations]} {
        lappend worse [format "slew violations at slow up from %d to %d" [dict get $before slew_violations] [dict get $after slew_violations]]
    } elseif {[dict get $after slew_violations] > 0} {
        lappend left "[dict get $after slew_violations] slew violations at slow"
    }
    foreach {key label} {hold_fast_ps "hold at fast" hold_slow_ps "hold at slow"} {
        set was [expr {min(0.0, [dict get $before $key])}]
        set now [dict get $after $key]
        if {$now < $was - 1.0} {
            lappend worse [format "%s %.2f ps against %.2f ps before" $label $now [dict get $before $key]]
        } elseif {$now < 0} {
            lappend left [format "%s %.2f ps" $label $now]
        }
    }
    set setup_loss [expr {[dict get $before setup_slow_ps] - [dict get $after setup_slow_ps]}]
    if {$setup_loss > 5.0 && [dict get $after setup_slow_ps] < 0} {
        lappend worse [format "setup at slow %.2f ps worse" $setup_loss]
    }
    if {[llength $worse]} {
        utl::error FLW 1076 "Post-route pass left [join [concat $worse $left] {, }]; 5_5_eco_post.odb is not taken further."
    }
    if {[llength $left]} {
        utl::warn FLW 1077 "Post-route pass left [join $left {, }], no figure worse than before; 5_5_eco_post.odb is taken further."
    }
    file copy -force $::env(RESULTS_DIR)/5_5_eco_post.odb $::env(RESULTS_DIR)/5_route.odb
}
