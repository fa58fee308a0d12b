include = "signoff/motril_acs.limits.toml"
design = "designs/motril_acs.json"
# The top has about 54,000 instances and a die of 5.3 mm2, so every tool gets four times its time-out.
patience = 4

# The partition's views: the routed ones, or those of the placed partition for early sign-off in CI.
[vars]
partition_views = "build/flow/lag_partition/views"

# The signed-off layout is the routed top after its ECO (make top-eco), which may only resize cells,
# add buffers and gate the scan outputs with test_mode, and keeps its ports, pins and outline.
[files]
synth = "build/flow/motril_acs/results/sky130hd/motril_acs/base/1_2_yosys.v"
odb = "build/flow/motril_acs/results/sky130hd/motril_acs/eco/6_final.odb"
gds = "build/flow/motril_acs/results/sky130hd/motril_acs/eco/6_final.gds"

# The ECO's start is the flow's layout with the nets renamed apart from the cells.
[frozen]
start = "build/flow/motril_acs/results/sky130hd/motril_acs/eco/eco_named.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
except = ["scan_out*"]
reason = "the structure step puts an AND with test_mode ahead of each scan_out port's buffer, so that scan_out is 0 in functional mode, as in the RTL; the chains are unchanged in both test modes"

# POWER FEED
# The chip's supply meets the block at the ends of its met5 straps on the west and east edges, and
# VDDA and VSSA only at their own pins on the south edge. Written by scripts/power_sources.py from
# the routed top; the grid is fixed by the floorplan, so it changes only with the floorplan.
[power]
sources.VDD = [["met5", 5.40, 32.64], ["met5", 5.40, 59.84], ["met5", 5.40, 87.04], ["met5", 5.40, 114.24], ["met5", 5.40, 141.44], ["met5", 5.40, 168.64], ["met5", 5.40, 195.84], ["met5", 5.40, 223.04], ["met5", 5.40, 250.24], ["met5", 5.40, 277.44], ["met5", 5.40, 304.64], ["met5", 5.40, 331.84], ["met5", 5.40, 359.04], ["met5", 5.40, 386.24], ["met5", 5.40, 413.44], ["met5", 5.40, 440.64], ["met5", 5.40, 467.84], ["met5", 5.40, 495.04], ["met5", 5.40, 522.24], ["met5", 5.40, 549.44], ["met5", 5.40, 576.64], ["met5", 5.40, 603.84], ["met5", 5.40, 631.04], ["met5", 5.40, 658.24], ["met5", 5.40, 685.44], ["met5", 5.40, 712.64], ["met5", 5.40, 739.84], ["met5", 5.40, 767.04], ["met5", 5.40, 794.24], ["met5", 5.40, 821.44], ["met5", 5.40, 848.64], ["met5", 5.40, 875.84], ["met5", 5.40, 903.04], ["met5", 5.40, 930.24], ["met5", 5.40, 957.44], ["met5", 5.40, 984.64], ["met5", 5.40, 1011.84], ["met5", 5.40, 1039.04], ["met5", 5.40, 1066.24], ["met5", 5.40, 1093.44], ["met5", 5.40, 1120.64], ["met5", 5.40, 1147.84], ["met5", 5.40, 1175.04], ["met5", 5.40, 1202.24], ["met5", 5.40, 1229.44], ["met5", 5.40, 1256.64], ["met5", 5.40, 1283.84], ["met5", 5.40, 1311.04], ["met5", 5.40, 1338.24], ["met5", 5.40, 1365.44], ["met5", 5.40, 1392.64], ["met5", 5.40, 1419.84], ["met5", 5.40, 1447.04], ["met5", 5.40, 1474.24], ["met5", 5.40, 1501.44], ["met5", 5.40, 1528.64], ["met5", 5.40, 1555.84], ["met5", 5.40, 1583.04], ["met5", 5.40, 1610.24], ["met5", 5.40, 1637.44], ["met5", 5.40, 1664.64], ["met5", 5.40, 1691.84], ["met5", 5.40, 1719.04], ["met5", 5.40, 1746.24], ["met5", 5.40, 1773.44], ["met5", 5.40, 1800.64], ["met5", 5.40, 1827.84], ["met5", 2903.18, 32.64], ["met5", 2903.18, 59.84], ["met5", 2903.18, 87.04], ["met5", 2903.18, 114.24], ["met5", 2903.18, 141.44], ["met5", 2903.18, 168.64], ["met5", 2903.18, 195.84], ["met5", 2903.18, 223.04], ["met5", 2903.18, 250.24], ["met5", 2903.18, 277.44], ["met5", 2903.18, 304.64], ["met5", 2903.18, 331.84], ["met5", 2903.18, 359.04], ["met5", 2903.18, 386.24], ["met5", 2903.18, 413.44], ["met5", 2903.18, 440.64], ["met5", 2903.18, 467.84], ["met5", 2903.18, 495.04], ["met5", 2903.18, 522.24], ["met5", 2903.18, 549.44], ["met5", 2903.18, 576.64], ["met5", 2903.18, 603.84], ["met5", 2903.18, 631.04], ["met5", 2903.18, 658.24], ["met5", 2903.18, 685.44], ["met5", 2903.18, 712.64], ["met5", 2903.18, 739.84], ["met5", 2903.18, 767.04], ["met5", 2903.18, 794.24], ["met5", 2903.18, 821.44], ["met5", 2903.18, 848.64], ["met5", 2903.18, 875.84], ["met5", 2903.18, 903.04], ["met5", 2903.18, 930.24], ["met5", 2903.18, 957.44], ["met5", 2903.18, 984.64], ["met5", 2903.18, 1011.84], ["met5", 2903.18, 1039.04], ["met5", 2903.18, 1066.24], ["met5", 2903.18, 1093.44], ["met5", 2903.18, 1120.64], ["met5", 2903.18, 1147.84], ["met5", 2903.18, 1175.04], ["met5", 2903.18, 1202.24], ["met5", 2903.18, 1229.44], ["met5", 2903.18, 1256.64], ["met5", 2903.18, 1283.84], ["met5", 2903.18, 1311.04], ["met5", 2903.18, 1338.24], ["met5", 2903.18, 1365.44], ["met5", 2903.18, 1392.64], ["met5", 2903.18, 1419.84], ["met5", 2903.18, 1447.04], ["met5", 2903.18, 1474.24], ["met5", 2903.18, 1501.44], ["met5", 2903.18, 1528.64], ["met5", 2903.18, 1555.84], ["met5", 2903.18, 1583.04], ["met5", 2903.18, 1610.24], ["met5", 2903.18, 1637.44], ["met5", 2903.18, 1664.64], ["met5", 2903.18, 1691.84], ["met5", 2903.18, 1719.04], ["met5", 2903.18, 1746.24], ["met5", 2903.18, 1773.44], ["met5", 2903.18, 1800.64], ["met5", 2903.18, 1827.84]]
sources.VSS = [["met5", 5.40, 19.04], ["met5", 5.40, 46.24], ["met5", 5.40, 73.44], ["met5", 5.40, 100.64], ["met5", 5.40, 127.84], ["met5", 5.40, 155.04], ["met5", 5.40, 182.24], ["met5", 5.40, 209.44], ["met5", 5.40, 236.64], ["met5", 5.40, 263.84], ["met5", 5.40, 291.04], ["met5", 5.40, 318.24], ["met5", 5.40, 345.44], ["met5", 5.40, 372.64], ["met5", 5.40, 399.84], ["met5", 5.40, 427.04], ["met5", 5.40, 454.24], ["met5", 5.40, 481.44], ["met5", 5.40, 508.64], ["met5", 5.40, 535.84], ["met5", 5.40, 563.04], ["met5", 5.40, 590.24], ["met5", 5.40, 617.44], ["met5", 5.40, 644.64], ["met5", 5.40, 671.84], ["met5", 5.40, 699.04], ["met5", 5.40, 726.24], ["met5", 5.40, 753.44], ["met5", 5.40, 780.64], ["met5", 5.40, 807.84], ["met5", 5.40, 835.04], ["met5", 5.40, 862.24], ["met5", 5.40, 889.44], ["met5", 5.40, 916.64], ["met5", 5.40, 943.84], ["met5", 5.40, 971.04], ["met5", 5.40, 998.24], ["met5", 5.40, 1025.44], ["met5", 5.40, 1052.64], ["met5", 5.40, 1079.84], ["met5", 5.40, 1107.04], ["met5", 5.40, 1134.24], ["met5", 5.40, 1161.44], ["met5", 5.40, 1188.64], ["met5", 5.40, 1215.84], ["met5", 5.40, 1243.04], ["met5", 5.40, 1270.24], ["met5", 5.40, 1297.44], ["met5", 5.40, 1324.64], ["met5", 5.40, 1351.84], ["met5", 5.40, 1379.04], ["met5", 5.40, 1406.24], ["met5", 5.40, 1433.44], ["met5", 5.40, 1460.64], ["met5", 5.40, 1487.84], ["met5", 5.40, 1515.04], ["met5", 5.40, 1542.24], ["met5", 5.40, 1569.44], ["met5", 5.40, 1596.64], ["met5", 5.40, 1623.84], ["met5", 5.40, 1651.04], ["met5", 5.40, 1678.24], ["met5", 5.40, 1705.44], ["met5", 5.40, 1732.64], ["met5", 5.40, 1759.84], ["met5", 5.40, 1787.04], ["met5", 5.40, 1814.24], ["met5", 2903.18, 19.04], ["met5", 2903.18, 46.24], ["met5", 2903.18, 73.44], ["met5", 2903.18, 100.64], ["met5", 2903.18, 127.84], ["met5", 2903.18, 155.04], ["met5", 2903.18, 182.24], ["met5", 2903.18, 209.44], ["met5", 2903.18, 236.64], ["met5", 2903.18, 263.84], ["met5", 2903.18, 291.04], ["met5", 2903.18, 318.24], ["met5", 2903.18, 345.44], ["met5", 2903.18, 372.64], ["met5", 2903.18, 399.84], ["met5", 2903.18, 427.04], ["met5", 2903.18, 454.24], ["met5", 2903.18, 481.44], ["met5", 2903.18, 508.64], ["met5", 2903.18, 535.84], ["met5", 2903.18, 563.04], ["met5", 2903.18, 590.24], ["met5", 2903.18, 617.44], ["met5", 2903.18, 644.64], ["met5", 2903.18, 671.84], ["met5", 2903.18, 699.04], ["met5", 2903.18, 726.24], ["met5", 2903.18, 753.44], ["met5", 2903.18, 780.64], ["met5", 2903.18, 807.84], ["met5", 2903.18, 835.04], ["met5", 2903.18, 862.24], ["met5", 2903.18, 889.44], ["met5", 2903.18, 916.64], ["met5", 2903.18, 943.84], ["met5", 2903.18, 971.04], ["met5", 2903.18, 998.24], ["met5", 2903.18, 1025.44], ["met5", 2903.18, 1052.64], ["met5", 2903.18, 1079.84], ["met5", 2903.18, 1107.04], ["met5", 2903.18, 1134.24], ["met5", 2903.18, 1161.44], ["met5", 2903.18, 1188.64], ["met5", 2903.18, 1215.84], ["met5", 2903.18, 1243.04], ["met5", 2903.18, 1270.24], ["met5", 2903.18, 1297.44], ["met5", 2903.18, 1324.64], ["met5", 2903.18, 1351.84], ["met5", 2903.18, 1379.04], ["met5", 2903.18, 1406.24], ["met5", 2903.18, 1433.44], ["met5", 2903.18, 1460.64], ["met5", 2903.18, 1487.84], ["met5", 2903.18, 1515.04], ["met5", 2903.18, 1542.24], ["met5", 2903.18, 1569.44], ["met5", 2903.18, 1596.64], ["met5", 2903.18, 1623.84], ["met5", 2903.18, 1651.04], ["met5", 2903.18, 1678.24], ["met5", 2903.18, 1705.44], ["met5", 2903.18, 1732.64], ["met5", 2903.18, 1759.84], ["met5", 2903.18, 1787.04], ["met5", 2903.18, 1814.24]]
sources.VDDA = [["met4", 1544.68, 1.00]]
sources.VSSA = [["met4", 1574.12, 1.00]]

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

