// ============================================================================
// site_ctrl.v : issue, commands, BIST handshake, counters and busy
// ============================================================================

module site_ctrl (
  input  wire        clk,
  input  wire        rst_n,

  // FIFO head
  input  wire        head_valid,
  input  wire        head_command,
  input  wire [20:0] head_word,
  output wire        head_pop,
  input  wire        input_busy,
  output wire        accept_enable,

  // Input register of the pipeline
  output reg         issue_valid,
  output reg  [8:0]  issue_region,
  output reg  [5:0]  issue_path,
  output reg  [5:0]  issue_bit,

  // Pipeline state
  input  wire        pipeline_empty,
  input  wire        queues_empty,
  input  wire        gap_event,
  input  wire        exit_fail,
  input  wire        exit_solid,
  input  wire        exit_dropped,
  input  wire        exit_overflow,
  input  wire        exit_collapse,

  // CLEAR
  output reg         clear_active,
  output reg  [8:0]  clear_address,
  output wire [8:0]  clear_link,

  // DUMP
  output wire        dump_start,
  input  wire        walker_busy,
  output reg  [31:0] accepted,
  output reg  [31:0] solid_fails,
  output reg  [15:0] dropped,
  output reg  [15:0] collapses,
  output reg  [15:0] overflows,

  // BIST
  input  wire        bist_req,
  output reg         bist_done,
  output reg         bist_pass,
  output reg         bist_refused,
  output wire        bist_start,
  input  wire        bist_finished,
  input  wire        bist_result,

  output reg         busy
);

  localparam BIST_IDLE  = 2'd0;
  localparam BIST_RUN   = 2'd1;
  localparam BIST_CLEAR = 2'd2;
  localparam BIST_DONE  = 2'd3;

  reg        init_done;
  reg        clear_request;
  reg        touched;
  reg        bist_request;
  reg  [1:0] bist_state;
  reg  [3:0] distance;
  reg  [2:0] gaps;

  // Issue rule
  // A fail enters the input register at most every second cycle, and one
  // cycle later for each collapse or overflow decided since the last issue.
  wire       running        = clear_request | clear_active | walker_busy | (bist_state == BIST_RUN);
  wire       drained        = pipeline_empty & ~issue_valid;
  wire [3:0] spacing_needed = 4'd2 + {1'b0, gaps} + {3'd0, gap_event};
  wire       spacing_ok     = (distance >= spacing_needed);
  wire       issue          = head_valid & ~head_command & ~running & spacing_ok;

  // A command waits for every fail ahead of it, collapse writes included
  wire       command_start  = head_valid & head_command & ~running & drained & queues_empty;
  wire       clear_start    = command_start & head_word[0];
  wire       clear_end      = clear_active & (clear_address == 9'd511);

  assign head_pop      = issue | command_start;
  assign dump_start    = command_start & head_word[1];
  assign clear_link    = clear_address + 9'd1;
  assign accept_enable = init_done & ((bist_state == BIST_IDLE) | (bist_state == BIST_DONE));

  // Input register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      issue_region <= head_word[20:12];
      issue_path   <= {head_word[11], head_word[5], head_word[10], head_word[4], head_word[9], head_word[3]};
      issue_bit    <= {head_word[8:6], head_word[2:0]};
    end
  end

  // Spacing and gaps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= 4'd15;
      gaps     <= 3'd0;
    end else begin
      if (issue) begin
        distance <= 4'd1;
      end else if (distance != 4'd15) begin
        distance <= distance + 4'd1;
      end
      if (issue) begin
        gaps <= 3'd0;
      end else if (gap_event & (gaps != 3'd7)) begin
        gaps <= gaps + 3'd1;
      end
    end
  end

  // CLEAR, also after reset and after BIST
  // The CLEAR after reset starts in the first cycle after the release, so
  // that no bank is enabled while reset is held.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b1;
      clear_active  <= 1'b0;
      clear_address <= 9'd0;
      init_done     <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      if (clear_request | clear_start | bist_finished) begin
        clear_active  <= 1'b1;
        clear_address <= 9'd0;
      end else if (clear_active) begin
        clear_active  <= ~clear_end;
        clear_address <= clear_address + 9'd1;
      end
      if (clear_end) begin
        init_done <= 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= 1'b0;
    end else if (clear_active) begin
      touched <= 1'b0;
    end else if (issue) begin
      touched <= 1'b1;
    end
  end

  // BIST handshake
  // A request seen during a CLEAR is judged when the CLEAR has ended.
  wire site_idle    = init_done & ~clear_active & ~walker_busy & ~input_busy & drained & queues_empty;
  wire bist_judge   = (bist_state == BIST_IDLE) & bist_request & ~clear_request & ~clear_active;
  wire bist_refuse  = bist_judge & ~(site_idle & ~touched);

  assign bist_start = bist_judge & site_idle & ~touched;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_state   <= BIST_IDLE;
      bist_done    <= 1'b0;
      bist_pass    <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_request <= bist_req;
      case (bist_state)
        BIST_IDLE : begin
          if (bist_start) begin
            bist_state   <= BIST_RUN;
            bist_refused <= 1'b0;
          end else if (bist_refuse) begin
            bist_state   <= BIST_DONE;
            bist_done    <= 1'b1;
            bist_pass    <= 1'b0;
            bist_refused <= 1'b1;
          end
        end
        BIST_RUN : begin
          if (bist_finished) begin
            bist_state   <= BIST_CLEAR;
            bist_pass    <= bist_result;
          end
        end
        BIST_CLEAR : begin
          if (clear_end) begin
            bist_state   <= BIST_DONE;
            bist_done    <= 1'b1;
          end
        end
        default : begin
          if (~bist_request) begin
            bist_state   <= BIST_IDLE;
            bist_done    <= 1'b0;
          end
        end
      endcase
    end
  end

  // Counters
  // The upper bits of each load only on the carry out of the lowest four
  always @(posedge clk) begin
    if (clear_active) begin
      accepted    <= 32'd0;
      solid_fails <= 32'd0;
      dropped     <= 16'd0;
      collapses   <= 16'd0;
      overflows   <= 16'd0;
    end else begin
      if (exit_fail & ~&accepted) begin
        accepted[3:0]  <= accepted[3:0] + 4'd1;
      end
      if (exit_fail & ~&accepted & (&accepted[3:0])) begin
        accepted[31:4] <= accepted[31:4] + 28'd1;
      end
      if (exit_solid & ~&solid_fails) begin
        solid_fails[3:0]  <= solid_fails[3:0] + 4'd1;
      end
      if (exit_solid & ~&solid_fails & (&solid_fails[3:0])) begin
        solid_fails[31:4] <= solid_fails[31:4] + 28'd1;
      end
      if (exit_dropped & ~&dropped) begin
        dropped[3:0]  <= dropped[3:0] + 4'd1;
      end
      if (exit_dropped & ~&dropped & (&dropped[3:0])) begin
        dropped[15:4] <= dropped[15:4] + 12'd1;
      end
      if (exit_collapse & ~&collapses) begin
        collapses[3:0]  <= collapses[3:0] + 4'd1;
      end
      if (exit_collapse & ~&collapses & (&collapses[3:0])) begin
        collapses[15:4] <= collapses[15:4] + 12'd1;
      end
      if (exit_overflow & ~&overflows) begin
        overflows[3:0]  <= overflows[3:0] + 4'd1;
      end
      if (exit_overflow & ~&overflows & (&overflows[3:0])) begin
        overflows[15:4] <= overflows[15:4] + 12'd1;
      end
    end
  end

  // Busy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= ~init_done | running | (bist_state != BIST_IDLE) | bist_request | input_busy | issue_valid | ~pipeline_empty | ~queues_empty;
    end
  end

  // Checks
  command_alone : assert property (@(posedge clk) disable iff (!rst_n) command_start |-> (pipeline_empty & queues_empty & ~issue_valid));

endmodule
