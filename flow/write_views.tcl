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
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(RESULTS_DIR)/${name}_$corner.lib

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
