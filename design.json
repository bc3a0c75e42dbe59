{
 "top": "rtu",
 "files": [
  "rtl/rtu_pkg.sv",
  "rtl/allocator.sv",
  "rtl/batch_ctrl.sv",
  "rtl/box_lane.sv",
  "rtl/csr_frontend.sv",
  "rtl/csr_registers.sv",
  "rtl/divide_step.sv",
  "rtl/filter.sv",
  "rtl/fp16_from_fp32.sv",
  "rtl/fp16_multiply.sv",
  "rtl/fp16_nextup.sv",
  "rtl/fp16_normalize.sv",
  "rtl/fp16_round.sv",
  "rtl/fp16_subtract.sv",
  "rtl/leaf_merge.sv",
  "rtl/list_reader.sv",
  "rtl/list_store.sv",
  "rtl/node_arbiter.sv",
  "rtl/node_broadcast.sv",
  "rtl/node_convert.sv",
  "rtl/node_latency_monitor.sv",
  "rtl/ray_convert.sv",
  "rtl/ray_dispatch.sv",
  "rtl/ray_store.sv",
  "rtl/rtu.sv",
  "rtl/rtu_clock_gate.sv",
  "rtl/rtu_reset_sync.sv",
  "rtl/rtu_slice.sv",
  "rtl/rtu_sram_128x64.sv",
  "rtl/rtu_sram_256x64.sv",
  "rtl/rtu_sync.sv",
  "rtl/skid_buffer.sv",
  "rtl/span_issue.sv",
  "rtl/span_retire.sv",
  "rtl/span_stack.sv",
  "rtl/stream_merge.sv",
  "rtl/tag_store.sv",
  "rtl/tmax_route.sv",
  "rtl/tmax_update.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "reg_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "rtu_tb",
  "files": [
   "tb/rtu_tb_pkg.sv",
   "tb/rtu_tb_host.sv",
   "tb/rtu_tb_node_cache.sv",
   "tb/rtu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=r1_sequence,span_spacing,span_counts,leaf_share",
   "+test=r2_deep",
   "+test=r6_short",
   "+test=numeric",
   "+test=deep_order",
   "+test=tmax",
   "+test=csr",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/traverse.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x64",
  "rtu_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rtu.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_box_tests_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
