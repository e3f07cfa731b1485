// ============================================================================
// fmb_site.v : fail map builder of one DUT site
// ============================================================================

module fmb_site #(
  parameter FIFO_DEPTH = 32
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [31:0] in_data,
  input  wire        in_valid,
  output wire        in_ready,

  output wire [63:0] dump_data,
  output wire [5:0]  dump_tag,
  output wire        dump_valid,
  input  wire        dump_ready,

  output wire        busy,

  input  wire        bist_req,
  output wire        bist_done,
  output wire        bist_pass,
  output wire        bist_refused,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  // ==========================================================================
  // Input and control
  // ==========================================================================

  wire        accept_enable;
  wire        head_pop;
  wire        head_valid;
  wire        head_command;
  wire [20:0] head_word;
  wire        input_busy;

  site_input #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .accept_enable (accept_enable),
    .head_pop      (head_pop),
    .head_valid    (head_valid),
    .head_command  (head_command),
    .head_word     (head_word),
    .input_busy    (input_busy)
  );

  wire        issue_valid;
  wire [8:0]  issue_region;
  wire [5:0]  issue_path;
  wire [5:0]  issue_bit;
  wire        pipeline_empty;
  wire        gap_event;
  wire        exit_fail;
  wire        exit_solid;
  wire        exit_dropped;
  wire        exit_overflow;
  wire        exit_collapse;
  wire        clear_active;
  wire [8:0]  clear_address;
  wire [8:0]  clear_link;
  wire        dump_start;
  wire        walker_busy;
  wire [31:0] accepted;
  wire [31:0] solid_fails;
  wire [15:0] dropped;
  wire [15:0] collapses;
  wire [15:0] overflows;
  wire        bist_start;
  wire        bist_finished;
  wire        bist_result;
  wire [9:0]  free_count1;
  wire [9:0]  free_count2;
  wire [9:0]  free_count3;
  wire [3:1]  lists_popped;
  wire [3:1]  lists_pushed;
  wire        root_queue_empty;
  wire        node1_queue_empty;
  wire        node2_queue_empty;
  wire        leaf_queue_empty;

  site_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_command    (head_command),
    .head_word       (head_word),
    .head_pop        (head_pop),
    .input_busy      (input_busy),
    .accept_enable   (accept_enable),
    .issue_valid     (issue_valid),
    .issue_region    (issue_region),
    .issue_path      (issue_path),
    .issue_bit       (issue_bit),
    .pipeline_empty  (pipeline_empty),
    .queues_empty    (root_queue_empty & node1_queue_empty & node2_queue_empty & leaf_queue_empty),
    .gap_event       (gap_event),
    .exit_fail       (exit_fail),
    .exit_solid      (exit_solid),
    .exit_dropped    (exit_dropped),
    .exit_overflow   (exit_overflow),
    .exit_collapse   (exit_collapse),
    .clear_active    (clear_active),
    .clear_address   (clear_address),
    .clear_link      (clear_link),
    .dump_start      (dump_start),
    .walker_busy     (walker_busy),
    .accepted        (accepted),
    .solid_fails     (solid_fails),
    .dropped         (dropped),
    .collapses       (collapses),
    .overflows       (overflows),
    .bist_req        (bist_req),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_refused    (bist_refused),
    .bist_start      (bist_start),
    .bist_finished   (bist_finished),
    .bist_result     (bist_result),
    .busy            (busy)
  );

  // ==========================================================================
  // Fail pipeline
  // ==========================================================================

  wire        root_read;
  wire        root_write;
  wire [8:0]  root_address;
  wire [1:0]  root_child;
  wire        root_claims;
  wire        root_free;
  wire        root_allocate;
  wire        root_stop;
  wire        root_overflow;
  wire [8:0]  root_pointer;
  wire        root_flag;

  wire        node1_read;
  wire        node1_write;
  wire [8:0]  node1_address;
  wire [1:0]  node1_child;
  wire        node1_new;
  wire        node1_claims;
  wire        node1_free;
  wire        node1_allocate;
  wire        node1_stop;
  wire        node1_overflow;
  wire [8:0]  node1_pointer;
  wire [3:0]  node1_solid;

  wire        node2_read;
  wire        node2_write;
  wire [8:0]  node2_address;
  wire [1:0]  node2_child;
  wire        node2_new;
  wire        node2_claims;
  wire        node2_free;
  wire        node2_allocate;
  wire        node2_stop;
  wire        node2_overflow;
  wire [8:0]  node2_pointer;
  wire [3:0]  node2_solid;

  wire        leaf_read;
  wire        leaf_write;
  wire [8:0]  leaf_address;
  wire [5:0]  leaf_bit;
  wire        leaf_new;
  wire        leaf_free;
  wire        leaf_full;

  wire [8:0]  hand1;
  wire [8:0]  hand2;
  wire [8:0]  hand3;
  wire [8:0]  head1;
  wire [8:0]  head2;
  wire [8:0]  head3;
  wire        push1;
  wire        push2;
  wire        push3;
  wire [8:0]  freed1;
  wire [8:0]  freed2;
  wire [8:0]  freed3;
  wire        refill1;
  wire        refill2;
  wire        refill3;
  wire [8:0]  refill_link1;
  wire [8:0]  refill_link2;
  wire [8:0]  refill_link3;

  wire        root_insert;
  wire [8:0]  root_insert_address;
  wire [8:0]  root_insert_value;
  wire        node1_insert;
  wire [8:0]  node1_insert_value;
  wire        node1_insert_whole;
  wire        node2_insert;
  wire [8:0]  node2_insert_value;
  wire        node2_insert_whole;
  wire        leaf_insert;

  fail_path u_path (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_region        (issue_region),
    .issue_path          (issue_path),
    .issue_bit           (issue_bit),
    .clear               (clear_active),
    .root_read           (root_read),
    .root_write          (root_write),
    .root_address        (root_address),
    .root_child          (root_child),
    .root_claims         (root_claims),
    .root_free           (root_free),
    .root_allocate       (root_allocate),
    .root_stop           (root_stop),
    .root_overflow       (root_overflow),
    .root_pointer        (root_pointer),
    .root_flag           (root_flag),
    .node1_read          (node1_read),
    .node1_write         (node1_write),
    .node1_address       (node1_address),
    .node1_child         (node1_child),
    .node1_new           (node1_new),
    .node1_claims        (node1_claims),
    .node1_free          (node1_free),
    .node1_allocate      (node1_allocate),
    .node1_stop          (node1_stop),
    .node1_overflow      (node1_overflow),
    .node1_pointer       (node1_pointer),
    .node1_solid         (node1_solid),
    .node2_read          (node2_read),
    .node2_write         (node2_write),
    .node2_address       (node2_address),
    .node2_child         (node2_child),
    .node2_new           (node2_new),
    .node2_claims        (node2_claims),
    .node2_free          (node2_free),
    .node2_allocate      (node2_allocate),
    .node2_stop          (node2_stop),
    .node2_overflow      (node2_overflow),
    .node2_pointer       (node2_pointer),
    .node2_solid         (node2_solid),
    .leaf_read           (leaf_read),
    .leaf_write          (leaf_write),
    .leaf_address        (leaf_address),
    .leaf_bit            (leaf_bit),
    .leaf_new            (leaf_new),
    .leaf_free           (leaf_free),
    .leaf_full           (leaf_full),
    .hand1               (hand1),
    .hand2               (hand2),
    .hand3               (hand3),
    .head1               (head1),
    .head2               (head2),
    .push1               (push1),
    .push2               (push2),
    .push3               (push3),
    .freed1              (freed1),
    .freed2              (freed2),
    .freed3              (freed3),
    .free_count1         (free_count1),
    .free_count2         (free_count2),
    .free_count3         (free_count3),
    .popped              (lists_popped),
    .pushed              (lists_pushed),
    .root_insert         (root_insert),
    .root_insert_address (root_insert_address),
    .root_insert_value   (root_insert_value),
    .node1_insert        (node1_insert),
    .node1_insert_value  (node1_insert_value),
    .node1_insert_whole  (node1_insert_whole),
    .node2_insert        (node2_insert),
    .node2_insert_value  (node2_insert_value),
    .node2_insert_whole  (node2_insert_whole),
    .leaf_insert         (leaf_insert),
    .pipeline_empty      (pipeline_empty),
    .gap_event           (gap_event),
    .exit_fail           (exit_fail),
    .exit_solid          (exit_solid),
    .exit_dropped        (exit_dropped),
    .exit_overflow       (exit_overflow),
    .exit_collapse       (exit_collapse)
  );

  // ==========================================================================
  // Free lists of banks 1 to 3
  // ==========================================================================

  free_list u_list1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_active),
    .pop_slot    (root_write),
    .pop         (root_allocate),
    .push        (push1),
    .push_entry  (freed1),
    .refill_link (refill_link1),
    .head        (head1),
    .hand        (hand1),
    .refill_read (refill1),
    .free_count  (free_count1),
    .popped      (lists_popped[1]),
    .pushed      (lists_pushed[1])
  );

  free_list u_list2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_active),
    .pop_slot    (node1_write),
    .pop         (node1_allocate),
    .push        (push2),
    .push_entry  (freed2),
    .refill_link (refill_link2),
    .head        (head2),
    .hand        (hand2),
    .refill_read (refill2),
    .free_count  (free_count2),
    .popped      (lists_popped[2]),
    .pushed      (lists_pushed[2])
  );

  free_list u_list3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_active),
    .pop_slot    (node2_write),
    .pop         (node2_allocate),
    .push        (push3),
    .push_entry  (freed3),
    .refill_link (refill_link3),
    .head        (head3),
    .hand        (hand3),
    .refill_read (refill3),
    .free_count  (free_count3),
    .popped      (lists_popped[3]),
    .pushed      (lists_pushed[3])
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  wire        dump_root;
  wire        dump_node1;
  wire        dump_node2;
  wire        dump_leaf;
  wire [8:0]  dump_root_address;
  wire [8:0]  dump_node1_address;
  wire [8:0]  dump_node2_address;
  wire [8:0]  dump_leaf_address;

  wire        engine_enable;
  wire        engine_access;
  wire        bist_write;
  wire        bist_read;
  wire [8:0]  bist_address;
  wire        bist_data;

  wire        bank0_enable;
  wire        bank0_write;
  wire        bank0_read;
  wire [8:0]  bank0_address;
  wire [63:0] bank0_data;
  wire [63:0] bank0_mask;
  wire [63:0] bank0_read_data;

  wire        bank1_enable;
  wire        bank1_write;
  wire        bank1_read;
  wire [8:0]  bank1_address;
  wire [63:0] bank1_data;
  wire [63:0] bank1_mask;
  wire [63:0] bank1_read_data;

  wire        bank2_enable;
  wire        bank2_write;
  wire        bank2_read;
  wire [8:0]  bank2_address;
  wire [63:0] bank2_data;
  wire [63:0] bank2_mask;
  wire [63:0] bank2_read_data;

  wire        bank3_enable;
  wire        bank3_write;
  wire        bank3_read;
  wire [8:0]  bank3_address;
  wire [63:0] bank3_data;
  wire [63:0] bank3_mask;
  wire [63:0] bank3_read_data;

  // Each queue is sized to its bank's bound. Bank b holds at most b + 2
  // collapse writes before the first issue gap reaches it.

  // Level 0, roots
  node_level #(
    .QUEUE_DEPTH (2)
  ) u_level0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fail_read           (root_read),
    .fail_write          (root_write),
    .node_address        (root_address),
    .child_index         (root_child),
    .node_new            (1'b0),
    .claims_ok           (root_claims),
    .child_entry         (hand1),
    .bank_free           (root_free),
    .allocate            (root_allocate),
    .stop_solid          (root_stop),
    .overflow            (root_overflow),
    .child_pointer       (root_pointer),
    .solid_children      (),
    .overflow_flag       (root_flag),
    .refill_read         (1'b0),
    .refill_address      (9'd0),
    .refill_link         (),
    .insert              (root_insert),
    .insert_address      (root_insert_address),
    .insert_value        (root_insert_value),
    .insert_whole        (1'b0),
    .cancel_node         (1'b0),
    .cancel_node_address (9'd0),
    .cancel_link         (1'b0),
    .cancel_link_address (9'd0),
    .queue_empty         (root_queue_empty),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .clear_value         (9'd0),
    .dump_read           (dump_root),
    .dump_address        (dump_root_address),
    .bank_enable         (bank0_enable),
    .bank_write          (bank0_write),
    .bank_read           (bank0_read),
    .bank_address        (bank0_address),
    .bank_data           (bank0_data),
    .bank_mask           (bank0_mask),
    .bank_read_data      (bank0_read_data)
  );

  // Level 1, 32 x 32 nodes
  node_level #(
    .QUEUE_DEPTH (3)
  ) u_level1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fail_read           (node1_read),
    .fail_write          (node1_write),
    .node_address        (node1_address),
    .child_index         (node1_child),
    .node_new            (node1_new),
    .claims_ok           (node1_claims),
    .child_entry         (hand2),
    .bank_free           (node1_free),
    .allocate            (node1_allocate),
    .stop_solid          (node1_stop),
    .overflow            (node1_overflow),
    .child_pointer       (node1_pointer),
    .solid_children      (node1_solid),
    .overflow_flag       (),
    .refill_read         (refill1),
    .refill_address      (head1),
    .refill_link         (refill_link1),
    .insert              (node1_insert),
    .insert_address      (freed1),
    .insert_value        (node1_insert_value),
    .insert_whole        (node1_insert_whole),
    .cancel_node         (push1),
    .cancel_node_address (freed1),
    .cancel_link         (root_allocate),
    .cancel_link_address (hand1),
    .queue_empty         (node1_queue_empty),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .clear_value         (clear_link),
    .dump_read           (dump_node1),
    .dump_address        (dump_node1_address),
    .bank_enable         (bank1_enable),
    .bank_write          (bank1_write),
    .bank_read           (bank1_read),
    .bank_address        (bank1_address),
    .bank_data           (bank1_data),
    .bank_mask           (bank1_mask),
    .bank_read_data      (bank1_read_data)
  );

  // Level 2, 16 x 16 nodes
  node_level #(
    .QUEUE_DEPTH (4)
  ) u_level2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fail_read           (node2_read),
    .fail_write          (node2_write),
    .node_address        (node2_address),
    .child_index         (node2_child),
    .node_new            (node2_new),
    .claims_ok           (node2_claims),
    .child_entry         (hand3),
    .bank_free           (node2_free),
    .allocate            (node2_allocate),
    .stop_solid          (node2_stop),
    .overflow            (node2_overflow),
    .child_pointer       (node2_pointer),
    .solid_children      (node2_solid),
    .overflow_flag       (),
    .refill_read         (refill2),
    .refill_address      (head2),
    .refill_link         (refill_link2),
    .insert              (node2_insert),
    .insert_address      (freed2),
    .insert_value        (node2_insert_value),
    .insert_whole        (node2_insert_whole),
    .cancel_node         (push2),
    .cancel_node_address (freed2),
    .cancel_link         (node1_allocate),
    .cancel_link_address (hand2),
    .queue_empty         (node2_queue_empty),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .clear_value         (clear_link),
    .dump_read           (dump_node2),
    .dump_address        (dump_node2_address),
    .bank_enable         (bank2_enable),
    .bank_write          (bank2_write),
    .bank_read           (bank2_read),
    .bank_address        (bank2_address),
    .bank_data           (bank2_data),
    .bank_mask           (bank2_mask),
    .bank_read_data      (bank2_read_data)
  );

  // Level 3, leaves
  leaf_level #(
    .QUEUE_DEPTH (5)
  ) u_level3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fail_read           (leaf_read),
    .fail_write          (leaf_write),
    .leaf_address        (leaf_address),
    .leaf_bit            (leaf_bit),
    .leaf_new            (leaf_new),
    .bank_free           (leaf_free),
    .leaf_full           (leaf_full),
    .refill_read         (refill3),
    .refill_address      (head3),
    .refill_link         (refill_link3),
    .insert              (leaf_insert),
    .insert_address      (freed3),
    .insert_link         (head3),
    .cancel_link         (node2_allocate),
    .cancel_link_address (hand3),
    .queue_empty         (leaf_queue_empty),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .clear_value         (clear_link),
    .dump_read           (dump_leaf),
    .dump_address        (dump_leaf_address),
    .bank_enable         (bank3_enable),
    .bank_write          (bank3_write),
    .bank_read           (bank3_read),
    .bank_address        (bank3_address),
    .bank_data           (bank3_data),
    .bank_mask           (bank3_mask),
    .bank_read_data      (bank3_read_data)
  );

  // BIST data and mask are expanded from one bit beside each bank
  wire [63:0] bist_word = {64{bist_data}};
  wire [63:0] bist_mask = {64{1'b1}};

  // Banks inert in test mode
  // The gates stay between the last register and the bank pins, because a
  // scan flop loads its scan input past a gate in front of it. Each bank is
  // held on its enable.
  wire bank_live = ~test_mode;

  wire bank0_men = bank0_enable & bank_live;
  wire bank1_men = bank1_enable & bank_live;
  wire bank2_men = bank2_enable & bank_live;
  wire bank3_men = bank3_enable & bank_live;

  // BIST port deselected and disabled
  wire bist_enable = engine_enable & bank_live;
  wire bist_access = engine_access & bank_live;

  fmb_sram u_bank0 (
    .clk       (clk),
    .men       (bank0_men),
    .wen       (bank0_write),
    .ren       (bank0_read),
    .addr      (bank0_address),
    .din       (bank0_data),
    .bm        (bank0_mask),
    .dout      (bank0_read_data),
    .bist_en   (bist_enable),
    .bist_men  (bist_access),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  (bist_word),
    .bist_bm   (bist_mask)
  );

  fmb_sram u_bank1 (
    .clk       (clk),
    .men       (bank1_men),
    .wen       (bank1_write),
    .ren       (bank1_read),
    .addr      (bank1_address),
    .din       (bank1_data),
    .bm        (bank1_mask),
    .dout      (bank1_read_data),
    .bist_en   (bist_enable),
    .bist_men  (bist_access),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  (bist_word),
    .bist_bm   (bist_mask)
  );

  fmb_sram u_bank2 (
    .clk       (clk),
    .men       (bank2_men),
    .wen       (bank2_write),
    .ren       (bank2_read),
    .addr      (bank2_address),
    .din       (bank2_data),
    .bm        (bank2_mask),
    .dout      (bank2_read_data),
    .bist_en   (bist_enable),
    .bist_men  (bist_access),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  (bist_word),
    .bist_bm   (bist_mask)
  );

  fmb_sram u_bank3 (
    .clk       (clk),
    .men       (bank3_men),
    .wen       (bank3_write),
    .ren       (bank3_read),
    .addr      (bank3_address),
    .din       (bank3_data),
    .bm        (bank3_mask),
    .dout      (bank3_read_data),
    .bist_en   (bist_enable),
    .bist_men  (bist_access),
    .bist_wen  (bist_write),
    .bist_ren  (bist_read),
    .bist_addr (bist_address),
    .bist_din  (bist_word),
    .bist_bm   (bist_mask)
  );

  // ==========================================================================
  // DUMP
  // ==========================================================================

  dump_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (dump_start),
    .walker_busy   (walker_busy),
    .read_root     (dump_root),
    .read_node1    (dump_node1),
    .read_node2    (dump_node2),
    .read_leaf     (dump_leaf),
    .root_address  (dump_root_address),
    .node1_address (dump_node1_address),
    .node2_address (dump_node2_address),
    .leaf_address  (dump_leaf_address),
    .root_data     (bank0_read_data),
    .node1_data    (bank1_read_data),
    .node2_data    (bank2_read_data),
    .leaf_data     (bank3_read_data),
    .accepted      (accepted),
    .solid_fails   (solid_fails),
    .dropped       (dropped),
    .collapses     (collapses),
    .overflows     (overflows),
    .dump_ready    (dump_ready),
    .dump_data     (dump_data),
    .dump_tag      (dump_tag),
    .dump_valid    (dump_valid)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  wire mbist_active;
  wire mbist_clock;
  reg  mbist_reset_hold;

  // The engine's gate is open through a reset and the first edge after its
  // release, as every gate of a top unit is, so that its registers take the
  // reset on clock edges too and never start from a state that only the
  // reset pins have set.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_reset_hold <= 1'b1;
    end else begin
      mbist_reset_hold <= 1'b0;
    end
  end

  fmb_clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_active | mbist_reset_hold),
    .test_enable (test_mode),
    .gated_clk   (mbist_clock)
  );

  mbist u_mbist (
    .clk          (mbist_clock),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (bist_start),
    .active       (mbist_active),
    .finished     (bist_finished),
    .pass         (bist_result),
    .bist_enable  (engine_enable),
    .bist_access  (engine_access),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .read_data0   (bank0_read_data),
    .read_data1   (bank1_read_data),
    .read_data2   (bank2_read_data),
    .read_data3   (bank3_read_data)
  );

  // Checks
  // A_BIST_EN changes only with every bank enable low in the cycle before,
  // the cycle of the change and the cycle after.
  wire any_enable = bank0_men | bank1_men | bank2_men | bank3_men | bist_access;

  bist_enable_entry : assert property (@(posedge clk) disable iff (!rst_n) (bist_enable != $past(bist_enable)) |-> (~any_enable & ~$past(any_enable)));
  bist_enable_after : assert property (@(posedge clk) disable iff (!rst_n) ($past(bist_enable) != $past(bist_enable, 2)) |-> ~any_enable);
  no_functional     : assert property (@(posedge clk) disable iff (!rst_n) bist_enable |-> ~(bank0_men | bank1_men | bank2_men | bank3_men));

  // The engine's gated clock rises only with the core clock, so that its
  // outputs to the banks change on rising edges alone.
  engine_clock_phase : assert property (@(posedge clk) ~mbist_clock);

endmodule
