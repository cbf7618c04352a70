proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "trial: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} {
        error "trial: $name names no readable file: $path"
    }
    return $path
}

# The figures that the trial judges, at the corner that binds each check:
# setup at SS, hold at FF, electrical limits at both.
proc timing_figures {} {
    set figures {}
    foreach {scene side key} {slow max setup fast min hold} {
        set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set failing {}
        foreach end $ends {
            if {[$end slack] < 0.0} {
                dict set failing [get_full_name [$end pin]] 1
            }
        }
        set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        if {![llength $worst]} {
            error "trial: no constrained $key path at the $scene corner"
        }
        set slack [tcl::mathfunc::min {*}[lmap end $worst { $end slack }]]
        dict set figures ${key}_slack_ps [format %.1f [expr {$slack * 1e12}]]
        dict set figures ${key}_failing [dict size $failing]
    }
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    return $figures
}

# Cells without taps, fill and macros, as counted by the flow's placed
# reports and by sign-off's placed_cells.
proc standard_cells {block} {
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
    return [list $cells $slvt]
}

proc vt_free_name {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name "" base
    return $base
}

# SETTINGS
set level [setting DESIGN_NAME]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR]
foreach name {SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    setting $name
}

# LIBRARIES
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# DATABASE AND PARASITICS
read_db [input_file TRIAL_DATABASE]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "trial: [setting TRIAL_DATABASE] holds [$block getName], not $level"
}
foreach {corner name} {slow TRIAL_SLOW_SPEF fast TRIAL_FAST_SPEF} {
    set spef [input_file $name]
    set handle [open $spef]
    set header [read $handle 4096]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> spef_design] || $spef_design ne $level} {
        error "trial: $spef is not a SPEF of $level"
    }
    read_spef -corner $corner $spef
}

# Drivers without a load, such as the tree's dummy loads, carry no
# parasitics. Any other unannotated driver means a SPEF of another database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set loaded_unannotated {}
foreach line $annotation {
    if {$line eq "" || [regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} continue
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
    if {[info exists partial]} continue
    if {![regexp {^ (\S+)$} $line -> driver_name]} {
        error "trial: unreadable parasitics report line: $line"
    }
    set port [$block findBTerm $driver_name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        if {$net ne "NULL" && [llength [$net getITerms]]} {
            lappend loaded_unannotated $driver_name
        }
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $driver_name]]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded_unannotated $driver_name
    }
}
if {![info exists unannotated] || ![info exists partial]} {
    error "trial: unreadable parasitics report: [lindex $annotation 0]"
}
if {$partial > 0} {
    error "trial: $partial drivers have parasitics on only some of their loads"
}
if {[llength $loaded_unannotated]} {
    error "trial: [llength $loaded_unannotated] loaded drivers without parasitics, first [lindex $loaded_unannotated 0]"
}
puts "trial $level: $unannotated drivers without parasitics, none of them loaded"
source [input_file SET_RC_TCL]

# CONSTRAINTS
# Sign-off's func mode holds scan_en at 0, which the flow's FEC_FLOW_SCAN
# would leave free.
unset -nocomplain ::env(FEC_FLOW_SCAN) ::env(FEC_VIEW)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [input_file SDC_FILE]
set clock_periods [list clk [setting FEC_LINE_PERIOD]]
if {[llength [get_clocks -quiet axi_clk]]} {
    lappend clock_periods axi_clk [setting FEC_AXI_PERIOD]
}
foreach {clock period} $clock_periods {
    set read_period [get_property [get_clocks $clock] period]
    if {abs($read_period - $period) > 0.01} {
        error "trial: $clock has a period of $read_period ps in the SDC, not $period ps"
    }
}

# BEFORE
lassign [standard_cells $block] base_cells base_slvt
set before [timing_figures]
dict set before slvt_pct [format %.1f [expr {100.0 * $base_slvt / $base_cells}]]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/trial_setup_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $reports/trial_setup_before.rpt
puts "trial $level before: [dict get $before setup_slack_ps] ps setup at SS,\
    [dict get $before setup_failing] failing endpoints, [dict get $before hold_slack_ps] ps hold at FF"

# START STATE
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set unrouted_start {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        dict set unrouted_start [$net getName] 1
    }
}

# REPAIR
# Moves are tried in order of cost: Vt swap (in place), sizing (may move the
# cell), then buffering. Pin swaps, cloning and buffer removal change more
# than an ECO round may. The 10 ps setup margin is the flow's, and covers the
# changed nets, whose parasitics are estimated until they are routed.
remove_fillers
source [input_file FASTROUTE_TCL]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 10 -sequence "vt_swap,sizeup,buffer,split" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# Hold repair aims at zero rather than the flow's 10 ps, so that it mends only
# the paths that miss and leaves the rest with the slack that sign-off
# accepted. Its buffers are held to 1% of the instances, a third of the
# round's allowance.
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose

