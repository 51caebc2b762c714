{
 "top": "kosciuszko",
 "files": [
  "build/rtl_lc_a1/rtl/clock_gate.sv",
  "build/rtl_lc_a1/rtl/sync_bit.sv",
  "build/rtl_lc_a1/rtl/reset_sync.sv",
  "build/rtl_lc_a1/rtl/skid_buffer.sv",
  "build/rtl_lc_a1/rtl/sram_64x64.sv",
  "build/rtl_lc_a1/rtl/sram_512x64.sv",
  "build/rtl_lc_a1/rtl/sram_512x32.sv",
  "build/rtl_lc_a1/rtl_lc/qt_walk.sv",
  "build/rtl_lc_a1/rtl/rd_compare.sv",
  "build/rtl_lc_a1/rtl/merge_xbar.sv",
  "build/rtl_lc_a1/rtl_lc/head_queue.sv",
  "build/rtl_lc_a1/rtl_lc/ref_assembler.sv",
  "build/rtl_lc_a1/rtl/line_buffer.sv",
  "build/rtl_lc_a1/rtl/apb_regs.sv",
  "build/rtl_lc_a1/rtl_lc/kosciuszko.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.474,
   "target_ns": 8.474
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  "top": "kosciuszko_tb",
  "files": [
   "build/rtl_lc_a1/tb/bench_pkg.sv",
   "build/rtl_lc_a1/tb/apb_host.sv",
   "build/rtl_lc_a1/tb/neighbours.sv",
   "build/rtl_lc_a1/tb/kosciuszko_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +case=workload",
   "+test=backpressure +case=backpressure +seed=1",
   "+test=backpressure +case=backpressure +seed=2",
   "+test=backpressure +case=workload +seed=3",
   "+test=rst_core +case=defaults",
   "+test=rst_apb +case=workload",
   "+test=rst_min +case=defaults +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=regs +case=commit",
   "+test=edges +case=edges_a,edges_b,size_restart",
   "+test=malformed +case=malformed",
   "+test=nested +case=nested,merge_hold,cost_beside_last,paused_last,cost_first_word",
   "+test=enable +case=workload"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/kosciuszko_model.py",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings_lc.tcl",
  "sdc": [
   "constraints/kosciuszko_b.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_ctu_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
