{
  "top": "fmb_site",
  "files": [
    "build/eco1/src/rtl/fmb_clock_gate.v",
    "build/eco1/src/rtl/fmb_sram.v",
    "build/eco1/src/rtl/pending_queue.v",
    "build/eco1/src/rtl/collapse_match.v",
    "build/eco1/src/rtl/site_input.v",
    "build/eco1/src/rtl/free_list.v",
    "build/eco1/src/rtl/node_level.v",
    "build/eco1/src/rtl/leaf_level.v",
    "build/eco1/src/rtl/fail_path.v",
    "build/eco1/src/rtl/dump_walker.v",
    "build/eco1/src/rtl/mbist.v",
    "build/eco1/src/rtl/site_ctrl.v",
    "build/eco1/src/rtl/fmb_site.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fmb_tb",
    "instance": "dut.u_site0",
    "files": [
      "build/eco1/src/rtl/fmb_sync.v",
      "build/eco1/src/rtl/fmb_reset_sync.v",
      "build/eco1/src/rtl/site_wake.v",
      "build/eco1/src/rtl/unit_wake.v",
      "build/eco1/src/rtl/fail_ingress.v",
      "build/eco1/src/rtl/cfg_regs.v",
      "build/eco1/src/rtl/dump_pipe.v",
      "build/eco1/src/rtl/upload_merge.v",
      "build/eco1/src/rtl/upload_cdc.v",
      "build/eco1/src/rtl/jtag_tap.v",
      "build/eco1/src/rtl/bist_seq.v",
      "build/eco1/src/rtl/fmb_top.v",
      "build/eco1/src/tb/fmb_model.sv",
      "build/eco1/src/tb/fmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=single_site",
      "+test=resets",
      "+test=reset_sweep",
      "+test=overflow",
      "+test=collapse",
      "+test=commands",
      "+test=tap",
      "+test=bist",
      "+test=random +seed=1",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/tb/fmb_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/fmb_site.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
