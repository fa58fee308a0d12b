include = "signoff/motril_acs.limits.toml"
design = "designs/motril_acs.json"

# The partition's views: the routed ones, or those of the placed partition for early sign-off in CI.
[vars]
partition_views = "build/flow/lag_partition/views"

[files]
synth = "build/flow/motril_acs/results/sky130hd/motril_acs/base/1_2_yosys.v"
odb = "build/flow/motril_acs/results/sky130hd/motril_acs/base/6_final.odb"
gds = "build/flow/motril_acs/results/sky130hd/motril_acs/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/motril_acs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/motril_acs.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/motril_acs.capture.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "acs_digitizer"
lef = "macros/acs_digitizer/acs_digitizer.lef"
lib = { slow = "macros/acs_digitizer/acs_digitizer_ss_100C_1v60.lib", typical = "macros/acs_digitizer/acs_digitizer_tt_025C_1v80.lib", fast = "macros/acs_digitizer/acs_digitizer_ff_n40C_1v95.lib" }
model = ["macros/acs_digitizer/acs_digitizer_model.sv"]

[[macro]]
name = "lag_partition"
lef = "$partition_views/lag_partition.lef"
gds = "build/flow/lag_partition/views/6_final.gds"
lib = { slow = "$partition_views/lag_partition_slow.lib", typical = "$partition_views/lag_partition_typical.lib", fast = "$partition_views/lag_partition_fast.lib" }

[[timing.analog_port]]
name = ["adc_vin_p", "adc_vin_n"]
reason = "IF input, wired straight to the digitizer's analog pins"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# PORT BUDGETS OF THE TEST PORTS AND TEST MODES
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
[[timing.port]]
name = "cap_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
[[timing.port]]
name = "ro_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]
[[timing.port]]
name = "sw_state"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
[[timing.port]]
name = "reg_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
[[timing.port]]
name = "corr_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
