source $::env(SCRIPTS_DIR)/util.tcl

# INPUTS
set source_dir $::env(ECO_SOURCE)
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file exists $source_dir/$name]} {
        utl::error FLW 960 "ECO input $source_dir/$name is missing."
    }
}
foreach name {RCX_RULES FILL_CELLS DONT_USE_CELLS FASTROUTE_TCL HOLD_SLACK_MARGIN GLOBAL_ROUTE_ARGS} {
    if {![env_var_exists_and_non_empty $name]} {
        utl::error FLW 961 "ECO needs $name."
    }
}

file delete $::env(RESULTS_DIR)/5_route.odb

# DATABASE AND CORNERS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_slew_report {violators} {
    set arguments [list -max_slew -scenes slow -digits 2 -no_line_splits]
    if {$violators} {
        lappend arguments -violators -max_count 1000000
    }
    sta::redirect_string_begin
    report_check_types {*}$arguments
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
            utl::error FLW 962 "Slew report line not understood: $line"
        }
        lappend pins [list $pin $slew $slack]
    }
    return $pins
}

proc eco_figures {label} {
    set violators [eco_slew_report 1]
    set worst [lindex [eco_slew_report 0] 0]
    set figures [dict create \
        slew_violations [llength $violators] \
        worst_slew_ps [lindex $worst 1] \
        worst_slew_pin [lindex $worst 0] \
        hold_fast_ps [sta::worst_slack -min -scene fast] \
        hold_slow_ps [sta::worst_slack -min -scene slow] \
        hold_violations [sta::endpoint_violation_count min] \
        setup_slow_ps [sta::worst_slack -max -scene slow]]
    utl::info FLW 963 [format "%s: %d slew violations at slow, worst %.1f ps at %s; hold at fast %.2f ps, at slow %.2f ps (%d endpoints under); setup at slow %.2f ps." \
        $label [dict get $figures slew_violations] [dict get $figures worst_slew_ps] [dict get $figures worst_slew_pin] \
        [dict get $figures hold_fast_ps] [dict get $figures hold_slow_ps] [dict get $figures hold_violations] [dict get $figures setup_slow_ps]]
    return $figures
}

# BEFORE
# The final report extracted 6_final.spef with the platform's OpenRCX rules,
# as sign-off does. Extraction in this session waits until routing is done:
# with an extraction ahead of detailed_route, the router's first pass on run
# T7 stood at 750,000 violations at 60%, against 1,400 without it.
eco_parasitics $source_dir/6_final.spef
set before [eco_figures "Before the ECO"]

# CELLS AND CONNECTIONS BEFORE
remove_fillers
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set old_masters [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
    dict set old_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set old_pins [$net getName] [eco_net_pins $net]
}

# HELD WIRES
# The global router drops the wires of every net that repair touches, a Vt
# swap included (run R9 of fec_slice lost nine nets so). Every signal wire is
# taken off its net until the stage has chosen the nets to route again.
set held_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set held_wires [$net getName] $wire
    }
}

# ROUTING MODE
# By default the changed nets are routed again in an incremental global
# route and the other nets keep their wires and guides. On run T9 of the top
# that incremental route did not end (15 minutes with 3,105 hold buffers),
# as the flow's own did after repair on runs T9 to T11. With
# ECO_FRESH_ROUTE = 1, every net gets a global route from scratch after the
# repairs and every wire is routed again, as a full detailed route.
set fresh_route [expr {[info exists ::env(ECO_FRESH_ROUTE)] && $::env(ECO_FRESH_ROUTE)}]
source $::env(FASTROUTE_TCL)
# A fresh route allows congestion, as the top's routes after repair do
# (flow/fec_top/grt_repair.tcl), and reports the gcells left over capacity;
# the detailed router then has to clear them.
proc eco_fresh_global_route {label} {
    set report $::env(REPORTS_DIR)/congestion_eco_$label.rpt
    file delete $report
    log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $report
    if {[file exists $report]} {
        set in [open $report]
        set overflows [regexp -all {violation type:} [read $in]]
        close $in
        if {$overflows} {
            utl::warn FLW 1045 "$overflows gcells left over capacity after the ECO's $label route, listed in $report."
        }
    }
}
if {$fresh_route} {
    utl::info FLW 1043 "Fresh routing: every net is routed again, globally and in detail, once the repairs are done."
} else {
    log_cmd global_route -start_incremental
}

