{
 "top": "rtu",
 "files": [
  "build/eco_fix/rtl/rtu_pkg.sv",
  "build/eco_fix/rtl/allocator.sv",
  "build/eco_fix/rtl/batch_ctrl.sv",
  "build/eco_fix/rtl/box_lane.sv",
  "build/eco_fix/rtl/csr_frontend.sv",
  "build/eco_fix/rtl/csr_registers.sv",
  "build/eco_fix/rtl/divide_step.sv",
  "build/eco_fix/rtl/filter.sv",
  "build/eco_fix/rtl/fp16_from_fp32.sv",
  "build/eco_fix/rtl/fp16_multiply.sv",
  "build/eco_fix/rtl/fp16_nextup.sv",
  "build/eco_fix/rtl/fp16_normalize.sv",
  "build/eco_fix/rtl/fp16_round.sv",
  "build/eco_fix/rtl/fp16_subtract.sv",
  "build/eco_fix/rtl/leaf_merge.sv",
  "build/eco_fix/rtl/list_reader.sv",
  "build/eco_fix/rtl/list_store.sv",
  "build/eco_fix/rtl/node_arbiter.sv",
  "build/eco_fix/rtl/node_broadcast.sv",
  "build/eco_fix/rtl/node_convert.sv",
  "build/eco_fix/rtl/node_latency_monitor.sv",
  "build/eco_fix/rtl/ray_convert.sv",
  "build/eco_fix/rtl/ray_dispatch.sv",
  "build/eco_fix/rtl/ray_store.sv",
  "build/eco_fix/rtl/rtu.sv",
  "build/eco_fix/rtl/rtu_clock_gate.sv",
  "build/eco_fix/rtl/rtu_reset_sync.sv",
  "build/eco_fix/rtl/rtu_slice.sv",
  "build/eco_fix/rtl/rtu_sram_128x64.sv",
  "build/eco_fix/rtl/rtu_sram_256x64.sv",
  "build/eco_fix/rtl/rtu_sync.sv",
  "build/eco_fix/rtl/skid_buffer.sv",
  "build/eco_fix/rtl/span_issue.sv",
  "build/eco_fix/rtl/span_retire.sv",
  "build/eco_fix/rtl/span_stack.sv",
  "build/eco_fix/rtl/stream_merge.sv",
  "build/eco_fix/rtl/tag_store.sv",
  "build/eco_fix/rtl/tmax_route.sv",
  "build/eco_fix/rtl/tmax_update.sv"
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
   "build/eco_fix/tb/rtu_tb_pkg.sv",
   "build/eco_fix/tb/rtu_tb_host.sv",
   "build/eco_fix/tb/rtu_tb_node_cache.sv",
   "build/eco_fix/tb/rtu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=r1_sequence",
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
