{
 "top": "lag_partition",
 "files": [
  "rtl/acs_pkg.sv",
  "rtl/acs_clock_gate.sv",
  "rtl/lag_cell.sv",
  "rtl/lag_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "lag_partition_tb",
  "files": [
   "tests/unit/lag_partition_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 5,
  "plusargs": [
   "+seed=7",
   "+seed=11",
   "+seed=23"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/acs_model.py",
 "macros": [],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/lag_partition/config.mk",
  "sdc": [
   "constraints/lag_partition.sdc"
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
