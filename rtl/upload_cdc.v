// ============================================================================
// upload_cdc.v : upload FIFO from clk to up_clk, output register
// ============================================================================

module upload_cdc (
  // Write side, core clock, free and gated
  input  wire        clk,
  input  wire        write_clk,
  input  wire        core_reset_n,
  input  wire        merge_valid,
  input  wire [63:0] merge_data,
  input  wire [7:0]  merge_tag,
  output wire        merge_take,
  output wire        write_active,

  // Read side, upload clock
  input  wire        up_clk,
  input  wire        up_rst_n,
  output reg  [63:0] up_data,
  output reg  [7:0]  up_tag,
  output reg         up_valid,
  input  wire        up_ready
);

  // The far side of a reset is blocked before the pointer that the reset
  // clears, or a mixture of old and new bits, shows there: through
  // CLEAR_STAGES against the pointer's POINTER_STAGES.
  localparam POINTER_STAGES = 4;
  localparam CLEAR_STAGES   = 2;

  reg  [71:0] record_memory [0:7];

  reg  [3:0]  write_binary;
  reg  [3:0]  write_gray;
  reg  [3:0]  read_binary;
  reg  [3:0]  read_gray;

  wire [3:0]  write_gray_seen;
  wire [3:0]  read_gray_seen;
  wire        upload_running;
  wire        core_running;
  wire        core_writing;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : pointer_sync
      fmb_sync #(
        .STAGES      (POINTER_STAGES),
        .RESET_VALUE (1'b0)
      ) u_write_gray (
        .clk   (up_clk),
        .rst_n (up_rst_n),
        .d     (write_gray[index]),
        .q     (write_gray_seen[index])
      );

      fmb_sync #(
        .STAGES      (POINTER_STAGES),
        .RESET_VALUE (1'b0)
      ) u_read_gray (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (read_gray[index]),
        .q     (read_gray_seen[index])
      );
    end
  endgenerate

  // Reset of the far side, asserted and released on the near clock
  fmb_sync #(
    .STAGES      (CLEAR_STAGES),
    .RESET_VALUE (1'b0)
  ) u_upload_running (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (up_rst_n),
    .q     (upload_running)
  );

  // Each side sees the core reset through a synchronizer of its pin, and no
  // register of either side has the core reset's asynchronous clear, so both
  // stop on clock edges. The core's reset tree clears the merge FIFO that
  // feeds the write side over several nanoseconds, so a write may still take
  // a mixed word before the stop, but only into a free slot, whose pointer
  // the read side cannot see before it has stopped.
  fmb_sync #(
    .STAGES      (CLEAR_STAGES),
    .RESET_VALUE (1'b0)
  ) u_core_running (
    .clk   (up_clk),
    .rst_n (up_rst_n),
    .d     (core_reset_n),
    .q     (core_running)
  );

  fmb_sync #(
    .STAGES      (CLEAR_STAGES),
    .RESET_VALUE (1'b0)
  ) u_core_writing (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_writing)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  wire       full         = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  wire       write        = merge_valid & ~full & upload_running & core_writing;
  wire [3:0] write_next   = write_binary + 4'd1;

  assign merge_take = write;

  always @(posedge write_clk) begin
    if (write) begin
      record_memory[write_binary[2:0]] <= {merge_tag, merge_data};
    end
  end

  // Either reset empties the FIFO and holds it empty until its release
  always @(posedge write_clk) begin
    if (!core_writing | !upload_running) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ {1'b0, write_next[3:1]};
    end
  end

  // The write side changes only on a write or a reset. Its synchronizers
  // stay on the free clock, so that neither the read pointer nor a reset is
  // seen late after the gate has been closed.
  assign write_active = merge_valid | ~upload_running | ~core_writing;

  // --------------------------------------------------------------------------
  // Read side and output register
  // --------------------------------------------------------------------------

  wire       empty     = (read_gray == write_gray_seen);
  wire       load      = up_ready | ~up_valid;
  wire       read      = load & ~empty & core_running;
  wire [3:0] read_next = read_binary + 4'd1;

  // A core reset empties the FIFO, but the word on offer stays until taken
  always @(posedge up_clk or negedge up_rst_n) begin
    if (!up_rst_n) begin
      up_valid    <= 1'b0;
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else begin
      if (load) begin
        up_valid <= read;
      end
      if (!core_running) begin
        read_binary <= 4'd0;
        read_gray   <= 4'd0;
      end else if (read) begin
        read_binary <= read_next;
        read_gray   <= read_next ^ {1'b0, read_next[3:1]};
      end
    end
  end

  always @(posedge up_clk) begin
    if (read) begin
      {up_tag, up_data} <= record_memory[read_binary[2:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  property offer_held_until_taken;
    @(posedge up_clk) disable iff (!up_rst_n) (up_valid & ~up_ready) |=> up_valid;
  endproperty
  assert property (offer_held_until_taken);

endmodule
