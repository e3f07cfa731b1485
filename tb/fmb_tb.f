// ============================================================================
// fmb_tb.f : simulator file list of the top-level testbench
// ============================================================================

-DFUNCTIONAL
rtl/fmb_sync.v
rtl/fmb_reset_sync.v
rtl/fmb_clock_gate.v
rtl/fmb_sram.v
rtl/pending_queue.v
rtl/collapse_match.v
rtl/site_input.v
rtl/free_list.v
rtl/node_level.v
rtl/leaf_level.v
rtl/fail_path.v
rtl/dump_walker.v
rtl/mbist.v
rtl/site_ctrl.v
rtl/fmb_site.v
rtl/site_wake.v
rtl/unit_wake.v
rtl/fail_ingress.v
rtl/cfg_regs.v
rtl/dump_pipe.v
rtl/upload_merge.v
rtl/upload_cdc.v
rtl/jtag_tap.v
rtl/bist_seq.v
rtl/bist_port.v
rtl/fmb_top.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/cells/sg13g2_slgcp_1.v
tb/fmb_model.sv
tb/fmb_tb.sv
