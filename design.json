{
  "top": "axt_analyzer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512.sv",
    "rtl/mac_lane.sv",
    "rtl/ref_accumulator.sv",
    "rtl/normalizer.sv",
    "rtl/power_sum.sv",
    "rtl/margin_converter.sv",
    "rtl/limit_checker.sv",
    "rtl/limit_arbiter.sv",
    "rtl/analysis_path.sv",
    "rtl/capture_aligner.sv",
    "rtl/ring_node.sv",
    "rtl/control_regs.sv",
    "rtl/mbist.sv",
    "rtl/axt_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "axt_analyzer_tb",
    "files": [
      "tb/axt_margin_pkg.sv",
      "tb/axt_tb_pkg.sv",
      "tb/axt_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=reject +seed=1",
      "+test=reject +seed=2",
      "+test=ring",
      "+test=bist",
      "+test=bist +stuck=acc_im_2 +stuck_flag=6",
      "+test=bist_restart",
      "+test=reset",
      "+test=zero",
      "+test=points +stuck=u_limit_mem +stuck_flag=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/axt_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
