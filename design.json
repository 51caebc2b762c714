{
  "top": "kosciuszko",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/set_buffer.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "build/rtl_mended/rtl/qt_walk.sv",
    "rtl/rd_compare.sv",
    "rtl/merge_xbar.sv",
    "rtl/ref_assembler.sv",
    "rtl/line_buffer.sv",
    "build/rtl_mended/rtl/apb_regs.sv",
    "build/rtl_mended/rtl/kosciuszko.sv"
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
      "tb/bench_pkg.sv",
      "tb/apb_host.sv",
      "tb/neighbours.sv",
      "tb/kosciuszko_tb.sv"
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
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kosciuszko.func.sdc"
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