# The digitizer's views are written from its figures by macros/acs_digitizer/generate_views.py.
[[rebuilt]]
committed = "macros/acs_digitizer/acs_digitizer*"
built = "build/views/acs_digitizer/acs_digitizer*"

[[timing.macro_pin]]
name = ["u_sram_*/u_macro/*"]
reason = "the SRAM views limit every input's slew to 0.04 ns, which no driver meets, so the SDC holds these pins to the design's 1.5 ns"

[[timing.analog_port]]
name = ["adc_vin_p", "adc_vin_n"]
reason = "IF input, wired straight to the digitizer's analog pins"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["corr_rst_n"]
to = ["u_corr_reset_sync.meta_q", "u_corr_reset_sync.sync_q"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk_corr reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["corr_rst_n"]
to = ["u_reg_port.u_corr_reset_sync.meta_q", "u_reg_port.u_corr_reset_sync.sync_q"]
modes = ["func"]
reason = "asserted asynchronously, released through the register port's own clk_reg synchronizer, which holds off its acknowledge while the clk_corr domain is in reset. At any edge its output reaches one register only (ack_q as an acknowledge is taken, request_q as a transfer ends)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta_q", "u_reg_reset_sync.sync_q"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk_reg reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_access.access_ack"]
reason = "register port handshake: the request into clk_corr and the acknowledge back into clk_reg, two stages each"

[[crossing]]
scheme = "other"
from = ["u_digitizer.code", "u_digitizer.frame"]
to = ["u_capture.code_fall_q", "u_capture.frame_fall_q"]
modes = ["shift", "capture"]
reason = "test modes: adc_clk is stopped for the whole test, so the digitizer holds a code that is not known; the nine capture registers on clk_scan take it, and the pattern generator masks them in every capture (integration notes, Port budgets)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "holding registers, loaded only when a request is accepted and read in clk_corr after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_access.access_rdata"]
reason = "read data, held from before the acknowledge until the next access, and taken in clk_reg after the synchronized acknowledge"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch at the head of chain 4, whose first flip-flops are the digitizer capture's falling-edge ones"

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