# CLOCK WIRES
# Repeaters on clock wires whose register pins see too slow an edge
# (eco/clock_wires.tcl), for a level that sets ECO_CLOCK_SLEW.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
    source [file join [file dirname [file normalize [info script]]] clock_wires.tcl]
    eco_clock_wires $::env(ECO_CLOCK_SLEW)
}

# CLOCK BALANCE
if {[info exists ::env(FEC_SLICE_VIEWS)]} {
    source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
}

# INPUT PORT BUFFERS
# Every input port meets a buffer first. A scan chain's head port can reach
# its first flop directly when the stitcher put that flop beside the port
# (run R8 of fec_slice, scan_in).
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![$iterm isOutputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $loads]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
        -buffer_name eco_port_ -net_name eco_port_net_
    incr port_buffers
}
utl::info FLW 969 "$port_buffers input ports given a buffer."

# SLEW, CAPACITANCE AND FANOUT
# New nets are judged on wire-load estimates, which fall short of their
# routed load (on run T7, 45 of 174 slew misses were left without a margin),
# so repair aims ECO_SLEW_MARGIN percent under the limits, 15 unless the
# level sets it.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 15}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
# Setup repair aims ECO_SETUP_MARGIN ps over zero, 5 unless the level sets it.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
log_cmd repair_design -verbose -slew_margin $slew_margin -cap_margin $slew_margin

# SETUP AT THE SLOW CORNER
# Only Vt swaps and sizing, which keep the pins and most of the wiring.
log_cmd repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# HOLD AT THE FAST CORNER
set cells_before_hold [llength [$block getInsts]]
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose

# Endpoints that repair_timing leaves (RSZ-0064) get a delay cell in front
# of the load pin, as long as setup at the slow corner has room for it.
# insert_buffer appends a number to each name.
set delay_cell HB1xp67_ASAP7_75t_R
set setup_room 100.0
set hold_cells 0
set passed_over {}
# The endpoints' names are read before any cell goes in: on run T14 of the
# top, a path end read after an insertion stopped OpenSTA on an assertion.
for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    set names {}
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -slack_max 0] {
        lappend names [get_full_name [$end pin]]
    }
    foreach name [lsort -unique $names] {
        if {$name in $passed_over} continue
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup < $setup_room} {
            utl::warn FLW 964 [format "Hold at %s left: %.1f ps of setup slack is too little for a delay cell." $name $setup]
            lappend passed_over $name
            continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
            -buffer_name eco_hold_ -net_name eco_hold_net_
        incr hold_cells
        incr inserted
    }
    if {!$inserted} break
}
utl::info FLW 965 "$hold_cells $delay_cell cells put in front of hold endpoints."

# SLEW AND SETUP AGAIN
# Hold repair can put a weak cell at the head of a long routed net: on run T8
# its 708 hold buffers took slew misses from 13 to 83 and setup from -112 to
# -300 ps. Slew and setup are repaired once more with the hold cells in.
# The global routes of the nets changed so far are brought up to date first,
# since repair_design builds its trees from them (RSZ-0074 otherwise).
if {[llength [$block getInsts]] > $cells_before_hold} {
    if {$fresh_route} {
        eco_fresh_global_route hold
    } else {
        log_cmd global_route -end_incremental
        log_cmd global_route -start_incremental
    }
    log_cmd repair_design -verbose -slew_margin $slew_margin -cap_margin $slew_margin
    log_cmd repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}

