# CLOCKS
# clk_corr enters at adc_clk and reaches the tree through the digitizer's clk_ref to clk_out arc and
# the clock mux, so its latency includes the macro.
create_clock -name clk_corr -period 12.5 [get_ports adc_clk]
create_clock -name clk_reg -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM comes with a typical view only, so its own arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# TEST CONTROL
# Functional operation: the clock muxes pass the functional clocks and every scan mux passes data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped in functional operation.
set_case_analysis 0 [get_ports scan_clk]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# The SRAM views limit their input slew to 0.04 ns, which no driver meets, so their pins are held
# to this design limit instead.
set_max_transition 1.5 [current_design]

# BUDGETS
# Port delays count from the mean clock arrival at the registers of their own clock.
source /opt/signoff/sdc.tcl
set corr_outside [at_mean_arrival clk_corr]
set reg_outside [at_mean_arrival clk_reg]

# CAPTURE BUS
set_input_delay {*}$corr_outside -max 6.0 [get_ports {cap_in[*]}]
set_input_delay {*}$corr_outside -min 0.0 [get_ports {cap_in[*]}]
set_output_delay {*}$corr_outside -max 6.0 [get_ports {cap_out[*]}]
set_output_delay {*}$corr_outside -min 0.0 [get_ports {cap_out[*]}]

# READOUT LINK
set_input_delay {*}$corr_outside -max 5.0 [get_ports ro_ready]
set_input_delay {*}$corr_outside -min 0.0 [get_ports ro_ready]
set_output_delay {*}$corr_outside -max 5.6 [get_ports {ro_valid ro_data[*] ro_last}]
set_output_delay {*}$corr_outside -min 0.0 [get_ports {ro_valid ro_data[*] ro_last}]

# SWITCHING STATE
set_input_delay {*}$corr_outside -max 5.0 [get_ports {sw_state[*]}]
set_input_delay {*}$corr_outside -min 0.0 [get_ports {sw_state[*]}]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 22.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 22.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# The chains stay wired in functional operation, so their ports are timed there too, with a fifth
# of the correlator period outside.
set_input_delay {*}$corr_outside -max 2.5 [get_ports {scan_in[*]}]
set_input_delay {*}$corr_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$corr_outside -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$corr_outside -min 0.0 [get_ports {scan_out[*]}]

# CLOCK DOMAIN CROSSING
# The register port is the only crossing between the asynchronous clk_reg and clk_corr. Its address,
# data and read data are held stable under the four-phase handshake, whose request and acknowledge
# pass two-stage synchronizers, so one correlator period bounds the transfer and hold is not checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_corr]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_corr] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_corr]
set_false_path -hold -from [get_clocks clk_corr] -to [get_clocks clk_reg]

# RESETS
# Both resets assert asynchronously and release through synchronizers of the domains they reach
# (corr_rst_n also through the register port's clk_reg one), so only a bound on the wire to the
# synchronizers and the asynchronous pins is kept.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {corr_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {corr_rst_n reg_rst_n}]
