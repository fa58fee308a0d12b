kind = "block"
kit = "sky130hd"
cells = 30000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 7.2
acs_digitizer = 27.0

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "clk_corr"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "sw_state"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_products_per_cycle"
min = 1024

[[goal]]
figure = "bench_readout_cycles"
max = 1200

# The top's outline at the specified 46% starting utilization with the SRAMs, about 1.6:1 (frozen RTL).
[[goal]]
figure = "die_area_um2"
max = 5350000
