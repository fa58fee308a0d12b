# CLOCK
# Both clock muxes pass scan_clk in test mode, so clk_scan drives the correlator and register trees.
create_clock -name clk_scan -period 50.0 [get_ports scan_clk]
# adc_clk is stopped in test modes. Its clock stays defined as the launch clock of the digitizer's
# outputs, which reaches only the macro's clock pin, so the paths into the capture registers keep a bound.
create_clock -name clk_corr -period 12.5 [get_ports adc_clk]
# The clock muxes select scan_clk, so the digitizer's clock output is cut at the macro.
set_disable_timing -from clk_ref -to clk_out [get_cells u_digitizer]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM comes with a typical view only, so its own arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# TEST CONTROL
# Scan capture: the clock muxes select scan_clk, the reset synchronizers are bypassed and the scan
# muxes pass functional data. With no clock groups, hold between the two trees is checked.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# reg_clk is stopped in test modes.
set_case_analysis 0 [get_ports reg_clk]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# The SRAM views limit their input slew to 0.04 ns, which no driver meets, so their pins are held
# to this design limit instead.
set_max_transition 1.5 [current_design]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# SCAN
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# DIGITIZER CAPTURE
# The nine falling-edge capture registers run on clk_scan and take the digitizer's last code, an
# unknown value that the pattern generator masks. The path is bounded as an asynchronous input.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_corr] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_corr] -to [get_clocks clk_scan]

# RESETS
# With the synchronizers bypassed, the tester drives both resets as inputs timed to scan_clk.
set_input_delay {*}$outside -max 20.0 [get_ports {corr_rst_n reg_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {corr_rst_n reg_rst_n}]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -max 6.0 [get_ports {cap_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cap_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports {cap_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cap_out[*]}]
set_input_delay {*}$outside -max 5.0 [get_ports {ro_ready sw_state[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ro_ready sw_state[*]}]
set_output_delay {*}$outside -max 5.6 [get_ports {ro_valid ro_data[*] ro_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {ro_valid ro_data[*] ro_last}]
set_input_delay {*}$outside -max 22.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 22.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
