// ============================================================================
// jtag_tap.v : IEEE 1149.1 TAP with BIST control and status
// ============================================================================

module jtag_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output reg         tdo,

  // BIST handshake to the core clock
  output reg         bist_request,
  output reg  [3:0]  bist_select,
  input  wire        bist_acknowledge,

  // BIST status, held in the core domain between runs
  input  wire        bist_running,
  input  wire        bist_done,
  input  wire [3:0]  bist_pass,
  input  wire [3:0]  bist_refused,
  input  wire [3:0]  bist_selected
);

  // --------------------------------------------------------------------------
  // Controller states and instructions
  // --------------------------------------------------------------------------

  localparam [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam [3:0] SELECT_DR        = 4'h2;
  localparam [3:0] CAPTURE_DR       = 4'h3;
  localparam [3:0] SHIFT_DR         = 4'h4;
  localparam [3:0] EXIT1_DR         = 4'h5;
  localparam [3:0] PAUSE_DR         = 4'h6;
  localparam [3:0] EXIT2_DR         = 4'h7;
  localparam [3:0] UPDATE_DR        = 4'h8;
  localparam [3:0] SELECT_IR        = 4'h9;
  localparam [3:0] CAPTURE_IR       = 4'hA;
  localparam [3:0] SHIFT_IR         = 4'hB;
  localparam [3:0] EXIT1_IR         = 4'hC;
  localparam [3:0] PAUSE_IR         = 4'hD;
  localparam [3:0] EXIT2_IR         = 4'hE;
  localparam [3:0] UPDATE_IR        = 4'hF;

  localparam [3:0]  IDCODE      = 4'b0010;
  localparam [3:0]  BIST_CTRL   = 4'b1000;
  localparam [3:0]  BIST_STATUS = 4'b1001;
  localparam [31:0] IDCODE_WORD = 32'h1000_0001;

  reg  [3:0]  state;
  reg  [3:0]  state_next;
  reg  [3:0]  instruction_shift;
  reg  [3:0]  instruction;
  reg  [31:0] data_shift;
  reg  [31:0] data_capture;
  reg  [31:0] data_shifted;

  wire        acknowledge_seen;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Updates take place on the falling edge in the Update states, as the
  // standard requires, so they stand even where TCK stops there.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // Status from the core domain. The run's result settles before done and
  // the acknowledge rise, and stays until the next run starts. It is held on
  // the TCK side at the edge that sees the acknowledge of the TAP's own
  // request, which a run between two TCK edges cannot slip past, and where
  // the synchronized done flag rises, for a run that outlived a TAP reset.
  wire        done_seen;
  wire        running_seen;
  reg         status_loaded;
  reg  [11:0] status_hold;

  fmb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_done (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  fmb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_running (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_running),
    .q     (running_seen)
  );

  wire bist_busy = bist_request | acknowledge_seen | running_seen;

  // Capture value and shift path of the selected register; every code that
  // the table does not give selects BYPASS.
  always @(*) begin
    case (instruction)
      IDCODE: begin
        data_capture = IDCODE_WORD;
        data_shifted = {tdi, data_shift[31:1]};
      end
      BIST_CTRL: begin
        data_capture = 32'd0;
        data_shifted = {27'd0, tdi, data_shift[4:1]};
      end
      BIST_STATUS: begin
        data_capture = {18'd0, status_hold, done_seen, bist_busy};
        data_shifted = {18'd0, tdi, data_shift[13:1]};
      end
      default: begin
        data_capture = 32'd0;
        data_shifted = {31'd0, tdi};
      end
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
    end
  end

  // --------------------------------------------------------------------------
  // BIST request
  // --------------------------------------------------------------------------

  // The acknowledge also stands high from a core reset until the core has
  // seen the request low, so a request that the reset cut off is dropped.
  fmb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_acknowledge (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_acknowledge),
    .q     (acknowledge_seen)
  );

  wire start     = (state == UPDATE_DR) & (instruction == BIST_CTRL) & data_shift[4];
  wire request   = start & ~bist_request & ~acknowledge_seen;
  wire completed = bist_request & acknowledge_seen;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (completed) begin
      bist_request <= 1'b0;
    end else if (request) begin
      bist_request <= 1'b1;
    end
  end

  // The select has no TAP reset. The core may have taken a request just
  // before trst_n cleared it, and then samples the select for its run.
  always @(negedge tck) begin
    if (request) begin
      bist_select <= data_shift[3:0];
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_loaded <= 1'b0;
      status_hold   <= 12'd0;
    end else if (completed) begin
      status_loaded <= 1'b1;
      status_hold   <= {bist_selected, bist_refused, bist_pass};
    end else if (!done_seen) begin
      status_loaded <= 1'b0;
    end else if (!status_loaded) begin
      status_loaded <= 1'b1;
      status_hold   <= {bist_selected, bist_refused, bist_pass};
    end
  end

endmodule
