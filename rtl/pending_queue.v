// ============================================================================
// pending_queue.v : collapse writes waiting for a free bank slot
// ============================================================================

module pending_queue #(
  parameter DEPTH = 5
) (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       insert,
  input  wire [8:0] insert_address,
  input  wire [8:0] insert_value,
  input  wire       insert_whole,

  input  wire       cancel_node,
  input  wire [8:0] cancel_node_address,
  input  wire       cancel_link,
  input  wire [8:0] cancel_link_address,

  input  wire       write_slot,
  output wire       write_valid,
  output wire [8:0] write_address,
  output wire [8:0] write_value,
  output wire       write_whole,

  input  wire [8:0] lookup_address,
  output reg  [8:0] lookup_bits,
  output reg        lookup_link_hit,
  output reg  [8:0] lookup_link,

  output wire       empty
);

  // An entry sets bits of a node word's bits 35 to 27 (a solid child or the
  // overflow flag) or, when whole, writes the link of a freed entry.

  reg  [DEPTH-1:0] valid;
  reg  [DEPTH-1:0] whole;
  reg  [8:0]       address [0:DEPTH-1];
  reg  [8:0]       value   [0:DEPTH-1];

  integer index;

  // Slot choice, lowest index first
  wire [DEPTH-1:0] free_slots  = ~valid;
  wire [DEPTH-1:0] insert_slot = free_slots & ~(free_slots - 1'b1);
  wire [DEPTH-1:0] write_pick  = valid & ~(valid - 1'b1);

  assign empty       = ~|valid;
  assign write_valid = write_slot & ~empty;

  // Cancellation
  // A freed node drops its older bit-set writes. An allocated entry drops its
  // link write, also one inserted on the same edge.
  reg  [DEPTH-1:0] cancel_hit;
  wire       insert_cancelled = cancel_link & insert_whole & (insert_address == cancel_link_address);
  wire       insert_kept      = insert & ~insert_cancelled;

  always @(*) begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      cancel_hit[index] = (cancel_node & ~whole[index] & (address[index] == cancel_node_address)) | (cancel_link & whole[index] & (address[index] == cancel_link_address));
    end
  end

  // Entries
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
    end else begin
      valid <= (valid & ~({DEPTH{write_valid}} & write_pick) & ~cancel_hit) | ({DEPTH{insert_kept}} & insert_slot);
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (insert & insert_slot[index]) begin
        address[index] <= insert_address;
        value[index]   <= insert_value;
        whole[index]   <= insert_whole;
      end
    end
  end

  // Entry written this cycle
  reg [8:0] pick_address;
  reg [8:0] pick_value;
  reg       pick_whole;

  always @(*) begin
    pick_address = 9'd0;
    pick_value   = 9'd0;
    pick_whole   = 1'b0;
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (write_pick[index]) begin
        pick_address = address[index];
        pick_value   = value[index];
        pick_whole   = whole[index];
      end
    end
  end

  assign write_address = pick_address;
  assign write_value   = pick_value;
  assign write_whole   = pick_whole;

  // Lookup for read correction, including the entry inserted this cycle
  wire insert_match = insert & (insert_address == lookup_address);

  always @(*) begin
    lookup_bits     = (insert_match & ~insert_whole) ? insert_value : 9'd0;
    lookup_link_hit = insert_match & insert_whole;
    lookup_link     = (insert_match & insert_whole) ? insert_value : 9'd0;
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (valid[index] & (address[index] == lookup_address)) begin
        if (whole[index]) begin
          lookup_link_hit = 1'b1;
          lookup_link     = lookup_link | value[index];
        end else begin
          lookup_bits     = lookup_bits | value[index];
        end
      end
    end
  end

  // Checks
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) insert |-> |free_slots);

endmodule
