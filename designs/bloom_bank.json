{
 "top": "bloom_bank",
 "files": [
  "rtl/hrs_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/probe_hash.sv",
  "rtl/counter_filter.sv",
  "rtl/verify_queue.sv",
  "rtl/verify_engine.sv",
  "rtl/bank_control.sv",
  "rtl/hit_output.sv",
  "rtl/bloom_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bloom_bank_tb",
  "files": [
   "tb/bloom_bank_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 15,
  "plusargs": [
   "+test=filter",
   "+test=verify",
   "+test=control",
   "+test=update_traffic",
   "+test=workload",
   "+test=reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/hrs/classifier.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bloom_bank.mk",
  "sdc": [
   "constraints/bloom_bank.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
