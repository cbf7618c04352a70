source $::env(SCRIPTS_DIR)/util.tcl

# INPUTS
set source_dir $::env(ECO_SOURCE)
foreach name {6_final.odb 6_final.spef} {
    if {![file exists $source_dir/$name]} {
        utl::error FLW 970 "ECO input $source_dir/$name is missing."
    }
}
foreach name {FEC_SDC FEC_LINE_PERIOD RCX_RULES FILL_CELLS DONT_USE_CELLS FASTROUTE_TCL SETUP_SLACK_MARGIN
              CELL_PAD_IN_SITES_DETAIL_PLACEMENT MAX_REPAIR_ANTENNAS_ITER_DRT} {
    if {![env_var_exists_and_non_empty $name]} {
        utl::error FLW 971 "ECO round 1 needs $name."
    }
}
set period $::env(FEC_LINE_PERIOD)

# DATABASE AND CORNERS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN_NAME)} {
    utl::error FLW 972 "$source_dir/6_final.odb holds [$block getName], not $::env(DESIGN_NAME)."
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS
# The flow's mode leaves scan_en free, so that hold repair also sees the
# shift paths, which sign-off times in its own mode.
set ::clock_tree_built 1
source $::env(FEC_SDC)
set read_period [get_property [get_clocks clk] period]
if {abs($read_period - $period) > 0.01} {
    utl::error FLW 973 "clk has a period of $read_period ps in the SDC, not $period ps."
}
write_sdc $::env(RESULTS_DIR)/5_route.sdc

# PARASITICS
proc read_parasitics {spef} {
    set handle [open $spef]
    set header [read $handle 4096]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> design] || $design ne $::env(DESIGN_NAME)} {
        utl::error FLW 984 "$spef is not a SPEF of $::env(DESIGN_NAME)."
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
read_parasitics $source_dir/6_final.spef

# Setup at the slow corner and hold at the fast one, with failing endpoints,
# SLVT cells among the standard cells, and electrical misses.
proc figures {label} {
    set block [ord::get_db_block]
    set result [dict create]
    foreach {scene side key} {slow max setup fast min hold} {
        set failing 0
        foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max 0.0] {
            if {[$end slack] < 0.0} {
                incr failing
            }
        }
        set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        if {![llength $worst]} {
            utl::error FLW 974 "No constrained $key path at the $scene corner."
        }
        set slack [tcl::mathfunc::min {*}[lmap end $worst { $end slack }]]
        dict set result ${key}_ps [expr {$slack * 1e12}]
        dict set result ${key}_failing $failing
    }
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    dict set result cells $cells
    dict set result slvt_pct [expr {100.0 * $slvt / $cells}]
    dict set result slew_violations [sta::max_slew_violation_count]
    dict set result capacitance_violations [sta::max_capacitance_violation_count]
    utl::info FLW 975 [format "%s: setup %.1f ps at slow (%d endpoints failing), hold %.1f ps at fast (%d failing),\
        %d cells, %.2f%% SLVT, %d slew and %d capacitance violations." $label \
        [dict get $result setup_ps] [dict get $result setup_failing] [dict get $result hold_ps] \
        [dict get $result hold_failing] $cells [dict get $result slvt_pct] \
        [dict get $result slew_violations] [dict get $result capacitance_violations]]
    return $result
}

# BEFORE
set before [figures "Before round 1 at $period ps"]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/round1_setup_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    >> $::env(REPORTS_DIR)/round1_setup_before.rpt

# PORT BUFFERS
# The scan chain is stitched after the flow's port buffering, so a scan input
# can meet its first flop directly. A buffer there needs a detailed route,
# which this round does not take (see REPAIR), so such inputs are only listed.
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] ni $data_inputs} continue
    set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] != 1 || ![string match BUFx* [lindex $loads 0]]} {
        utl::warn FLW 983 "Input [$bterm getName] drives [join $loads {, }] without a buffer of its own."
    }
}

# START STATE
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}

# HELD WIRES
# The global router drops the wires of every net that repair touches, a Vt
# swap included, and does so during the repair. Every signal wire is
# therefore taken off its net until the round has chosen the nets to route
# again, and the others get theirs back.
set held_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set held_wires [$net getName] $wire
    }
}

