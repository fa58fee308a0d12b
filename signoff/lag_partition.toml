include = "signoff/lag_partition.limits.toml"
design = "designs/lag_partition.json"

[files]
synth = "build/flow/lag_partition/results/sky130hd/lag_partition/base/1_2_yosys.v"
odb = "build/flow/lag_partition/results/sky130hd/lag_partition/base/6_final.odb"
gds = "build/flow/lag_partition/results/sky130hd/lag_partition/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lag_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lag_partition.sdc"]

# MACROS OF THE TOP'S BENCH
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "acs_digitizer"
lef = "macros/acs_digitizer/acs_digitizer.lef"
model = ["macros/acs_digitizer/acs_digitizer_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["lag_data[0]"]
reason = "every offset product is even, so the counters hold half counts and bit 0 of a lag sum is always 0"

# PORT BUDGETS
# One set for all four placements, from the partition's SDC.
[[timing.port]]
name = "ref_in*"
input_ns = [-0.2, 1.5]
[[timing.port]]
name = "dly_in*"
input_ns = [-0.2, 1.5]
[[timing.port]]
name = "dump_in"
input_ns = [-0.2, 1.5]
[[timing.port]]
name = "rst_n"
input_ns = [-0.2, 4.0]
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.2, 5.0]
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.2, 20.0]
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]
[[timing.port]]
name = "ref_out*"
modes = ["func"]
output_ns = [0.2, 10.7]
[[timing.port]]
name = "dly_out*"
modes = ["func"]
output_ns = [0.2, 10.7]
[[timing.port]]
name = "dump_out"
modes = ["func"]
output_ns = [0.2, 10.7]
[[timing.port]]
name = "ref_out*"
modes = ["shift"]
output_ns = [0.2, 48.2]
[[timing.port]]
name = "dly_out*"
modes = ["shift"]
output_ns = [0.2, 48.2]
[[timing.port]]
name = "dump_out"
modes = ["shift"]
output_ns = [0.2, 48.2]
[[timing.port]]
name = "lag_*"
output_ns = [0.0, 4.0]
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.2, 7.2]
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.2, 29.7]
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
