set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set stage $::env(VIEW_STAGE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(SIGNOFF_MODE) func

# PARASITICS AND CLOCKS
# A routed partition is timed on its extracted parasitics with the tree
# propagated, so the view carries its insertion delay. After global routing
# the tree is there but the parasitics are estimated from the routes. A placed
# one has ideal clocks and no insertion delay, which only early runs use.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    source $::env(FEC_SDC)
} elseif {$stage eq "5_1_grt"} {
    set ::clock_tree_built 1
    source $::env(FEC_SDC)
    estimate_parasitics -global_routing
} else {
    source $::env(FEC_SDC)
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
}
# INPUT EDGES
# Without a driving cell every input would be timed from an ideal edge, and
# the arcs of a view so written read the top's slow edges up to 74 ps better
# than flat timing (the plan's "Port budgets"). Each data input gets its
# edge from the level's budget table: the limit that the view also sets on
# the pin (200 ps) in the slow and typical views, and the fastest edge that
# the top gave it at FF in the fast view, whose arcs judge hold. The driving
# cell stays out, since write_timing_model would count it into every arc on
# top of the top's own driver.
set budget_file [file dirname $::env(FEC_SDC)]/$name.budget.tcl
if {[file exists $budget_file]} {
    source $budget_file
    set edged 0
    foreach port [get_ports -quiet *] {
        set port_name [get_name $port]
        if {[get_property $port direction] ne "input" || $port_name in {clk scan_en} || [string match scan_* $port_name]} continue
        regsub {\[\d+\]$} $port_name {} group
        if {![dict exists $port_budget $group]} {
            utl::error FLW 944 "$budget_file has no budget for the input group $group."
        }
        lassign [dict get $port_budget $group] max_delay min_delay edge_slow edge_fast
        set_input_transition [expr {$corner eq "fast" ? $edge_fast : $edge_slow}] $port
        incr edged
    }
    utl::info FLW 945 "Input edges of $edged ports set from $budget_file for the $corner view."
} elseif {$name ne "fec_top"} {
    utl::error FLW 946 "No budget table $budget_file for the partition $name."
}

set view_file $::env(RESULTS_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $view_file

# EDGE LIMITS
# The arcs hold only for edges up to the one that they were written at, so
# each data input of the view carries that edge as its max_transition, which
# the top's repair and sign-off then keep.
if {[info exists port_budget]} {
    set in [open $view_file]
    set lines [split [read $in] \n]
    close $in
    set limited 0
    set out_lines {}
    set pending ""
    foreach line $lines {
        lappend out_lines $line
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin_name]} {
            set pending $pin_name
            continue
        }
        if {$pending ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
            regsub {\[\d+\]$} $pending {} group
            if {[dict exists $port_budget $group]} {
                lappend out_lines "${indent}max_transition : [lindex [dict get $port_budget $group] 2];"
                incr limited
            }
        }
        set pending ""
    }
    set out [open $view_file w]
    puts -nonewline $out [join $out_lines \n]
    close $out
    if {$limited != $edged} {
        utl::error FLW 948 "$view_file: an edge limit on $limited input pins, but $edged inputs have an edge."
    }
    utl::info FLW 949 "Edge limit on $limited input pins of $view_file."
}

# CLOCK LATENCY
# The mean insertion delay of the registers, which the top uses to line its
# registers up with the partition's. It is 0 for a placed partition.
set latency [open $::env(RESULTS_DIR)/${name}_$corner.latency w]
puts $latency [format "clk %.2f" [mean_clock_arrival clk]]
close $latency

# Every layer the partition uses is blocked whole in the abstract, so the top
# routes over it on M7 only.
# A partition routed below M6 has only its supply straps there, which the
# abstract gives as pins: its M6 blockage is dropped, so the top may route
# over it on M6 between the straps.
if {$corner eq "slow"} {
    set lef $::env(RESULTS_DIR)/$name.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set top_layer $::env(MAX_ROUTING_LAYER)
    if {[[[ord::get_db] getTech] findLayer $top_layer] eq "NULL"} {
        utl::error FLW 941 "No routing layer $top_layer."
    }
    if {$top_layer eq "M5"} {
        set in [open $lef]
        set lines [split [read $in] \n]
        close $in
        set kept {}
        set in_obs 0
        set skipping 0
        set dropped 0
        foreach line $lines {
            set word [lindex [string trim $line] 0]
            if {$word eq "OBS"} {
                set in_obs 1
            } elseif {$in_obs && $word eq "END"} {
                set in_obs 0
                set skipping 0
            } elseif {$in_obs && $word eq "LAYER"} {
                set skipping [expr {[lindex [string trim $line] 1] eq "M6"}]
                if {$skipping} {
                    incr dropped
                    continue
                }
            }
            if {$skipping} continue
            lappend kept $line
        }
        if {$dropped > 1} {
            utl::error FLW 942 "Expected at most one M6 blockage in $lef, found $dropped."
        }
        set out [open $lef w]
        puts -nonewline $out [join $kept \n]
        close $out
        utl::info FLW 943 "Dropped $dropped M6 blockage from $lef."
    }
}
