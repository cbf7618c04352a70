set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "fec_slice.sdc: unknown mode $mode"
}

# CLOCK clk
# FEC_LINE_PERIOD (ps) gives func a shorter line period, for the timing ECO
# at the raised clock. The setup uncertainty stays at 27.9 ps, which is over
# 3% of any shorter period.
if {$mode eq "func"} {
    set period 929.8
    if {[info exists ::env(FEC_LINE_PERIOD)] && $::env(FEC_LINE_PERIOD) ne ""} {
        set period $::env(FEC_LINE_PERIOD)
    }
    if {![string is double -strict $period] || $period <= 0.0} {
        error "fec_slice.sdc: FEC_LINE_PERIOD is not a period in ps: $period"
    }
    set setup_margin 27.9
} else {
    set period 10000.0
    set setup_margin 300.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has a typical corner only, so it is derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Scan shift is off in functional operation, so the SE pins of the scan
# flops and clock gates are held low and only capture paths are timed. The
# flow leaves scan_en free (FEC_FLOW_SCAN), so that hold repair also sees the
# shift paths.
if {$mode eq "func" && ![info exists ::env(FEC_FLOW_SCAN)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ENVIRONMENT
set data_inputs [all_inputs -no_clocks]
# Views for fec_top are written without drivers, because write_timing_model
# would count the driving cell into every arc of the abstract.
if {![info exists ::env(FEC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# PORTS ON clk
if {$mode eq "func"} {
    set budget [expr {0.65 * $period}]
} else {
    set budget [expr {0.50 * $period}]
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# SCAN ENABLE IN THE FLOW
# scan_en only moves in shift, at the 10 ns test clock, so the flow gives it no
# input budget at the line period.
if {$mode eq "func" && [info exists ::env(FEC_FLOW_SCAN)]} {
    set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
}
