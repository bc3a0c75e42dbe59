{
 "top": "rtu_slice",
 "files": [
  "rtl/rtu_pkg.sv",
  "rtl/allocator.sv",
  "rtl/batch_ctrl.sv",
  "rtl/box_lane.sv",
  "rtl/filter.sv",
  "rtl/fp16_multiply.sv",
  "rtl/fp16_nextup.sv",
  "rtl/fp16_normalize.sv",
  "rtl/fp16_round.sv",
  "rtl/fp16_subtract.sv",
  "rtl/list_reader.sv",
  "rtl/list_store.sv",
  "rtl/ray_store.sv",
  "rtl/rtu_clock_gate.sv",
  "rtl/rtu_slice.sv",
  "rtl/rtu_sram_128x64.sv",
  "rtl/rtu_sram_256x64.sv",
  "rtl/span_issue.sv",
  "rtl/span_retire.sv",
  "rtl/span_stack.sv",
  "rtl/tag_store.sv",
  "rtl/tmax_update.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "rtu_tb",
  "files": [
   "rtl/csr_frontend.sv",
   "rtl/csr_registers.sv",
   "rtl/divide_step.sv",
   "rtl/fp16_from_fp32.sv",
   "rtl/leaf_merge.sv",
   "rtl/node_arbiter.sv",
   "rtl/node_broadcast.sv",
   "rtl/node_convert.sv",
   "rtl/node_latency_monitor.sv",
   "rtl/ray_convert.sv",
   "rtl/ray_dispatch.sv",
   "rtl/rtu.sv",
   "rtl/rtu_reset_sync.sv",
   "rtl/rtu_sync.sv",
   "rtl/skid_buffer.sv",
   "rtl/stream_merge.sv",
   "rtl/tmax_route.sv",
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
  "instance": "dut.u_slice_0",
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=r1_sequence,span_spacing,span_counts",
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
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rtu_slice.func.sdc"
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
