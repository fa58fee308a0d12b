# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow runs mode "flow", which is func with scan_en left
# free and timed, so placement and repair also see the shift paths and pad them for hold.
set mode func
if {[info exists ::env(ACS_SDC_MODE)]} { set mode $::env(ACS_SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift flow}} { error "lag_partition.sdc: unknown mode $mode" }

# CLOCK
if {$mode eq "shift"} {
    set clock_name clk_scan
    set period 50.0
} else {
    set clock_name clk_corr
    set period 12.5
}
create_clock -name $clock_name -period $period [get_ports clk]

set setup_uncertainty 0.4
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock_name]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock_name]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# PORT ELECTRICAL
# The flow's own mode leaves the clock port without a driving cell, because the abstract views are
# written from the flow's constraints and would count that cell into every arc.
if {$mode eq "flow"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# TEST CONTROL
if {$mode eq "func"} {
    # Scan shift is off in functional operation, so the scan muxes pass functional data only.
    set_case_analysis 0 [get_ports scan_en]
}

# BUDGETS
# Port delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# A hop between neighbouring partitions crosses a 30 um channel. Each input budget is the arrival at the
# pin after the neighbour's clock edge, and each output budget is the channel plus what the neighbour
# keeps for its own input path, so the two sides together leave one setup uncertainty of the period.
# The minimum input delay lets the neighbour's clock run 0.2 ns early, so each partition pads its own
# inputs for hold.
set channel 0.1
set skew_allowance 0.2
proc hop_output_delay {period uncertainty arrival channel} {
    expr {$channel + $period - $uncertainty - $arrival}
}

# CHAIN INPUTS AND OUTPUTS
set chain_inputs [get_ports {ref_in[*] dly_in[*] dump_in}]
set chain_outputs [get_ports {ref_out[*] dly_out[*] dump_out}]
set chain_arrival 1.5
set chain_required [hop_output_delay $period $setup_uncertainty $chain_arrival $channel]
set_input_delay {*}$outside -max $chain_arrival $chain_inputs
set_input_delay {*}$outside -min [expr {-$skew_allowance}] $chain_inputs
set_output_delay {*}$outside -max $chain_required $chain_outputs
set_output_delay {*}$outside -min $skew_allowance $chain_outputs

# LAG UNLOAD TO THE INTEGRATOR
set lag_outputs [get_ports {lag_data[*] lag_valid}]
set_output_delay {*}$outside -max 4.0 $lag_outputs
set_output_delay {*}$outside -min 0.0 $lag_outputs

# RESET
# rst_n leaves the top's reset synchronizer, so its release is timed by recovery and removal checks.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$skew_allowance}] [get_ports rst_n]

# SCAN
set scan_arrival [expr {0.4 * $period}]
set scan_required [hop_output_delay $period $setup_uncertainty $scan_arrival $channel]
set_input_delay {*}$outside -max $scan_arrival [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {-$skew_allowance}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_required [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $skew_allowance [get_ports {scan_out[*]}]
if {$mode ne "func"} {
    set_input_delay {*}$outside -max $scan_arrival [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
