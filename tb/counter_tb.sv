// ============================================================================
// counter_tb.sv : site event counters, CLEAR and saturation
// ============================================================================

`timescale 1ns/1ps

module counter_tb;

  localparam real CLK_PERIOD = 8.70;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        head_valid    = 1'b0;
  logic        head_command  = 1'b0;
  logic [20:0] head_word     = 21'd0;

  // Events in the order {accepted, solid_fails, dropped, collapses, overflows}
  logic [4:0]  events        = 5'b00000;

  wire         clear_active;
  wire  [31:0] accepted, solid_fails;
  wire  [15:0] dropped, collapses, overflows;

  site_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_command   (head_command),
    .head_word      (head_word),
    .input_busy     (1'b0),
    .pipeline_empty (1'b1),
    .queues_empty   (1'b1),
    .gap_event      (1'b0),
    .exit_fail      (events[4]),
    .exit_solid     (events[3]),
    .exit_dropped   (events[2]),
    .exit_overflow  (events[0]),
    .exit_collapse  (events[1]),
    .clear_active   (clear_active),
    .walker_busy    (1'b0),
    .accepted       (accepted),
    .solid_fails    (solid_fails),
    .dropped        (dropped),
    .collapses      (collapses),
    .overflows      (overflows),
    .bist_req       (1'b0),
    .bist_finished  (1'b0),
    .bist_result    (1'b0)
  );

  // ==========================================================================
  // Expected values and checks
  // ==========================================================================

  logic [31:0] want_accepted, want_solid;
  logic [15:0] want_dropped, want_collapses, want_overflows;
  int          errors = 0;
  string       step;

  task automatic compare(string name, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      errors++;
      $error("%s: %s is %h, expected %h", step, name, got, want);
    end
  endtask

  task automatic check_all();
    compare("accepted",    accepted,         want_accepted);
    compare("solid_fails", solid_fails,      want_solid);
    compare("dropped",     32'(dropped),     32'(want_dropped));
    compare("collapses",   32'(collapses),   32'(want_collapses));
    compare("overflows",   32'(overflows),   32'(want_overflows));
  endtask

  // One cycle with the given events, checked after its edge
  task automatic pulse(logic [4:0] pattern, int count = 1);
    repeat (count) begin
      events = pattern;
      @(posedge clk);
      @(negedge clk);
      events = 5'b00000;
      if (pattern[4] && !(&want_accepted))  want_accepted++;
      if (pattern[3] && !(&want_solid))     want_solid++;
      if (pattern[2] && !(&want_dropped))   want_dropped++;
      if (pattern[1] && !(&want_collapses)) want_collapses++;
      if (pattern[0] && !(&want_overflows)) want_overflows++;
      check_all();
    end
  endtask

  // Counters loaded directly, at a falling edge with no event pending
  task automatic preset(logic [31:0] wide, logic [15:0] narrow);
    dut.accepted    = wide;
    dut.solid_fails = wide;
    dut.dropped     = narrow;
    dut.collapses   = narrow;
    dut.overflows   = narrow;
    {want_accepted, want_solid, want_dropped, want_collapses, want_overflows} = {wide, wide, narrow, narrow, narrow};
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clear_active);
    @(negedge clear_active);
    @(negedge clk);

    // Count from zero, one counter at a time
    step = "from zero";
    {want_accepted, want_solid, want_dropped, want_collapses, want_overflows} = '0;
    check_all();
    pulse(5'b10000, 1);
    pulse(5'b01000, 2);
    pulse(5'b00100, 3);
    pulse(5'b00010, 4);
    pulse(5'b00001, 5);

    // Events together
    step = "together";
    pulse(5'b11111, 2);
    pulse(5'b10110, 1);

    // Carry out of the low nibble
    step = "nibble carry";
    preset(32'h0000_000E, 16'h000E);
    pulse(5'b11111, 3);
    preset(32'hABCD_EF0F, 16'hC0DF);
    pulse(5'b01010, 1);
    pulse(5'b10101, 1);

    // Carry across the wide boundary
    step = "wide carry";
    preset(32'h00FF_FFFE, 16'h0FFE);
    pulse(5'b11111, 3);
    preset(32'h7FFF_FFFF, 16'h7FFF);
    pulse(5'b11111, 1);

    // Saturation, each counter alone and then together
    step = "saturation";
    preset(32'hFFFF_FFFC, 16'hFFFC);
    for (int bit_index = 4; bit_index >= 0; bit_index--)
      pulse(5'b00001 << bit_index, 6);
    pulse(5'b11111, 2);

    // CLEAR from full, with events while it runs
    step = "clear";
    {head_valid, head_command, head_word} = {2'b11, 21'd1};
    @(negedge clk);
    {head_valid, head_command, head_word} = '0;
    events = 5'b11111;
    @(negedge clear_active);
    events = 5'b00000;
    @(negedge clk);
    {want_accepted, want_solid, want_dropped, want_collapses, want_overflows} = '0;
    check_all();
    step = "after clear";
    pulse(5'b11111, 1);
    pulse(5'b01001, 1);

    if (errors == 0)
      $display("COUNTERS PASS");
    else
      $display("COUNTERS FAIL: %0d errors", errors);
    $finish;
  end

  // Time-out
  initial begin
    #50us;
    $error("time-out");
    $display("COUNTERS FAIL: %0d errors", errors + 1);
    $finish;
  end

endmodule
