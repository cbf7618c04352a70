set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "fec_top.sdc: unknown mode $mode"
}

# CLOCK clk
# FEC_LINE_PERIOD and FEC_AXI_PERIOD (ps) give func shorter periods, for the
# timing ECO at the raised clock, and are set together. The setup
# uncertainties stay at 27.9 and 55.8 ps, which are over 3% of any shorter
# period.
if {$mode eq "func"} {
    set line_period 929.8
    if {[info exists ::env(FEC_LINE_PERIOD)] && $::env(FEC_LINE_PERIOD) ne ""} {
        set line_period $::env(FEC_LINE_PERIOD)
    }
    if {![string is double -strict $line_period] || $line_period <= 0.0} {
        error "fec_top.sdc: FEC_LINE_PERIOD is not a period in ps: $line_period"
    }
    set line_setup 27.9
} else {
    set line_period 10000.0
    set line_setup 300.0
}
create_clock -name clk -period $line_period [get_ports clk]
set_clock_uncertainty -setup $line_setup [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# CLOCK axi_clk
# axi_clk is made from the line clock's source with its rising edges on those
# of clk. Both are defined from time zero, so every crossing is timed as a
# synchronous path.
if {$mode eq "func"} {
    set axi_period 1859.6
    if {[info exists ::env(FEC_AXI_PERIOD)] && $::env(FEC_AXI_PERIOD) ne ""} {
        set axi_period $::env(FEC_AXI_PERIOD)
    }
    if {![string is double -strict $axi_period] || abs($axi_period - 2.0 * $line_period) > 0.01} {
        error "fec_top.sdc: axi_clk must run at half the line clock, not $axi_period ps against $line_period ps"
    }
    set axi_setup 55.8
} else {
    set axi_period 10000.0
    set axi_setup 300.0
}
create_clock -name axi_clk -period $axi_period -waveform [list 0.0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
set_clock_uncertainty -setup $axi_setup [get_clocks axi_clk]
set_clock_uncertainty -hold 8.0 [get_clocks axi_clk]

# BETWEEN clk AND axi_clk
set skew_between 20.0
set_clock_uncertainty -setup [expr {$axi_setup + $skew_between}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$line_setup + $skew_between}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8.0 + $skew_between}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8.0 + $skew_between}] -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift is off in functional operation, so the SE pins of the scan
# flops and clock gates are held low and only capture paths are timed. The
# flow leaves scan_en free (FEC_FLOW_SCAN), so that hold repair also sees the
# shift paths.
if {$mode eq "func" && ![info exists ::env(FEC_FLOW_SCAN)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# SLEW LIMIT
# Timing views without a slew limit on their input pins let the flow's
# repair leave a 400 um net into u_slice3/wr_data[68] unbuffered, with a
# 1.6 ns edge at the pin (run T6 after global routing). The cells' own limit
# of 320 ps is set here for every pin of the top. The partitions' views limit
# their data inputs to 200 ps.
set_max_transition 320.0 [current_design]

# PORT ENVIRONMENT
# The hand-off views are written without the driving cell, which
# write_timing_model would count into every arc.
if {![info exists ::env(FEC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_load 4.0 [get_ports {tx_* scan_out[*]}]
set_load 10.0 $axi_outputs

# PORT SHARES
if {$mode eq "func"} {
    set stream_share 0.40
    set axi_share 0.55
    set other_share 0.50
} else {
    set stream_share 0.50
    set axi_share 0.50
    set other_share 0.50
}
source /opt/signoff/sdc.tcl
set line [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# LINE STREAMS
set_input_delay {*}$line -max [expr {$stream_share * $line_period}] [get_ports rx_*]
set_input_delay {*}$line -min 0.0 [get_ports rx_*]
set_output_delay {*}$line -max [expr {$stream_share * $line_period}] [get_ports tx_*]
set_output_delay {*}$line -min 0.0 [get_ports tx_*]

# LINE RESET AND SCAN
set line_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set line_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$line -max [expr {$other_share * $line_period}] $line_inputs
set_input_delay {*}$line -min 0.0 $line_inputs
set_output_delay {*}$line -max [expr {$other_share * $line_period}] $line_outputs
set_output_delay {*}$line -min 0.0 $line_outputs

# AXI4-LITE SLAVE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_responses [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max [expr {$axi_share * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max [expr {$axi_share * $axi_period}] $axi_responses
set_output_delay {*}$axi -min 0.0 $axi_responses

# INTERRUPT, AXI RESET AND AXI SCAN CHAIN
set_output_delay {*}$axi -max [expr {$other_share * $axi_period}] [get_ports {irq scan_out[5]}]
set_output_delay {*}$axi -min 0.0 [get_ports {irq scan_out[5]}]
set_input_delay {*}$axi -max [expr {$other_share * $axi_period}] [get_ports {axi_rst_n scan_in[5]}]
set_input_delay {*}$axi -min 0.0 [get_ports {axi_rst_n scan_in[5]}]

# SCAN ENABLE IN THE FLOW
# scan_en only moves in shift, which sign-off times in the shift mode at the
# 10 ns test clock with half of it outside, so 5 ns from the port to each
# register; in func it is held at 0. The flow's mode leaves it free so that
# hold repair sees the shift paths, and times its setup over five line
# periods, which leaves 4.2 ns after the port's budget, inside the 5 ns of
# shift: at one line period no repair can meet the 352 ps of setup that each
# slice's view asks at its scan_en pin. The scan inputs are timed at the line
# period, as sign-off times them in func through the slices' views. (Run T7
# left both untimed for setup in the flow, and sign-off of T6 then missed
# 376 ps in func from scan_in[3] and 84 ps in shift from scan_en.)
# Both counts are in periods of the capturing clock, since a hold count
# defaults to the launching clock's and scan_en (timed on clk) also reaches
# the axi_clk registers, where two periods stand for the five of clk.
if {$mode eq "func" && [info exists ::env(FEC_FLOW_SCAN)]} {
    set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to [get_clocks axi_clk]
    set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks axi_clk]
}
