// ============================================================================
// mbist.v : March C- engine for the four banks
// ============================================================================

module mbist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        start,
  output wire        active,
  output wire        finished,
  output wire        pass,

  // BIST ports, shared by the four banks
  output reg         bist_enable,
  output wire        bist_access,
  output wire        bist_write,
  output wire        bist_read,
  output wire [8:0]  bist_address,
  output wire        bist_data,

  input  wire [63:0] read_data0,
  input  wire [63:0] read_data1,
  input  wire [63:0] read_data2,
  input  wire [63:0] read_data3
);

  localparam IDLE  = 2'd0;
  localparam ENTER = 2'd1;
  localparam MARCH = 2'd2;
  localparam LEAVE = 2'd3;

  reg  [1:0]  state;
  reg  [1:0]  settle;
  reg  [2:0]  element;
  reg  [8:0]  address;
  reg         second;
  reg         compare;
  reg         expect_one;
  reg         check;
  reg  [31:0] terms;
  reg         failed;

  // March C- elements
  // Elements 0 to 5 (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0)
  wire paired       = (element != 3'd0) & (element != 3'd5);
  wire downward     = (element == 3'd3) | (element == 3'd4);
  wire write_now    = (element == 3'd0) | (paired & second);
  wire last_address = downward ? (address == 9'd0) : (address == 9'd511);
  wire next_down    = (element == 3'd2) | (element == 3'd3);

  assign bist_access  = (state == MARCH);
  assign bist_write   = (state == MARCH) & write_now;
  assign bist_read    = (state == MARCH) & ~write_now;
  assign bist_address = address;
  assign bist_data    = (element == 3'd1) | (element == 3'd3);

  assign active   = start | (state != IDLE);
  assign finished = (state == LEAVE) & (settle == 2'd2);
  assign pass     = ~failed;

  // Sequence
  // A_BIST_EN rises one cycle after the start and falls one cycle after the
  // last access, with no bank enabled in the cycle before or after either
  // change.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      settle      <= 2'd0;
      bist_enable <= 1'b0;
      element     <= 3'd0;
      address     <= 9'd0;
      second      <= 1'b0;
    end else begin
      case (state)
        IDLE : begin
          if (start) begin
            state       <= ENTER;
            settle      <= 2'd0;
            bist_enable <= 1'b1;
            element     <= 3'd0;
            address     <= 9'd0;
            second      <= 1'b0;
          end
        end
        ENTER : begin
          settle <= settle + 2'd1;
          if (settle == 2'd1) begin
            state <= MARCH;
          end
        end
        MARCH : begin
          if (paired & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (~last_address) begin
              address <= downward ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              state   <= LEAVE;
              settle  <= 2'd0;
            end else begin
              element <= element + 3'd1;
              address <= next_down ? 9'd511 : 9'd0;
            end
          end
        end
        default : begin
          settle <= settle + 2'd1;
          if (settle == 2'd0) begin
            bist_enable <= 1'b0;
          end
          if (finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Comparators
  // Read data is compared a byte at a time in the cycle it arrives, and the
  // terms are combined one cycle later.
  wire [255:0] read_data = {read_data3, read_data2, read_data1, read_data0};
  wire [255:0] expected  = {256{expect_one}};
  wire [255:0] matched   = ~(read_data ^ expected);
  wire [31:0]  lane_match;

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      assign lane_match[lane] = &matched[8*lane+7:8*lane];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      check   <= 1'b0;
      failed  <= 1'b0;
    end else begin
      compare <= bist_read;
      check   <= compare;
      if (start) begin
        failed <= 1'b0;
      end else if (check & ~&terms) begin
        failed <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (bist_read) begin
      expect_one <= (element == 3'd2) | (element == 3'd4);
    end
    if (compare) begin
      terms <= lane_match;
    end
  end

  // Checks
  // Outside a run the engine's gate is closed, apart from the first edge
  // after a reset. Test mode opens it.
  clock_only_in_run : assert property (@(posedge clk) disable iff (!rst_n | test_mode) ~$past(rst_n) | start | (state != IDLE));

endmodule
