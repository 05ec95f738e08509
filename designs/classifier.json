{
 "top": "classifier",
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
  "rtl/bloom_bank.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_2048x39.sv",
  "rtl/regfile_64x64.sv",
  "rtl/apb_port.sv",
  "rtl/control_engine.sv",
  "rtl/trie_lookup.sv",
  "rtl/top_header_port.sv",
  "rtl/dp_round_robin.sv",
  "rtl/dp_lane_fifo.sv",
  "rtl/dp_record_fifo.sv",
  "rtl/crossproduct_generator.sv",
  "rtl/crossbar.sv",
  "rtl/bank_link.sv",
  "rtl/hit_collector.sv",
  "rtl/classifier.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "classifier_tb",
  "files": [
   "tb/classifier_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 36,
  "plusargs": [
   "+test=basic",
   "+test=workload",
   "+test=peak",
   "+test=matches",
   "+test=update",
   "+test=backpressure",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=reset_edges",
   "+test=handshake",
   "+test=reset_spacing"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/hrs/classifier.py",
 "macros": [
  "bloom_bank",
  "fakeram7_2048x39",
  "fakeregfile_64x64",
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/classifier.mk",
  "sdc": [
   "constraints/classifier.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
