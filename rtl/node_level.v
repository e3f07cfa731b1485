// ============================================================================
// node_level.v : read, update and write of one node bank
// ============================================================================

module node_level #(
  parameter QUEUE_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  // Fail slots
  input  wire        fail_read,
  input  wire        fail_write,
  input  wire [8:0]  node_address,
  input  wire [1:0]  child_index,
  input  wire        node_new,
  input  wire        claims_ok,
  input  wire [8:0]  child_entry,
  input  wire        bank_free,

  // Decision
  output wire        allocate,
  output wire        stop_solid,
  output wire        overflow,
  output wire [8:0]  child_pointer,
  output wire [3:0]  solid_children,
  output wire        overflow_flag,

  // Free-list refill
  input  wire        refill_read,
  input  wire [8:0]  refill_address,
  output wire [8:0]  refill_link,

  // Pending writes
  input  wire        insert,
  input  wire [8:0]  insert_address,
  input  wire [8:0]  insert_value,
  input  wire        insert_whole,
  input  wire        cancel_node,
  input  wire [8:0]  cancel_node_address,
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

  // Pending writes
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
    .insert_value        (insert_value),
    .insert_whole        (insert_whole),
    .cancel_node         (cancel_node),
    .cancel_node_address (cancel_node_address),
    .cancel_link         (cancel_link),
    .cancel_link_address (cancel_link_address),
    .write_slot          (bank_free),
    .write_valid         (pending_write),
    .write_address       (pending_address),
    .write_value         (pending_value),
    .write_whole         (pending_whole),
    .lookup_address      (refill_read ? refill_address : node_address),
    .lookup_bits         (lookup_bits),
    .lookup_link_hit     (lookup_link_hit),
    .lookup_link         (lookup_link),
    .empty               (queue_empty)
  );

  // Read correction
  // The correction is registered with the read, so that the write enable in
  // the next cycle sees only the read data and these registers.
  wire [3:0] path = 4'b0001 << child_index;
  reg  [3:0] pending_solid;
  reg        pending_flag;
  reg        path_pending;
  reg        claim_ready;
  reg        link_hit;
  reg  [8:0] link_value;

  wire       lookup_solid = |({lookup_bits[7], lookup_bits[5], lookup_bits[3], lookup_bits[1]} & path);

  always @(posedge clk) begin
    if (fail_read | refill_read) begin
      pending_solid <= {lookup_bits[7], lookup_bits[5], lookup_bits[3], lookup_bits[1]};
      pending_flag  <= lookup_bits[0];
      path_pending  <= lookup_solid;
      claim_ready   <= claims_ok & ~lookup_solid;
      link_hit      <= lookup_link_hit;
      link_value    <= lookup_link;
    end
  end

  assign refill_link = link_hit ? link_value : bank_read_data[8:0];

  // Child states after correction
  wire [7:0] state         = bank_read_data[35:28];
  wire [3:0] solid_read    = {state[7] & state[6], state[5] & state[4], state[3] & state[2], state[1] & state[0]};
  wire [3:0] occupied_read = {state[7] | state[6], state[5] | state[4], state[3] | state[2], state[1] | state[0]};
  wire       path_free     = ~|(occupied_read & path);
  wire       path_empty    = ~path_pending & path_free;
  wire       path_solid    = path_pending | |(solid_read & path);

  // Decision
  assign allocate       = fail_write & (node_new | (claim_ready & path_free));
  assign stop_solid     = fail_write & ~node_new & path_solid;
  assign overflow       = fail_write & ~node_new & path_empty & ~claims_ok;
  assign solid_children = node_new ? 4'b0000 : (solid_read | pending_solid);
  assign overflow_flag  = bank_read_data[27] | pending_flag;

  reg [8:0] pointer_on_path;

  always @(*) begin
    case (child_index)
      2'd0    : pointer_on_path = bank_read_data[8:0];
      2'd1    : pointer_on_path = bank_read_data[17:9];
      2'd2    : pointer_on_path = bank_read_data[26:18];
      default : pointer_on_path = bank_read_data[44:36];
    endcase
  end

  assign child_pointer = pointer_on_path;

  // Fail write making the child on the path partial with its new entry
  wire [8:0]  pointer_field [0:3];
  assign pointer_field[0] = path[0] ? child_entry : 9'd0;
  assign pointer_field[1] = path[1] ? child_entry : 9'd0;
  assign pointer_field[2] = path[2] ? child_entry : 9'd0;
  assign pointer_field[3] = path[3] ? child_entry : 9'd0;

  wire [7:0]  partial_state = {1'b0, path[3], 1'b0, path[2], 1'b0, path[1], 1'b0, path[0]};
  wire [63:0] fail_data     = {19'd0, pointer_field[3], partial_state, 1'b0, pointer_field[2], pointer_field[1], pointer_field[0]};
  wire [63:0] field_mask    = {19'd0, {9{path[3]}}, {2{path[3]}}, {2{path[2]}}, {2{path[1]}}, {2{path[0]}}, 1'b0, {9{path[2]}}, {9{path[1]}}, {9{path[0]}}};
  wire [63:0] fail_mask     = node_new ? {64{1'b1}} : field_mask;

  // Pending write
  wire [63:0] bit_set       = {28'd0, pending_value, 27'd0};
  wire [63:0] pending_data  = pending_whole ? {55'd0, pending_value} : bit_set;
  wire [63:0] pending_mask  = pending_whole ? {64{1'b1}} : bit_set;

  // Bank port
  // Only the enable of a fail write depends on read data. Every select and
  // every other source comes from registers.
  assign bank_enable  = fail_read | refill_read | allocate | pending_write | clear_active | dump_read;
  assign bank_write   = fail_write | pending_write | clear_active;
  assign bank_read    = fail_read | refill_read | dump_read;
  assign bank_address = ({9{fail_read | fail_write}} & node_address) | ({9{refill_read}} & refill_address) | ({9{pending_write}} & pending_address) | ({9{clear_active}} & clear_address) | ({9{dump_read}} & dump_address);
  assign bank_data    = ({64{fail_write}} & fail_data) | ({64{pending_write}} & pending_data) | ({64{clear_active}} & {55'd0, clear_value});
  assign bank_mask    = ({64{fail_write}} & fail_mask) | ({64{pending_write}} & pending_mask) | {64{clear_active}};

  // Checks
  one_access     : assert property (@(posedge clk) disable iff (!rst_n) bank_enable |-> $onehot({fail_read, refill_read, fail_write, pending_write, clear_active, dump_read}));
  write_changes  : assert property (@(posedge clk) disable iff (!rst_n) (fail_write & bank_enable) |-> (node_new | path_empty));

endmodule
