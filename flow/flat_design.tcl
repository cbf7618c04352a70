# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "flat timing: the Liberty time unit is not 1 ps, but the figures below are read as ps"
}

# NETLISTS
# Before the final stage there is no 6_final.v, so development runs read
# netlists written from that stage's database.
set levels {fec_slice fec_outer fec_top}
foreach level $levels {
    if {$stage eq "6_final"} {
        set netlist [level_results $root $level $revision]/6_final.v
    } else {
        set netlist $root/build/checks/netlists/$level.$stage.v
    }
    if {![file exists $netlist]} {
        error "flat timing: no netlist $netlist"
    }
    read_verilog $netlist
}
link_design fec_top

# Any module left without a Liberty cell or a netlist becomes a black box and
# drops out of timing, so only the physical-only cells may stay unresolved.
set unresolved {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set inst [$leaves next]
    if {[[$inst cell] liberty_cell] eq "NULL"} {
        set name [get_name [$inst cell]]
        if {![string match TAPCELL_* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
            dict incr unresolved $name
        }
    }
}
$leaves finish
if {[dict size $unresolved] > 0} {
    error "flat timing: cells without a Liberty view or netlist: $unresolved"
}

# PARTITION INSTANCES
set partitions {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
    set child [$children next]
    set cell_name [get_name [$child cell]]
    if {$cell_name in {fec_slice fec_outer}} {
        dict set partitions [get_name $child] $cell_name
    }
}
$children finish
set slice_count [llength [lsearch -all [dict values $partitions] fec_slice]]
set outer_count [llength [lsearch -all [dict values $partitions] fec_outer]]
if {$slice_count != 4 || $outer_count != 1} {
    error "flat timing: found $slice_count fec_slice and $outer_count fec_outer instances, expected 4 and 1"
}

# PARASITICS
# Only a development run may go without SPEF, and its summary says so.
set spef_files {}
set parasitics "SPEF of every level"
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) eq "none"} {
    set parasitics "none (development run, wires not timed)"
} else {
    lappend spef_files "" [level_results $root fec_top $revision]/6_final.spef
    dict for {instance level} $partitions {
        lappend spef_files $instance [level_results $root $level $revision]/6_final.spef
    }
}
proc read_parasitics {spef_files} {
    foreach {instance spef} $spef_files {
        if {![file exists $spef]} {
            error "flat timing: no parasitics $spef"
        }
        if {$instance eq ""} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }
}
read_parasitics $spef_files

# CONSTRAINTS
# The tree exists from clock tree synthesis (stage 4) on. With it, the SDC
# takes the port budgets from the propagated arrivals, as the flow does after
# the tree.
set tree [expr {[string index $stage 0] >= 4}]
if {[info exists ::env(FLAT_TREE)] && $::env(FLAT_TREE) ne ""} {
    set tree $::env(FLAT_TREE)
}
set ::clock_tree_built $tree
set ::env(SIGNOFF_MODE) $mode
source $root/constraints/fec_top.sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}

# The top's SDC has no SRAM of its own. Flat, the slices' SRAMs get the 10%
# derate of their own SDC, because their Liberty view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_parasitics $spef_files

# A wrong instance path leaves a partition's nets without parasitics, and
# their wires then take no time at all.
if {[llength $spef_files] > 0} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "flat timing: can't read the parasitic annotation report: $text"
    }
    if {$unannotated + $partial > 0} {
        # A driver whose net reaches no load has no wire to extract: the
        # tree builder's dummy loads (clkload*) and unread input ports. Only
        # drivers with a load count.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set listing [sta::redirect_string_end]
        set loaded {}
        set loadless 0
        foreach line [split $listing \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} continue
            set object [get_pins -quiet $name]
            if {$object ne ""} {
                set net [get_nets -quiet -of_objects $object]
            } elseif {[get_ports -quiet $name] ne ""} {
                # A port's net in the top's netlist bears the port's name.
                set net [get_nets -quiet $name]
            } else {
                error "flat timing: can't find the unannotated driver $name"
            }
            set loads {}
            if {$net ne ""} {
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                    [get_ports -quiet -of_objects $net -filter "direction==output"]]
            }
            if {[llength $loads] == 0} {
                incr loadless
            } else {
                lappend loaded $name
            }
        }
        set annotation_note "$loadless drivers without a load and without parasitics left out"
        puts $annotation_note
        if {[llength $loaded] > 0} {
            set handle [open $out/$mode.$corner.unannotated w]
            puts $handle [join $loaded \n]
            close $handle
            lappend failures "[llength $loaded] drivers with loads but without parasitics (of $unannotated unannotated and $partial partly annotated), listed in $mode.$corner.unannotated"
            puts "FAIL [lindex $failures end]"
        }
    }
}