# LEGALIZATION
# Every cell that the ECO left alone is locked, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $old_masters $name]} continue
    if {[dict get $old_masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# New cells keep a site from their neighbours: beside two hold buffers the
# router found no access point on two SI pins (DRT-1231, run R8 of fec_slice).
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $old_masters [$inst getName]]} {
        lappend new_cells [get_cells [$inst getName]]
    }
}
if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 1 -right 1
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set added {}
set resized {}
set moved {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
        lappend added $inst
    } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[dict get $old_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $inst
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed {}
dict for {name master} $old_masters {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [eco_net_pins $net]} {
        dict set changed_nets $name $net
    }
}
utl::info FLW 966 [format "%d cells added, %d resized, %d moved, %d removed; %d nets to reroute." \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [dict size $changed_nets]]

# NETS THAT THE ROUTER LEFT IN A VIOLATION
# The level's detailed route can end with violations on nets that the ECO
# does not touch: on run T14 of the top, six M6 shorts at the mouth of the
# middle channel, where the last global route crossed gcells without
# capacity over the corners of u_slice1 and u_slice2. Those nets are routed
# again here, globally and in detail, with every other net's wires in place.
# ECO_ROUTE_DRC names the router's report; a report that is named but
# missing, or a line in it that is not understood, stops the stage.
set drc_nets [dict create]
if {[info exists ::env(ECO_ROUTE_DRC)] && $::env(ECO_ROUTE_DRC) ne ""} {
    if {![file exists $::env(ECO_ROUTE_DRC)]} {
        utl::error FLW 1047 "The router's report $::env(ECO_ROUTE_DRC) is missing."
    }
    set in [open $::env(ECO_ROUTE_DRC)]
    set text [read $in]
    close $in
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "violation type:*" $line] || [string match "bbox = *" $line] || [string match "comment:*" $line]} {
            continue
        }
        if {![string match "srcs:*" $line]} {
            utl::error FLW 1048 "Line of the router's report not understood: $line"
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 1049 "The router's report names net $name, which is not in the database."
            }
            if {[$net isSpecial]} continue
            dict set drc_nets $name $net
        }
    }
    utl::info FLW 1050 "[dict size $drc_nets] nets left in a violation by the router are routed again: [lsort [dict keys $drc_nets]]."
    dict for {name net} $drc_nets {
        dict set changed_nets $name $net
    }
}

# REROUTING
# A change of Vt keeps a cell's outline and pins, so the wires stay. Routing
# runs only when a cell was added, moved or removed, or changed its outline.
proc eco_same_footprint {from to} {
    set a [[ord::get_db] findMaster $from]
    set b [[ord::get_db] findMaster $to]
    if {$a eq "NULL" || $b eq "NULL"} {
        return 0
    }
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    regsub {_ASAP7_75t_(L|R|SL)$} $from {} base_a
    regsub {_ASAP7_75t_(L|R|SL)$} $to {} base_b
    return [expr {$base_a eq $base_b}]
}
set reroute [expr {[llength $added] + [llength $moved] + [llength $removed] + [dict size $drc_nets] > 0}]
foreach inst $resized {
    if {![eco_same_footprint [dict get $old_masters [$inst getName]] [[$inst getMaster] getName]]} {
        set reroute 1
    }
}
if {!$reroute} {
    utl::info FLW 995 "No cell added, moved or removed, and none changed its outline: the wiring is kept."
}

set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_arguments -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO did not touch, as on run R8 of fec_slice at two SI pins.
# The pins that it names are read from this run's log, every net of their
# cells loses its wires as well, and routing starts again, up to three times.
proc eco_access_failures {} {
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    if {![file exists $log]} {
        utl::error FLW 997 "Cannot read the ECO's log $log for DRT-1231 pins."
    }
    set in [open $log]
    set text [read $in]
    close $in
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

# Held wires go back on their nets, except on the nets to route again. A
# wire whose net the repair removed goes too.
proc eco_restore_wires {held_wires changed_nets} {
    set block [ord::get_db_block]
    dict for {name wire} $held_wires {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $changed_nets $name]} {
            odb::dbWire_destroy $wire
            continue
        }
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 1032 "$name got a wire while its own was held."
        }
        $wire attach $net
    }
}