# CHANGES
set added {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $start $name]} {
        lappend added $inst
        continue
    }
    set start_master [lindex [dict get $start $name] 0]
    if {$start_master eq $master_name} continue
    if {[vt_free_name $start_master] eq [vt_free_name $master_name]} {
        lappend swapped $inst
    } else {
        lappend resized $inst
    }
}
set removed [lmap name [dict keys $start] { if {[$block findInst $name] ne "NULL"} continue; set name }]

# LEGALIZATION
# Every start cell is locked except the resized ones, so that only new and
# resized cells can move.
set movable [concat $added $resized]
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $movable || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] start_master start_location start_orient
    if {[$inst getLocation] ne $start_location || [$inst getOrient] ne $start_orient} {
        lappend moved $inst
    }
}

# INCREMENTAL GLOBAL ROUTE
# Wires of nets whose pins changed or moved are removed, so that the
# database holds no stale routing. The global router also drops the wires of
# every net that it routes again, those of Vt-swapped cells included.
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -verbose -congestion_report_file $reports/trial_congestion.rpt

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {![dict exists $unrouted_start [$net getName]]} {
        incr rerouted
    }
}

# AFTER
lassign [standard_cells $block] cells slvt
set after [timing_figures]
dict set after slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/trial_setup_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $reports/trial_setup_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} > $reports/trial_hold_after.rpt

set changed_share [expr {100.0 * ([llength $added] + [llength $moved]) / $base_cells}]
set figures [dict create \
    level $level \
    period_clk_ps [setting FEC_LINE_PERIOD] \
    base_cells $base_cells \
    cells_added [llength $added] \
    cells_resized [llength $resized] \
    cells_swapped [llength $swapped] \
    cells_moved [llength $moved] \
    cells_removed [llength $removed] \
    nets_rerouted $rerouted \
    added_moved_pct [format %.2f $changed_share] \
    changed_pct [format %.2f [expr {100.0 * ([llength $added] + [llength $resized] + [llength $swapped]) / $base_cells}]]]
dict for {key value} $before {
    dict set figures before_$key $value
}
dict for {key value} $after {
    dict set figures after_$key $value
}
set handle [open $reports/trial_figures.txt w]
dict for {key value} $figures {
    puts $handle "$key $value"
}
close $handle

# CHANGED INSTANCES
set dbu [$block getDbUnitsPerMicron]
set handle [open $results/trial_changes.tsv w]
puts $handle "# eco/trial.tcl on [setting TRIAL_DATABASE], clk [setting FEC_LINE_PERIOD] ps"
puts $handle "instance\tchange\tstart_master\tmaster\tx_um\ty_um"
foreach inst [lsort -unique [concat $added $resized $swapped $moved]] {
    set name [$inst getName]
    set kinds {}
    foreach {kind list} [list added $added resized $resized swapped $swapped moved $moved] {
        if {$inst in $list} {
            lappend kinds $kind
        }
    }
    set start_master -
    if {[dict exists $start $name]} {
        set start_master [lindex [dict get $start $name] 0]
    }
    lassign [$inst getLocation] x y
    puts $handle [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [join $kinds ,] $start_master \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed {
    puts $handle "$name\tremoved\t[lindex [dict get $start $name] 0]\t-\t-\t-"
}
close $handle

write_db $results/trial.odb

# VERDICT
set misses {}
if {[dict get $after setup_failing] > 0} {
    lappend misses "[dict get $after setup_failing] setup endpoints fail at SS, worst [dict get $after setup_slack_ps] ps"
}
if {[dict get $after hold_failing] > 0} {
    lappend misses "[dict get $after hold_failing] hold endpoints fail at FF, worst [dict get $after hold_slack_ps] ps"
}
foreach key {slew_violations capacitance_violations} {
    if {[dict get $after $key] > 0} {
        lappend misses "[dict get $after $key] [string map {_ " "} $key] ([dict get $before $key] before)"
    }
}
if {$changed_share > 3.0} {
    lappend misses "[format %.2f $changed_share]% of the cells added or moved"
}
if {$slvt > 0.35 * $cells} {
    lappend misses "SLVT at [dict get $after slvt_pct]% of the cells"
}
if {[llength $removed]} {
    lappend misses "[llength $removed] start cells removed"
}
puts "trial $level after: [dict get $after setup_slack_ps] ps setup at SS,\
    [dict get $after setup_failing] failing endpoints, [dict get $after hold_slack_ps] ps hold at FF,\
    [llength $added] added, [llength $resized] resized, [llength $swapped] swapped, [llength $moved] moved\
    ([format %.2f $changed_share]% added or moved), SLVT [dict get $after slvt_pct]%"
if {[llength $misses]} {
    puts "trial $level: NOT MET at [setting FEC_LINE_PERIOD] ps: [join $misses {, }];\
        paths in $reports/trial_setup_after.rpt"
    exit 1
}
puts "trial $level: MET at [setting FEC_LINE_PERIOD] ps"
