set odb $::env(PORT_CELLS_ODB)
set report $::env(PORT_CELLS_OUT)
if {![file exists $odb]} {
    error "port cells: no database $odb"
}
read_db $odb

# CELLS BETWEEN A PORT AND ITS REGISTERS
# The flow's hold repair names its buffers hold*, and HB* cells are hold
# cells whatever their name.
proc chain_cells {net seen_name} {
    upvar $seen_name seen
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            incr registers
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name $master
            foreach next [$inst getITerms] {
                if {![$next isOutputSignal] || [$next getSigType] in {POWER GROUND}} continue
                set next_net [$next getNet]
                if {$next_net ne "NULL"} {
                    incr registers [chain_cells $next_net seen]
                }
            }
        }
    }
    return $registers
}

set groups {}
set unregistered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {$port in {clk scan_en} || [string match scan_* $port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set seen {}
    set registers [chain_cells $net seen]
    if {$registers == 0} {
        lappend unregistered $port
    }
    set hold 0
    set buffers 0
    dict for {name master} $seen {
        if {[string match HB* $master] || [regexp {(^|/)hold\d+$} $name]} {incr hold} else {incr buffers}
    }
    regsub {\[\d+\]$} $port {} group
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 0 0 0 0]
    }
    lassign [dict get $groups $group] ports cells holds bufs most
    dict set groups $group [list [incr ports] [expr {$cells + $hold + $buffers}] \
        [expr {$holds + $hold}] [expr {$bufs + $buffers}] [expr {max($most, $hold + $buffers)}]]
}
set out [open $report w]
puts $out "# cells behind each input port group of [[ord::get_db_block] getName] ($odb)"
puts $out "# group ports cells hold_cells buffers most_behind_one_port"
set total 0
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] ports cells holds bufs most
    puts $out [format "%s %d %d %d %d %d" $group $ports $cells $holds $bufs $most]
    incr total $cells
}
puts $out "# total $total cells; ports that reach no register through buffers: [llength $unregistered] $unregistered"
close $out
puts "port cells: $total cells behind [dict size $groups] input groups, written to $report"
