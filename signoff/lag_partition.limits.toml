kind = "block"
kit = "sky130hd"
cells = 35000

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
ir_drop_pct = 1

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk_corr"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# The partition's outline at the specified 52% starting utilization (frozen RTL, cell area with scan flops).
[[goal]]
figure = "die_area_um2"
max = 280000
