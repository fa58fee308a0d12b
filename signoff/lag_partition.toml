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

# OWN BENCH
[[extra_bench]]
top = "lag_partition_tb"
files = ["tests/unit/lag_partition_tb.sv"]
plusargs = ["+seed=7"]
