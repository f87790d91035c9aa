{
 "top": "psel",
 "files": [
  "rtl/psel.v",
  "rtl/psel_cost.v",
  "rtl/psel_histout.v",
  "rtl/psel_icg.v",
  "rtl/psel_ingress.v",
  "rtl/psel_lengths.v",
  "rtl/psel_ram_128x64.v",
  "rtl/psel_ram_256x128.v",
  "rtl/psel_ram_256x64.v",
  "rtl/psel_ram_64x256.v",
  "rtl/psel_regs.v",
  "rtl/psel_reset_sync.v",
  "rtl/psel_rf_128x64.v",
  "rtl/psel_rf_64x64.v",
  "rtl/psel_ring.v",
  "rtl/psel_search.v",
  "rtl/psel_seq.v",
  "rtl/psel_sync.v",
  "rtl/psel_tokout.v",
  "rtl/psel_trace.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "psel_tb",
  "files": [
   "tb/psel_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=resets",
   "+test=framing",
   "+test=ring"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/psel_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeregfile_64x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/psel_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_page_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A High-Performance FPGA-Based Implementation of the LZSS Compression Algorithm"
  ]
 }
}