# REPAIR
# Setup is repaired by Vt swaps alone, which keep every pin shape and so
# every wire. Detailed routing on this database after a mixed round (sizings
# and four new buffers) stopped with DRT-1231 on two untouched scan pins
# and 289 M1 and M2 spacing markers in untouched areas, while Vt swaps by
# path met 897.1 ps with room to spare. Hold repair aims at zero, so that it
# mends only what the swaps broke, with buffers under 1% of the instances.
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "vt_swap" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# Swaps keep every net's pins and wires, so the start parasitics still hold
# and are read again. Hold repair runs only if they show a miss, since the
# resizer estimates the nets whose wires are held from wire loads, which put
# a false 6 ps miss on the unbuffered scan_in.
read_parasitics $source_dir/6_final.spef
if {[sta::worst_slack -min -scene fast] < 0.0} {
    log_cmd repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose
}

# LEGALIZATION
# Every start cell that kept its master is locked, so only new and resized
# cells can move. A Vt swap keeps the footprint.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} continue
    if {[regsub {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $start $name] 0] ""] ne
        [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS
set added {}
set resized {}
set swapped {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $start $name] start_master start_location start_orient
    set master [[$inst getMaster] getName]
    if {$start_master ne $master} {
        if {[regsub {_ASAP7_75t_(R|L|SL)$} $start_master ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]} {
            lappend swapped $inst
        } else {
            lappend resized $inst
        }
    }
    if {[$inst getLocation] ne $start_location || [$inst getOrient] ne $start_orient} {
        lappend moved $inst
    }
}
set removed {}
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# NETS TO ROUTE AGAIN
# A net keeps its wires when it has the same pins as before and each of them
# kept its place and shape, as under a Vt swap.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set changed_insts [dict create]
foreach inst [concat $added $resized $moved] {
    dict set changed_insts [$inst getName] 1
}
foreach inst $swapped {
    set start_master [[ord::get_db] findMaster [lindex [dict get $start [$inst getName]] 0]]
    if {[pin_shapes $start_master] ne [pin_shapes [$inst getMaster]]} {
        dict set changed_insts [$inst getName] 1
    }
}

set touched [dict create]
foreach inst [concat $added $resized $swapped $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set rerouted $name $net
    }
}
set kept 0
dict for {name net} $touched {
    if {[dict exists $rerouted $name]} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
            dict set rerouted $name $net
        }
    }
    if {![dict exists $rerouted $name]} {
        incr kept
    }
}
utl::info FLW 976 [format "%d cells added, %d resized, %d Vt-swapped, %d moved, %d removed;\
    %d touched nets keep their wires, %d are routed again." [llength $added] [llength $resized] \
    [llength $swapped] [llength $moved] [llength $removed] $kept [dict size $rerouted]]

# INCREMENTAL GLOBAL ROUTE
log_cmd global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_round1.rpt

# Held wires go back on their nets, and those of nets to route again are
# destroyed. A wire whose net the repair removed goes too.
dict for {name wire} $held_wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        odb::dbWire_destroy $wire
        continue
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 977 "The global router gave $name a wire while its own was held."
    }
    $wire attach $net
    if {[dict exists $rerouted $name]} {
        odb::dbWire_destroy $wire
    }
}
dict for {name net} $rerouted {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        utl::error FLW 978 "$name has neither wires nor route guides for the detailed router."
    }
}

# DETAILED ROUTE
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_arguments -output_drc $::env(REPORTS_DIR)/5_route_drc_round1.rpt -verbose 1

set route_violations 0
if {[dict size $rerouted]} {
    log_cmd detailed_route {*}$route_arguments
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_arguments
        incr antenna_rounds
    }
    set route_violations [drt::detailed_route_num_drvs]
} else {
    utl::info FLW 979 "No net changed its pins, so detailed routing is skipped."
}
if {![design_is_routed]} {
    utl::error FLW 980 "Nets are left unrouted after round 1."
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $::env(RESULTS_DIR)/5_4_round1.odb

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/round1_after.spef
read_parasitics $::env(OBJECTS_DIR)/round1_after.spef
set after [figures "After round 1 at $period ps"]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/round1_setup_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    >> $::env(REPORTS_DIR)/round1_setup_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} \
    > $::env(REPORTS_DIR)/round1_hold_after.rpt