set route_violations 0
if {$reroute} {
    if {$fresh_route} {
        eco_fresh_global_route final
        dict for {name wire} $held_wires {
            odb::dbWire_destroy $wire
        }
    } else {
        # A net whose pins did not change is routed again by the incremental
        # global route only when it is connected afresh.
        dict for {name net} $drc_nets {
            foreach member [$net getITerms] {
                $member disconnect
                $member connect $net
            }
        }
        log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
        eco_restore_wires $held_wires $changed_nets
    }
    set cleared {}
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_arguments} message]} {
            break
        }
        set pins [eco_access_failures]
        set fresh {}
        foreach pin $pins {
            if {$pin ni $cleared} {
                lappend fresh $pin
            }
        }
        if {$attempt > 3 || ![llength $fresh]} {
            utl::error FLW 998 "Detailed routing stopped ($message) after $attempt attempts; pins without access: $pins."
        }
        # Each net is connected afresh inside an incremental global route,
        # so that it gets new guides as well as losing its wires. After a
        # fresh route every net has its guides already.
        if {!$fresh_route} {
            global_route -start_incremental
        }
        foreach pin $fresh {
            lappend cleared $pin
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                utl::error FLW 999 "DRT-1231 names $pin, whose cell $inst_name is not in the database."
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
        if {!$fresh_route} {
            global_route -end_incremental
        }
        utl::warn FLW 978 "Detailed routing stopped ($message); wires of the cells at [join $fresh {, }] removed, routing again."
    }
}

if {!$reroute} {
    eco_restore_wires $held_wires {}
}

set antenna_rounds 0
if {$reroute} {
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_arguments
        incr antenna_rounds
    }
    set route_violations [drt::detailed_route_num_drvs]
}
if {![design_is_routed]} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend unrouted [$net getName]
    }
    utl::error FLW 967 "[llength $unrouted] nets are left unrouted after the ECO: [lrange $unrouted 0 9]"
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_after.spef
eco_parasitics $::env(OBJECTS_DIR)/eco_after.spef
set after [eco_figures "After the ECO"]

# CHANGE LIST
set changes_file $::env(RESULTS_DIR)/eco_changes.toml
set out [open $changes_file w]
puts $out "# Written by eco/base_fix.tcl from $source_dir/6_final.odb"
puts $out "design = \"$::env(DESIGN_NAME)\""
puts $out "added = \["
foreach inst $added {
    puts $out "  { name = \"[$inst getName]\", cell = \"[[$inst getMaster] getName]\" },"
}
puts $out "\]"
puts $out "resized = \["
foreach inst $resized {
    set name [$inst getName]
    puts $out "  { name = \"$name\", from = \"[dict get $old_masters $name]\", to = \"[[$inst getMaster] getName]\" },"
}
puts $out "\]"
puts $out "removed = \["
foreach name $removed {
    puts $out "  { name = \"$name\", cell = \"[dict get $old_masters $name]\" },"
}
puts $out "\]"
close $out

# SUMMARY
puts [format "%-28s %12s %12s" "" before after]
puts [format "%-28s %12d %12d" "slew violations at slow" [dict get $before slew_violations] [dict get $after slew_violations]]
foreach {key label} {worst_slew_ps "worst slew at slow, ps" hold_fast_ps "worst hold at fast, ps" hold_slow_ps "worst hold at slow, ps" setup_slow_ps "worst setup at slow, ps"} {
    puts [format "%-28s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
}
puts [format "%-28s %12d" "cells added" [llength $added]]
puts [format "%-28s %12d" "cells resized" [llength $resized]]
puts [format "%-28s %12d" "route violations" $route_violations]

# CHECKS
# The stage is refused, and make stops, when it routed badly or made any
# figure worse. A database that is better on every figure but still misses
# somewhere is taken further, with a warning, so that sign-off judges what
# is left and lists it.
set worse {}
set left {}
if {$route_violations > 0} {
    lappend worse "$route_violations routing violations"
}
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
    utl::error FLW 968 "ECO left [join [concat $worse $left] {, }]; 5_4_eco.odb is not taken further."
}
if {[llength $left]} {
    utl::warn FLW 1046 "ECO left [join $left {, }], no figure worse than before; 5_4_eco.odb is taken further for sign-off to judge."
}
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
