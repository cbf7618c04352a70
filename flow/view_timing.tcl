set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(FLAT_CORNER)
set revision base
if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) ne ""} {
    set revision $::env(FLAT_REVISION)
}
if {$corner ni {slow fast} || $revision ni {base eco1}} {
    error "view timing: FLAT_CORNER must be slow or fast and FLAT_REVISION base or eco1"
}
proc level_results {root level revision} {
    if {$revision eq "base"} {
        return $root/build/flow/$level/results/asap7/$level/base
    }
    return $root/build/eco1/$level/results/asap7/$level/eco1
}
set out $root/build/checks/[expr {$revision eq "base" ? "flat" : "flat_eco1"}]
file mkdir $out
file delete $out/views.$corner.txt

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach level {fec_slice fec_outer} {
    set view [level_results $root $level $revision]/${level}_$corner.lib
    if {![file exists $view]} {
        error "view timing: no view $view"
    }
    read_liberty $view
}
set netlist [level_results $root fec_top $revision]/6_final.v
set spef [level_results $root fec_top $revision]/6_final.spef
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        error "view timing: no file $file"
    }
}
read_verilog $netlist
link_design fec_top
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $root/constraints/fec_top.sdc
set_propagated_clock [all_clocks]
# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $spef

set partitions {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$cell in {fec_slice fec_outer}} {
        dict set partitions [get_full_name $inst] $cell
    }
}
if {[llength [lsearch -all [dict values $partitions] fec_slice]] != 4 ||
    [llength [lsearch -all [dict values $partitions] fec_outer]] != 1} {
    error "view timing: expected 4 fec_slice and 1 fec_outer instances, found [dict values $partitions]"
}

set handle [open $out/views.$corner.txt w]
puts $handle "# boundary slack through the views, revision $revision, corner $corner"
puts $handle "# instance port direction slack_setup slack_hold"
set count 0
dict for {instance level} $partitions {
    foreach pin [get_pins $instance/*] {
        set port [get_name [$pin port]]
        set direction [get_property $pin direction]
        # The views list the supply pins as inputs.
        if {$direction ni {input output} || $port in {clk scan_en VDD VSS} || [string match scan_* $port]} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $handle [format "%s %s %s %s %s" $instance $port $direction $setup $hold]
        incr count
    }
}
close $handle
puts "view timing: $count pins written to $out/views.$corner.txt"