# CHANGE LIST
set base_cells [dict get $before cells]
set added_or_moved [llength [lsort -unique [concat $added $moved]]]
set share [expr {100.0 * $added_or_moved / $base_cells}]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(RESULTS_DIR)/round1_changes.toml w]
puts $out "# Written by eco/round1.tcl from $source_dir/6_final.odb, clk at $period ps"
puts $out "design = \"$::env(DESIGN_NAME)\""
puts $out "base_cells = $base_cells"
puts $out [format "added_or_moved_pct = %.3f" $share]
puts $out "added = \["
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $out [format "  { name = \"%s\", cell = \"%s\", x_um = %.3f, y_um = %.3f }," [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "\]"
foreach {kind list} [list resized $resized swapped $swapped] {
    puts $out "$kind = \["
    foreach inst $list {
        puts $out "  { name = \"[$inst getName]\", from = \"[lindex [dict get $start [$inst getName]] 0]\",\
            to = \"[[$inst getMaster] getName]\" },"
    }
    puts $out "\]"
}
puts $out "moved = \["
foreach inst $moved {
    lassign [lindex [dict get $start [$inst getName]] 1] x0 y0
    lassign [$inst getLocation] x y
    puts $out [format "  { name = \"%s\", from_um = \[%.3f, %.3f\], to_um = \[%.3f, %.3f\] }," [$inst getName] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "\]"
puts $out "removed = \["
foreach name $removed {
    puts $out "  { name = \"$name\", cell = \"[lindex [dict get $start $name] 0]\" },"
}
puts $out "\]"
close $out

# SUMMARY
puts [format "%-34s %12s %12s" "" before after]
foreach {key label} {setup_ps "worst setup at slow, ps" hold_ps "worst hold at fast, ps" slvt_pct "SLVT share, %"} {
    puts [format "%-34s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {setup_failing "setup endpoints failing" hold_failing "hold endpoints failing"
                     cells "standard cells" slew_violations "slew violations" capacitance_violations "capacitance violations"} {
    puts [format "%-34s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
}
puts [format "%-34s %12d" "cells added" [llength $added]]
puts [format "%-34s %12d" "cells resized" [llength $resized]]
puts [format "%-34s %12d" "cells Vt-swapped" [llength $swapped]]
puts [format "%-34s %12d" "cells moved" [llength $moved]]
puts [format "%-34s %12.3f" "added or moved, % of base cells" $share]
puts [format "%-34s %12d" "nets routed again" [dict size $rerouted]]
puts [format "%-34s %12d" "route violations" $route_violations]

# CHECKS
set failures {}
if {[dict get $after setup_failing] > 0} {
    lappend failures [format "%d setup endpoints at slow, worst %.1f ps" [dict get $after setup_failing] [dict get $after setup_ps]]
}
if {[dict get $after hold_failing] > 0} {
    lappend failures [format "%d hold endpoints at fast, worst %.1f ps" [dict get $after hold_failing] [dict get $after hold_ps]]
}
foreach key {slew_violations capacitance_violations} {
    if {[dict get $after $key] > [dict get $before $key]} {
        lappend failures "[dict get $after $key] [string map {_ " "} $key], [dict get $before $key] before"
    }
}
if {$share > 3.0} {
    lappend failures [format "%.2f%% of the cells added or moved" $share]
}
if {[dict get $after slvt_pct] > 35.0} {
    lappend failures [format "SLVT at %.1f%% of the cells" [dict get $after slvt_pct]]
}
if {[llength $removed]} {
    lappend failures "[llength $removed] start cells removed"
}
if {$route_violations > 0} {
    lappend failures "$route_violations routing violations"
}
if {[llength $failures]} {
    utl::error FLW 981 "Round 1 left [join $failures {, }]; 5_4_round1.odb is not taken further."
}
file copy -force $::env(RESULTS_DIR)/5_4_round1.odb $::env(RESULTS_DIR)/5_route.odb
