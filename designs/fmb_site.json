{
  "top": "fmb_site",
  "files": [
    "rtl/fmb_clock_gate.v",
    "rtl/fmb_sram.v",
    "rtl/pending_queue.v",
    "rtl/collapse_match.v",
    "rtl/site_input.v",
    "rtl/free_list.v",
    "rtl/node_level.v",
    "rtl/leaf_level.v",
    "rtl/fail_path.v",
    "rtl/dump_walker.v",
    "rtl/mbist.v",
    "rtl/site_ctrl.v",
    "rtl/fmb_site.v"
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
      "rtl/fmb_sync.v",
      "rtl/fmb_reset_sync.v",
      "rtl/site_wake.v",
      "rtl/unit_wake.v",
      "rtl/fail_ingress.v",
      "rtl/cfg_regs.v",
      "rtl/dump_pipe.v",
      "rtl/upload_merge.v",
      "rtl/upload_cdc.v",
      "rtl/jtag_tap.v",
      "rtl/bist_seq.v",
      "rtl/bist_port.v",
      "rtl/fmb_top.v",
      "tb/fmb_model.sv",
      "tb/fmb_tb.sv"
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
  "model": "tb/fmb_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/fmb_site.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
