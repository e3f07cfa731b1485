// ============================================================================
// fmb_top.v : Rangitoto-FMB top level with four site partitions
// ============================================================================

module fmb_top (
  // Core clock and reset
  input  wire        clk,
  input  wire        rst_n,

  // Fail streams
  input  wire [31:0] fail0_data,
  input  wire        fail0_valid,
  output wire        fail0_ready,
  input  wire [31:0] fail1_data,
  input  wire        fail1_valid,
  output wire        fail1_ready,
  input  wire [31:0] fail2_data,
  input  wire        fail2_valid,
  output wire        fail2_ready,
  input  wire [31:0] fail3_data,
  input  wire        fail3_valid,
  output wire        fail3_ready,

  // Upload stream
  input  wire        up_clk,
  input  wire        up_rst_n,
  output wire [63:0] up_data,
  output wire [7:0]  up_tag,
  output wire        up_valid,
  input  wire        up_ready,

  // TAP
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,

  // Scan
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire core_rst_n;
  wire upload_rst_n;

  fmb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  fmb_reset_sync u_upload_reset (
    .clk       (up_clk),
    .rst_in_n  (up_rst_n),
    .rst_out_n (upload_rst_n)
  );

  // --------------------------------------------------------------------------
  // Per-site buses, site s in bits of index s
  // --------------------------------------------------------------------------

  wire [127:0] fail_data  = {fail3_data, fail2_data, fail1_data, fail0_data};
  wire [3:0]   fail_valid = {fail3_valid, fail2_valid, fail1_valid, fail0_valid};
  wire [3:0]   fail_ready;

  // Each ingress's ready register clears through the reset synchronizer and
  // the reset tree, which takes most of a core period on the routed layout.
  // The pin itself falls with rst_n, so that no word is taken at a port whose
  // ingress is already held in reset.
  assign fail0_ready = fail_ready[0] & rst_n;
  assign fail1_ready = fail_ready[1] & rst_n;
  assign fail2_ready = fail_ready[2] & rst_n;
  assign fail3_ready = fail_ready[3] & rst_n;

  wire [3:0]   site_enable;
  wire [3:0]   enable_write;
  wire [3:0]   broadcast_write;
  wire [15:0]  top_data;
  wire [3:0]   broadcast_pending;
  wire [7:0]   broadcast_command;
  wire         broadcast_hold = |broadcast_pending;

  wire [3:0]   site_clk;
  wire [3:0]   gate_open;
  wire [3:0]   word_pending;
  wire [3:0]   busy_seen;

  wire [127:0] in_data;
  wire [3:0]   in_valid;
  wire [3:0]   in_ready;
  wire [255:0] dump_data;
  wire [23:0]  dump_tag;
  wire [3:0]   dump_valid;
  wire [3:0]   dump_ready;
  wire [3:0]   busy;
  wire [3:0]   bist_req;
  wire [3:0]   bist_done;
  wire [3:0]   bist_pass;
  wire [3:0]   bist_refused;
  wire [3:0]   seq_request;
  wire [3:0]   seq_done;
  wire [3:0]   seq_pass;
  wire [3:0]   seq_refused;

  wire [255:0] record_data;
  wire [23:0]  record_tag;
  wire [3:0]   record_valid;
  wire [3:0]   record_take;

  wire [3:0]   ingress_clk;
  wire [3:0]   ingress_active;
  wire [3:0]   dump_clk;
  wire [3:0]   dump_active;
  wire         config_clk;
  wire         config_active;
  wire         merge_clk;
  wire         records_waiting;
  wire         write_active;
  wire         bist_clk;
  wire         bist_active;

  // --------------------------------------------------------------------------
  // Ingress, wake and dump path of each site
  // --------------------------------------------------------------------------

  genvar site;
  generate
    for (site = 0; site < 4; site = site + 1) begin : lane
      assign broadcast_command[2*site +: 2] = top_data[4*site +: 2];

      fail_ingress u_ingress (
        .clk               (clk),
        .unit_clk          (ingress_clk[site]),
        .rst_n             (core_rst_n),
        .fail_data         (fail_data[32*site +: 32]),
        .fail_valid        (fail_valid[site]),
        .fail_ready        (fail_ready[site]),
        .site_enable       (site_enable[site]),
        .enable_write      (enable_write[site]),
        .broadcast_write   (broadcast_write[site]),
        .top_data          (top_data[4*site +: 4]),
        .broadcast_valid   (broadcast_write),
        .broadcast_command (broadcast_command),
        .broadcast_hold    (broadcast_hold),
        .broadcast_pending (broadcast_pending[site]),
        .site_busy         (busy_seen[site]),
        .gate_open         (gate_open[site]),
        .word_pending      (word_pending[site]),
        .site_data         (in_data[32*site +: 32]),
        .site_valid        (in_valid[site]),
        .site_ready        (in_ready[site]),
        .unit_active       (ingress_active[site])
      );

      // The wake takes the sequencer's request, a cycle ahead of the port
      // stage, so the gate opens for the edge at which the partition first
      // samples the request.
      site_wake u_wake (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .site_busy    (busy[site]),
        .word_pending (word_pending[site]),
        .bist_request (seq_request[site]),
        .busy_seen    (busy_seen[site]),
        .gate_open    (gate_open[site]),
        .site_clk     (site_clk[site])
      );

      dump_pipe u_dump (
        .clk            (dump_clk[site]),
        .rst_n          (core_rst_n),
        .site_data      (dump_data[64*site +: 64]),
        .site_tag       (dump_tag[6*site +: 6]),
        .site_valid     (dump_valid[site]),
        .site_ready     (dump_ready[site]),
        .record_data    (record_data[64*site +: 64]),
        .record_tag     (record_tag[6*site +: 6]),
        .record_valid   (record_valid[site]),
        .record_take    (record_take[site]),
        .site_gate_open (gate_open[site]),
        .unit_active    (dump_active[site])
      );

      // A site's outputs change only on its own clock edges
      property no_word_to_a_stopped_site;
        @(posedge clk) disable iff (!core_rst_n) in_valid[site] |-> gate_open[site];
      endproperty
      assert property (no_word_to_a_stopped_site);

      // A record from the site always finds its lane clocked
      property no_record_to_a_stopped_lane;
        @(posedge clk) disable iff (!core_rst_n) dump_valid[site] |-> dump_active[site];
      endproperty
      assert property (no_record_to_a_stopped_lane);

      // The port stage is clocked whenever a site's BIST status changes
      property no_status_to_a_stopped_port;
        @(posedge clk) disable iff (!core_rst_n) ({bist_done[site], bist_pass[site], bist_refused[site]} != {seq_done[site], seq_pass[site], seq_refused[site]}) |-> (bist_active | test_mode);
      endproperty
      assert property (no_status_to_a_stopped_port);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Top configuration
  // --------------------------------------------------------------------------

  cfg_regs u_cfg (
    .clk          (config_clk),
    .rst_n        (core_rst_n),
    .enable_write (enable_write),
    .top_data     (top_data),
    .site_enable  (site_enable),
    .unit_active  (config_active)
  );

  // --------------------------------------------------------------------------
  // Site partitions, west to east
  // --------------------------------------------------------------------------

  fmb_site u_site0 (
    .clk          (site_clk[0]),
    .rst_n        (core_rst_n),
    .in_data      (in_data[31:0]),
    .in_valid     (in_valid[0]),
    .in_ready     (in_ready[0]),
    .dump_data    (dump_data[63:0]),
    .dump_tag     (dump_tag[5:0]),
    .dump_valid   (dump_valid[0]),
    .dump_ready   (dump_ready[0]),
    .busy         (busy[0]),
    .bist_req     (bist_req[0]),
    .bist_done    (bist_done[0]),
    .bist_pass    (bist_pass[0]),
    .bist_refused (bist_refused[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  fmb_site u_site1 (
    .clk          (site_clk[1]),
    .rst_n        (core_rst_n),
    .in_data      (in_data[63:32]),
    .in_valid     (in_valid[1]),
    .in_ready     (in_ready[1]),
    .dump_data    (dump_data[127:64]),
    .dump_tag     (dump_tag[11:6]),
    .dump_valid   (dump_valid[1]),
    .dump_ready   (dump_ready[1]),
    .busy         (busy[1]),
    .bist_req     (bist_req[1]),
    .bist_done    (bist_done[1]),
    .bist_pass    (bist_pass[1]),
    .bist_refused (bist_refused[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  fmb_site u_site2 (
    .clk          (site_clk[2]),
    .rst_n        (core_rst_n),
    .in_data      (in_data[95:64]),
    .in_valid     (in_valid[2]),
    .in_ready     (in_ready[2]),
    .dump_data    (dump_data[191:128]),
    .dump_tag     (dump_tag[17:12]),
    .dump_valid   (dump_valid[2]),
    .dump_ready   (dump_ready[2]),
    .busy         (busy[2]),
    .bist_req     (bist_req[2]),
    .bist_done    (bist_done[2]),
    .bist_pass    (bist_pass[2]),
    .bist_refused (bist_refused[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  fmb_site u_site3 (
    .clk          (site_clk[3]),
    .rst_n        (core_rst_n),
    .in_data      (in_data[127:96]),
    .in_valid     (in_valid[3]),
    .in_ready     (in_ready[3]),
    .dump_data    (dump_data[255:192]),
    .dump_tag     (dump_tag[23:18]),
    .dump_valid   (dump_valid[3]),
    .dump_ready   (dump_ready[3]),
    .busy         (busy[3]),
    .bist_req     (bist_req[3]),
    .bist_done    (bist_done[3]),
    .bist_pass    (bist_pass[3]),
    .bist_refused (bist_refused[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // --------------------------------------------------------------------------
  // Upload
  // --------------------------------------------------------------------------

  wire        merge_valid;
  wire [63:0] merge_data;
  wire [7:0]  merge_tag;
  wire        merge_take;

  upload_merge u_merge (
    .clk          (merge_clk),
    .rst_n        (core_rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_tag   (record_tag),
    .record_take  (record_take),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_tag    (merge_tag),
    .merge_take   (merge_take),
    .unit_active  (records_waiting)
  );

  upload_cdc u_cdc (
    .clk          (clk),
    .write_clk    (merge_clk),
    .core_reset_n (rst_n),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_tag    (merge_tag),
    .merge_take   (merge_take),
    .write_active (write_active),
    .up_clk       (up_clk),
    .up_rst_n     (upload_rst_n),
    .up_data      (up_data),
    .up_tag       (up_tag),
    .up_valid     (up_valid),
    .up_ready     (up_ready)
  );

  // --------------------------------------------------------------------------
  // TAP and BIST
  // --------------------------------------------------------------------------

  wire       tap_request;
  wire [3:0] tap_select;
  wire       bist_acknowledge;
  wire       bist_running;
  wire       bist_finished;
  wire [3:0] bist_passed;
  wire [3:0] bist_refusals;
  wire [3:0] bist_selected;

  jtag_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (tap_request),
    .bist_select      (tap_select),
    .bist_acknowledge (bist_acknowledge),
    .bist_running     (bist_running),
    .bist_done        (bist_finished),
    .bist_pass        (bist_passed),
    .bist_refused     (bist_refusals),
    .bist_selected    (bist_selected)
  );

  bist_seq u_bist (
    .clk          (clk),
    .unit_clk     (bist_clk),
    .rst_n        (core_rst_n),
    .tap_request  (tap_request),
    .tap_select   (tap_select),
    .acknowledge  (bist_acknowledge),
    .running      (bist_running),
    .done         (bist_finished),
    .pass         (bist_passed),
    .refused      (bist_refusals),
    .selected     (bist_selected),
    .site_request (seq_request),
    .site_done    (seq_done),
    .site_pass    (seq_pass),
    .site_refused (seq_refused),
    .unit_active  (bist_active)
  );

  // Port stages beside each partition's BIST pins
  // They run on the sequencer's gate, which is open for the whole of every
  // run, so the long hop from the sequencer is a register path of one cycle.

  bist_port u_bist_port0 (
    .clk          (bist_clk),
    .rst_n        (core_rst_n),
    .seq_request  (seq_request[0]),
    .seq_done     (seq_done[0]),
    .seq_pass     (seq_pass[0]),
    .seq_refused  (seq_refused[0]),
    .site_request (bist_req[0]),
    .site_done    (bist_done[0]),
    .site_pass    (bist_pass[0]),
    .site_refused (bist_refused[0])
  );

  bist_port u_bist_port1 (
    .clk          (bist_clk),
    .rst_n        (core_rst_n),
    .seq_request  (seq_request[1]),
    .seq_done     (seq_done[1]),
    .seq_pass     (seq_pass[1]),
    .seq_refused  (seq_refused[1]),
    .site_request (bist_req[1]),
    .site_done    (bist_done[1]),
    .site_pass    (bist_pass[1]),
    .site_refused (bist_refused[1])
  );

  bist_port u_bist_port2 (
    .clk          (bist_clk),
    .rst_n        (core_rst_n),
    .seq_request  (seq_request[2]),
    .seq_done     (seq_done[2]),
    .seq_pass     (seq_pass[2]),
    .seq_refused  (seq_refused[2]),
    .site_request (bist_req[2]),
    .site_done    (bist_done[2]),
    .site_pass    (bist_pass[2]),
    .site_refused (bist_refused[2])
  );

  bist_port u_bist_port3 (
    .clk          (bist_clk),
    .rst_n        (core_rst_n),
    .seq_request  (seq_request[3]),
    .seq_done     (seq_done[3]),
    .seq_pass     (seq_pass[3]),
    .seq_refused  (seq_refused[3]),
    .site_request (bist_req[3]),
    .site_done    (bist_done[3]),
    .site_pass    (bist_pass[3]),
    .site_refused (bist_refused[3])
  );

  // --------------------------------------------------------------------------
  // Root clock gates of the top units
  // --------------------------------------------------------------------------

  unit_wake u_unit_wake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .ingress_active (ingress_active),
    .dump_active    (dump_active),
    .config_active  (config_active),
    .merge_active   (records_waiting | write_active),
    .bist_active    (bist_active),
    .ingress_clk    (ingress_clk),
    .dump_clk       (dump_clk),
    .config_clk     (config_clk),
    .merge_clk      (merge_clk),
    .bist_clk       (bist_clk)
  );

endmodule
