set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(FLAT_CORNER)
set mode func
set stage 6_final
set revision base
if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) ne ""} {
    set revision $::env(FLAT_REVISION)
}
if {$corner ni {slow fast} || $revision ni {base eco1}} {
    error "boundary budget: FLAT_CORNER must be slow or fast and FLAT_REVISION base or eco1"
}
proc level_results {root level revision} {
    if {$revision eq "base"} {
        return $root/build/flow/$level/results/asap7/$level/base
    }
    return $root/build/eco1/$level/results/asap7/$level/eco1
}
set out $root/build/checks/[expr {$revision eq "base" ? "flat" : "flat_eco1"}]
file mkdir $out
set failures {}
source $root/flow/flat_design.tcl
if {[llength $failures] > 0} {
    error "boundary budget: [join $failures {; }]"
}

# MEAN CLOCK ARRIVAL OF EACH PARTITION'S REGISTERS
sta::worst_slack_cmd max
set sums {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {![dict exists $partitions $instance]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    dict lappend sums $instance [list $early $late]
}
# A setup check captures on the early (derated) clock and a hold check on the
# late one, so a pin's latest arrival counts from the registers' mean early
# arrival and its earliest from their mean late arrival. The SDC's
# at_mean_arrival, the partition's own reference, lies midway between them.
set mean {}
dict for {instance pairs} $sums {
    set count [llength $pairs]
    dict set mean $instance early [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / $count}]
    dict set mean $instance late [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / $count}]
}

proc worst_of {values side} {
    set kept {}
    foreach value $values {
        if {[string is double -strict $value]} {
            lappend kept $value
        }
    }
    if {![llength $kept]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$kept]
}

# PINS
# An input pin is timed at the leaf pins that its net reaches inside the
# instance, an output pin at the leaf pin that drives its net.
set handle [open $out/budget.$corner.txt w]
puts $handle "# boundary figures, revision $revision, corner $corner, in ps; arrival_max from the partition's mean early register clock arrival, arrival_min from its mean late one"
puts $handle "# instance port direction arrival_max arrival_min slew_max slack_setup slack_hold mean_clock_mid"
set count 0
set missing {}
dict for {instance level} $partitions {
    set early_mean [dict get $mean $instance early]
    set late_mean [dict get $mean $instance late]
    foreach pin [get_pins $instance/*] {
        set port [get_name [$pin port]]
        if {$port in {clk scan_en} || [string match scan_* $port]} continue
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set leaves {}
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {[$leaf is_hierarchical] || [$leaf is_top_level_port]} continue
            set inside [string match $instance/* [get_full_name $leaf]]
            set leaf_dir [get_property $leaf direction]
            if {$direction eq "input" && $inside && $leaf_dir eq "input"} {
                lappend leaves $leaf
            } elseif {$direction eq "output" && $inside && $leaf_dir eq "output"} {
                lappend leaves $leaf
            }
        }
        $connected finish
        if {![llength $leaves]} {
            lappend missing $instance/$port
            continue
        }
        set max {}
        set min {}
        set slew {}
        set setup {}
        set hold {}
        foreach leaf $leaves {
            lappend max [get_property $leaf arrival_max_rise] [get_property $leaf arrival_max_fall]
            lappend min [get_property $leaf arrival_min_rise] [get_property $leaf arrival_min_fall]
            lappend slew [get_property $leaf slew_max]
            lappend setup [get_property $leaf slack_max]
            lappend hold [get_property $leaf slack_min]
        }
        set max [worst_of $max max]
        set min [worst_of $min min]
        if {$max eq "" || $min eq ""} {
            lappend missing $instance/$port
            continue
        }
        puts $handle [format "%s %s %s %.1f %.1f %.1f %s %s %.1f" $instance $port $direction \
            [expr {$max - $early_mean}] [expr {$min - $late_mean}] [worst_of $slew max] \
            [worst_of $setup min] [worst_of $hold min] [expr {($early_mean + $late_mean) / 2.0}]]
        incr count
    }
}
close $handle
puts "boundary budget: $count pins written to $out/budget.$corner.txt, [llength $missing] without a timed leaf pin"
if {[llength $missing]} {
    puts "pins without a timed leaf pin: [lrange $missing 0 20]"
}
