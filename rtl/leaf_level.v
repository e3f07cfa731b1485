// ============================================================================
// leaf_level.v : leaf bank bit set and full detection
// ============================================================================

module leaf_level #(
  parameter QUEUE_DEPTH = 5
) (
  input  wire        clk,
  input  wire        rst_n,

  // Fail slots
  input  wire        fail_read,
  input  wire        fail_write,
  input  wire [8:0]  leaf_address,
  input  wire [5:0]  leaf_bit,
  input  wire        leaf_new,
  input  wire        bank_free,
  output wire        leaf_full,

  // Free-list refill
  input  wire        refill_read,
  input  wire [8:0]  refill_address,
  output wire [8:0]  refill_link,

  // Pending link writes
  input  wire        insert,
  input  wire [8:0]  insert_address,
  input  wire [8:0]  insert_link,
  input  wire        cancel_link,
  input  wire [8:0]  cancel_link_address,
  output wire        queue_empty,

  // CLEAR and DUMP
  input  wire        clear_active,
  input  wire [8:0]  clear_address,
  input  wire [8:0]  clear_value,
  input  wire        dump_read,
  input  wire [8:0]  dump_address,

  // Bank
  output wire        bank_enable,
  output wire        bank_write,
  output wire        bank_read,
  output wire [8:0]  bank_address,
  output wire [63:0] bank_data,
  output wire [63:0] bank_mask,
  input  wire [63:0] bank_read_data
);

  // Pending link writes
  wire       pending_write;
  wire [8:0] pending_address;
  wire [8:0] pending_value;
  wire       pending_whole;
  wire [8:0] lookup_bits;
  wire       lookup_link_hit;
  wire [8:0] lookup_link;

  pending_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .insert              (insert),
    .insert_address      (insert_address),
    .insert_value        (insert_link),
    .insert_whole        (1'b1),
    .cancel_node         (1'b0),
    .cancel_node_address (9'd0),
    .cancel_link         (cancel_link),
    .cancel_link_address (cancel_link_address),
    .write_slot          (bank_free),
    .write_valid         (pending_write),
    .write_address       (pending_address),
    .write_value         (pending_value),
    .write_whole         (pending_whole),
    .lookup_address      (refill_address),
    .lookup_bits         (lookup_bits),
    .lookup_link_hit     (lookup_link_hit),
    .lookup_link         (lookup_link),
    .empty               (queue_empty)
  );

  // Refill correction
  reg        link_hit;
  reg  [8:0] link_value;

  always @(posedge clk) begin
    if (refill_read) begin
      link_hit   <= lookup_link_hit;
      link_value <= lookup_link;
    end
  end

  assign refill_link = link_hit ? link_value : bank_read_data[8:0];

  // Full terms
  // The 64-input AND spans the whole macro edge, so eight local terms are
  // registered with the write and combined in the next cycle.
  wire [63:0] bit_mask = 64'd1 << leaf_bit;
  wire [63:0] merged   = bank_read_data | bit_mask;
  wire [7:0]  terms    = {&merged[63:56], &merged[55:48], &merged[47:40], &merged[39:32], &merged[31:24], &merged[23:16], &merged[15:8], &merged[7:0]};
  reg  [7:0]  full_terms;

  always @(posedge clk) begin
    if (fail_write) begin
      full_terms <= terms;
    end
  end

  assign leaf_full = &full_terms;

  // Bank port
  wire [63:0] fail_mask = leaf_new ? {64{1'b1}} : bit_mask;

  assign bank_enable  = fail_read | refill_read | fail_write | pending_write | clear_active | dump_read;
  assign bank_write   = fail_write | pending_write | clear_active;
  assign bank_read    = fail_read | refill_read | dump_read;
  assign bank_address = ({9{fail_read | fail_write}} & leaf_address) | ({9{refill_read}} & refill_address) | ({9{pending_write}} & pending_address) | ({9{clear_active}} & clear_address) | ({9{dump_read}} & dump_address);
  assign bank_data    = ({64{fail_write}} & bit_mask) | ({64{pending_write}} & {55'd0, pending_value}) | ({64{clear_active}} & {55'd0, clear_value});
  assign bank_mask    = ({64{fail_write}} & fail_mask) | {64{pending_write | clear_active}};

  // Checks
  one_access   : assert property (@(posedge clk) disable iff (!rst_n) bank_enable |-> $onehot({fail_read, refill_read, fail_write, pending_write, clear_active, dump_read}));
  link_only    : assert property (@(posedge clk) disable iff (!rst_n) pending_write |-> pending_whole);

endmodule
