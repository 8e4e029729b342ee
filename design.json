{
  "top": "htt",
  "files": [
    "rtl/htt_clock_gate.sv",
    "rtl/htt_mem_collar.sv",
    "rtl/htt_mem_test_column.sv",
    "rtl/htt_mem_test.sv",
    "rtl/htt_sram_2p_256x32.sv",
    "rtl/htt_sram_2p_512x32.sv",
    "rtl/htt_reset_ctrl.sv",
    "rtl/htt_link_rx.sv",
    "rtl/htt_hit_buffer.sv",
    "rtl/htt_vote_gen.sv",
    "rtl/htt_accum_bank.sv",
    "rtl/htt_peak_finder.sv",
    "rtl/htt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "htt_tb",
    "files": [
      "tb/htt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=beyond",
      "+test=peak",
      "+test=links",
      "+test=order",
      "+test=config",
      "+test=reset",
      "+test=burst",
      "+test=alias",
      "+test=workload",
      "+test=memtest",
      "+test=memoptions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/htt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/htt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mhits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Front-end Electronic for CBM-ToF"
    ]
  }
}
