{
 "top": "classifier",
 "files": [
  "build/classifier_stats/src/rtl/hrs_pkg.sv",
  "build/classifier_stats/src/rtl/clock_gate.sv",
  "build/classifier_stats/src/rtl/sram_256x64.sv",
  "build/classifier_stats/src/rtl/sram_256x128.sv",
  "build/classifier_stats/src/rtl/probe_hash.sv",
  "build/classifier_stats/src/rtl/counter_filter.sv",
  "build/classifier_stats/src/rtl/verify_queue.sv",
  "build/classifier_stats/src/rtl/verify_engine.sv",
  "build/classifier_stats/src/rtl/bank_control.sv",
  "build/classifier_stats/src/rtl/hit_output.sv",
  "build/classifier_stats/src/rtl/bloom_bank.sv",
  "build/classifier_stats/src/rtl/sync_2ff.sv",
  "build/classifier_stats/src/rtl/reset_sync.sv",
  "build/classifier_stats/src/rtl/sram_2048x39.sv",
  "build/classifier_stats/src/rtl/regfile_64x64.sv",
  "build/classifier_stats/src/rtl/apb_port.sv",
  "build/classifier_stats/src/rtl/control_engine.sv",
  "build/classifier_stats/src/rtl/trie_lookup.sv",
  "build/classifier_stats/src/rtl/top_header_port.sv",
  "build/classifier_stats/src/rtl/dp_round_robin.sv",
  "build/classifier_stats/src/rtl/dp_lane_fifo.sv",
  "build/classifier_stats/src/rtl/dp_record_fifo.sv",
  "build/classifier_stats/src/rtl/crossproduct_generator.sv",
  "build/classifier_stats/src/rtl/crossbar.sv",
  "build/classifier_stats/src/rtl/bank_link.sv",
  "build/classifier_stats/src/rtl/hit_collector.sv",
  "build/classifier_stats/src/rtl/filter_stats.sv",
  "build/classifier_stats/src/rtl/classifier.sv"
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
   "build/classifier_stats/src/tb/classifier_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/classifier_stats/src/tests/cases"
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
   "+test=reset_spacing",
   "+test=stats"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/classifier_stats/src/model/hrs/classifier.py",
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
