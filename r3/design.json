{
  "top": "axt_analyzer",
  "files": [
    "build/r3/src/rtl/clock_gate.sv",
    "build/r3/src/rtl/sync_2ff.sv",
    "build/r3/src/rtl/reset_sync.sv",
    "build/r3/src/rtl/mbist_collar.sv",
    "build/r3/src/rtl/sram_2p_512x32.sv",
    "build/r3/src/rtl/sram_1p_512.sv",
    "build/r3/src/rtl/mac_lane.sv",
    "build/r3/src/rtl/ref_accumulator.sv",
    "build/r3/src/rtl/normalizer.sv",
    "build/r3/src/rtl/power_sum.sv",
    "build/r3/src/rtl/margin_converter.sv",
    "build/r3/src/rtl/limit_checker.sv",
    "build/r3/src/rtl/limit_arbiter.sv",
    "build/r3/src/rtl/analysis_path.sv",
    "build/r3/src/rtl/capture_aligner.sv",
    "build/r3/src/rtl/ring_node.sv",
    "build/r3/src/rtl/control_regs.sv",
    "build/r3/src/rtl/mbist.sv",
    "build/r3/src/rtl/axt_analyzer.sv"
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
      "build/r3/src/tb/axt_margin_pkg.sv",
      "build/r3/src/tb/axt_tb_pkg.sv",
      "build/r3/src/tb/axt_analyzer_tb.sv"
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
      "+test=points +stuck=u_limit_mem +stuck_flag=11",
      "+test=rejected"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/r3/src/tb/axt_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/r3/func.sdc"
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
