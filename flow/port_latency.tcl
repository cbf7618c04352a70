set name $::env(DESIGN_NAME)
# PORT_CORNER (slow or fast) picks the corner; each corner gets a session of
# its own, since a session with both would mix their clock arrivals.
set corner slow
if {[info exists ::env(PORT_CORNER)] && $::env(PORT_CORNER) ne ""} {
    set corner $::env(PORT_CORNER)
}
if {$corner ni {slow fast}} {
    utl::error FLW 1093 "PORT_CORNER must be slow or fast, not $corner."
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(SIGNOFF_MODE) func
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(FEC_SDC)
sta::worst_slack_cmd max

# PORT REGISTERS
# Every port but clk, scan_en and the chain ends is registered at the edge,
# through input and hold buffers, so each port is traced through
# single-input cells to its registers.
proc port_registers {net forward} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach next [$inst getITerms] {
                if {[$next isOutputSignal] != $forward || [$next getSigType] in {POWER GROUND}} continue
                set next_net [$next getNet]
                if {$next_net ne "NULL"} {
                    lappend found {*}[port_registers $next_net $forward]
                }
            }
        }
    }
    return $found
}

# LATENCY PER PORT
# The mean clock arrival of each port's registers at the corner, with an
# ideal edge at clk, as the view's mean latency is measured. The top's ECO
# lines its own boundary registers up with these.
set out [open $::env(RESULTS_DIR)/${name}_$corner.ports w]
set ports 0
set unregistered 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
    set port [$bterm getName]
    if {$port in {clk scan_en} || [string match scan_* $port] || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set times {}
    foreach inst [port_registers $net [expr {[$bterm getIoType] eq "INPUT"}]] {
        set pin [get_pins [$inst getName]/CLK]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival clk] || [dict size [dict get $arrival clk]] != 1} {
            utl::error FLW 1090 "No clk arrival at one corner at [$inst getName]/CLK."
        }
        lappend times [sta::time_sta_ui [lindex [dict get $arrival clk] 1]]
    }
    # A port that meets logic before its register (a clock gate's enable, say)
    # is left out, and the top judges it against the mean latency.
    if {![llength $times]} {
        incr unregistered
        continue
    }
    puts $out [format "%s %.2f" $port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    incr ports
}
close $out
utl::info FLW 1092 "Clock latency at the $corner corner of the registers at $ports ports of $name written, $unregistered ports without a register behind buffers left out."
