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

# Every layer the partition uses is blocked whole in the abstract, so the top
# routes over it on M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
