{
 "top": "motril_acs",
 "files": [
  "rtl/acs_pkg.sv",
  "rtl/acs_bank_select.sv",
  "rtl/acs_capture.sv",
  "rtl/acs_capture_bus.sv",
  "rtl/acs_clock_gate.sv",
  "rtl/acs_clock_mux.sv",
  "rtl/acs_correction.sv",
  "rtl/acs_correction_compressor.sv",
  "rtl/acs_correction_csa.sv",
  "rtl/acs_correction_fifo.sv",
  "rtl/acs_correction_lane.sv",
  "rtl/acs_digitizer.sv",
  "rtl/acs_divider.sv",
  "rtl/acs_frame_control.sv",
  "rtl/acs_integrator.sv",
  "rtl/acs_reg_access.sv",
  "rtl/acs_reg_port.sv",
  "rtl/acs_regs.sv",
  "rtl/acs_reset_sync.sv",
  "rtl/acs_sram.sv",
  "rtl/acs_sync.sv",
  "rtl/lag_cell.sv",
  "rtl/lag_partition.sv",
  "rtl/motril_acs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "adc_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "reg_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  },
  {
   "port": "scan_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "corr_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "motril_acs_tb",
  "files": [
   "tb/motril_acs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 5,
  "plusargs": [
   "+test=workload",
   "+test=vvtable",
   "+test=backpressure",
   "+test=states",
   "+test=framebits",
   "+test=nostate",
   "+test=resets_alone",
   "+test=resets_min",
   "+test=resets_unload",
   "+test=resets_transfer",
   "+test=test_mode"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/acs_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8",
  "acs_digitizer",
  "lag_partition"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/motril_acs/config.mk",
  "sdc": [
   "constraints/motril_acs.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}