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
# than flat timing (the plan's "Port budgets"). write_timing_model writes
# each arc at one edge, and a slow edge is the worst case for setup but the
# best one for hold. Each view is therefore written twice: once with every
# data input at the edge limit of the level's budget table (200 ps), which
# gives the setup arcs, and once with each input group at the fastest edge
# that the top gave it at this corner (FF's for the typical view), which
# gives the hold arcs. The limit also goes on each pin as its
# max_transition, so that the top's repair and sign-off keep it. The driving
# cell stays out, since write_timing_model would count it into every arc on
# top of the top's own driver.
set view_file $::env(RESULTS_DIR)/${name}_$corner.lib
set budget_file [file dirname $::env(FEC_SDC)]/$name.budget.tcl
proc view_inputs {} {
    set found {}
    foreach port [get_ports -quiet *] {
        set port_name [get_name $port]
        if {[get_property $port direction] ne "input" || $port_name in {clk scan_en} || [string match scan_* $port_name]} continue
        lappend found $port
    }
    return $found
}
proc view_edges {budget_file port_budget column} {
    set edged 0
    foreach port [view_inputs] {
        regsub {\[\d+\]$} [get_name $port] {} group
        if {![dict exists $port_budget $group]} {
            utl::error FLW 944 "$budget_file has no budget for the input group $group."
        }
        set_input_transition [lindex [dict get $port_budget $group] $column] $port
        incr edged
    }
    return $edged
}
proc read_lines {file} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    return $lines
}

if {[file exists $budget_file]} {
    source $budget_file
    set edged [view_edges $budget_file $port_budget 2]
    write_timing_model -library_name ${name}_$corner -cell_name $name $view_file
    set hold_column [expr {$corner eq "slow" ? 3 : 4}]
    view_edges $budget_file $port_budget $hold_column
    write_timing_model -library_name ${name}_$corner -cell_name $name $view_file.hold
    utl::info FLW 945 "Input edges of $edged ports set from $budget_file for the $corner view."

    # MERGE
    # The two files differ only in their numbers. Every line inside a hold
    # group comes from the second, and each data input gets its limit.
    set setup_lines [read_lines $view_file]
    set hold_lines [read_lines $view_file.hold]
    if {[llength $setup_lines] != [llength $hold_lines]} {
        utl::error FLW 948 "The setup and hold writes of $view_file differ in length."
    }
    set merged {}
    set pin_name ""
    set depth 0
    set timing_depth -1
    set in_hold 0
    set limited 0
    set held 0
    foreach setup_line $setup_lines hold_line $hold_lines {
        if {[regsub -all {[-0-9.eE]+} $setup_line #] ne [regsub -all {[-0-9.eE]+} $hold_line #]} {
            utl::error FLW 1130 "The setup and hold writes of $view_file differ beyond their numbers: '$setup_line'."
        }
        set line $setup_line
        if {[regexp {^\s*timing\(\)\s*\{} $setup_line]} {
            set timing_depth $depth
        } elseif {$timing_depth >= 0 && [regexp {timing_type : (hold_rising|hold_falling);} $setup_line]} {
            set in_hold 1
            incr held
        }
        if {$in_hold} {
            set line $hold_line
        }
        lappend merged $line
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $setup_line -> pin_name]} {
        } elseif {$pin_name ne "" && [regexp {^(\s*)direction : input;} $setup_line -> indent]} {
            regsub {\[\d+\]$} $pin_name {} group
            if {[dict exists $port_budget $group]} {
                lappend merged "${indent}max_transition : [lindex [dict get $port_budget $group] 2];"
                incr limited
            }
            set pin_name ""
        }
        incr depth [expr {[regexp -all {\{} $setup_line] - [regexp -all {\}} $setup_line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            set timing_depth -1
            set in_hold 0
        }
    }
    set out [open $view_file w]
    puts -nonewline $out [join $merged \n]
    close $out
    file delete $view_file.hold
    if {$limited != $edged} {
        utl::error FLW 1131 "$view_file: an edge limit on $limited input pins, but $edged inputs have an edge."
    }
    utl::info FLW 949 "$view_file: $held hold arcs from the write at the fastest edges, an edge limit on $limited input pins."
} elseif {$name ne "fec_top"} {
    utl::error FLW 946 "No budget table $budget_file for the partition $name."
} else {
    write_timing_model -library_name ${name}_$corner -cell_name $name $view_file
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
