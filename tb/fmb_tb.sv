// ============================================================================
// fmb_tb.sv : self-checking top-level testbench of the fail-map builder
// ============================================================================

`timescale 1ns/1ps

module fmb_tb;

  import fmb_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real   clk_period    = 8.70;
  real   up_clk_period = 10.0;
  real   tck_period    = 40.0;

  // A core reset is judged at the ports this long after its assertion: at
  // once in zero-delay runs, and at the routed bound from rst_n to each
  // fail{s}_ready in runs with routed delays (+reset_ready_ns)
  real   reset_ready_ns = 0.1;

  // Scan shift and capture run every clock at 25 MHz with common rising
  // edges, as the constraints time them, so the bench does the same from
  // before the core reset under which test_mode rises to after the release
  // of the one under which it falls
  localparam real TEST_PERIOD = 40.0;

  // No clock rises before the power-on resets have settled, so that the
  // first edges find every register input that a reset sets resolved
  localparam real CLOCK_START = 40.0;

  logic  clk           = 1'b0;
  logic  up_clk        = 1'b0;
  logic  tck           = 1'b0;
  bit    tck_running   = 1'b1;

  // Test clocking: requested, running, and each clock parked low for it
  bit    test_clocking = 1'b0;
  bit    common_clock  = 1'b0;
  bit    common_stop   = 1'b0;
  bit    clock_parked [3];

  // Outputs are read where a receiver at the next rising edge needs them at
  // the latest, their output delay ahead of that edge, so that routed delays
  // within the port budgets read as zero delay does. Inputs still change at
  // the falling edge. At another core period (+period_ns) the lead keeps its
  // share of the period, which keeps the read after the falling edge. Each
  // rising edge sets the read of its own cycle. With routed delays the
  // budgets count from the clock's mean arrival at the registers, which the
  // runs give (+clk_latency_ns, +up_clk_latency_ns) and the read follows.
  localparam real READY_OUTPUT_DELAY  = 3.5;
  localparam real UPLOAD_OUTPUT_DELAY = 4.5;

  real   clk_latency_ns    = 0.0;
  real   up_clk_latency_ns = 0.0;

  real   clk_high_ns;
  real   clk_read_ns;
  real   up_clk_read_ns;

  // Each clock parks low at the end of a whole low phase while test clocking
  // is requested, and after it ends resumes with a whole low phase
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.70;
    if (!$value$plusargs("reset_ready_ns=%f", reset_ready_ns)) reset_ready_ns = 0.1;
    if (!$value$plusargs("clk_latency_ns=%f", clk_latency_ns)) clk_latency_ns = 0.0;
    if (!$value$plusargs("up_clk_latency_ns=%f", up_clk_latency_ns)) up_clk_latency_ns = 0.0;
    clock_parked[0] = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (test_clocking) begin
        clock_parked[0] = 1'b1;
        wait (!test_clocking);
        clock_parked[0] = 1'b0;
        #(clk_period / 2.0);
      end
      clk_high_ns = clk_period / 2.0;
      clk_read_ns = clk_period * (1.0 - READY_OUTPUT_DELAY / 8.70) + clk_latency_ns;
      if ($realtime >= CLOCK_START) clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // upload and TAP clocks start at phases unrelated to the core clock
  initial begin : upload_clock
    clock_parked[1] = 1'b0;
    #2.3;
    forever begin
      #(up_clk_period / 2.0);
      if (test_clocking) begin
        clock_parked[1] = 1'b1;
        wait (!test_clocking);
        clock_parked[1] = 1'b0;
        #(up_clk_period / 2.0);
      end
      up_clk_read_ns = up_clk_period - UPLOAD_OUTPUT_DELAY + up_clk_latency_ns;
      if ($realtime >= CLOCK_START) up_clk = 1'b1;
      #(up_clk_period / 2.0);
      up_clk = 1'b0;
    end
  end

  // TAP clock stops only in its low phase
  initial begin : tap_clock
    clock_parked[2] = 1'b0;
    #7.9;
    forever begin
      #(tck_period / 2.0);
      if (test_clocking) begin
        clock_parked[2] = 1'b1;
        wait (!test_clocking);
        clock_parked[2] = 1'b0;
        #(tck_period / 2.0);
      end
      if ($realtime >= CLOCK_START && tck_running) tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
    end
  end

  // Common clock of test clocking. It stops after a falling edge, and the
  // cycle before the stop ends with the low phase of each functional clock.
  initial begin : test_clock
    bit last;
    forever begin
      wait (common_clock);
      last           = common_stop;
      clk_high_ns    = TEST_PERIOD / 2.0;
      clk_read_ns    = (last ? (TEST_PERIOD + clk_period) / 2.0 : TEST_PERIOD) - READY_OUTPUT_DELAY + clk_latency_ns;
      up_clk_read_ns = (last ? (TEST_PERIOD + up_clk_period) / 2.0 : TEST_PERIOD) - UPLOAD_OUTPUT_DELAY
                       + up_clk_latency_ns;
      clk    = 1'b1;
      up_clk = 1'b1;
      if (tck_running) tck = 1'b1;
      #(TEST_PERIOD / 2.0);
      clk    = 1'b0;
      up_clk = 1'b0;
      tck    = 1'b0;
      if (last) begin
        common_stop   = 1'b0;
        common_clock  = 1'b0;
        test_clocking = 1'b0;
      end else begin
        #(TEST_PERIOD / 2.0);
      end
    end
  end

  // Every clock at 25 MHz in phase, switched at a whole low phase
  task automatic enter_test_clocking();
    test_clocking = 1'b1;
    wait (clock_parked[0] && clock_parked[1] && clock_parked[2]);
    common_clock = 1'b1;
  endtask

  // Back to the functional clocks after a common falling edge
  task automatic leave_test_clocking();
    common_stop = 1'b1;
    wait (!test_clocking);
  endtask

  longint clk_edges    = 0;
  longint up_clk_edges = 0;
  real    clk_rise_time;

  always @(posedge clk) begin
    clk_edges++;
    clk_rise_time = $realtime;
  end

  always @(posedge up_clk) up_clk_edges++;

  // ==========================================================================
  // Output sampling
  // ==========================================================================

  event clk_sample;
  event up_clk_sample;

  always @(posedge clk) begin
    #(clk_read_ns);
    -> clk_sample;
  end

  always @(posedge up_clk) begin
    #(up_clk_read_ns);
    -> up_clk_sample;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n     = 1'b1;
  logic        up_rst_n  = 1'b1;
  // The TAP's reset starts asserted, so that its first release is the one
  // that the start-up gives it, clear of tck's first edge
  logic        trst_n    = 1'b0;

  logic [31:0] fail_data  [4];
  logic        fail_valid [4];
  wire         fail_ready [4];

  wire  [63:0] up_data;
  wire  [7:0]  up_tag;
  wire         up_valid;
  logic        up_ready  = 1'b0;

  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  wire         tdo;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  wire  [7:0]  scan_out;

  initial begin
    for (int s = 0; s < 4; s++) begin
      fail_data[s]  = 32'd0;
      fail_valid[s] = 1'b0;
    end
  end

  fmb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fail0_data  (fail_data[0]),
    .fail0_valid (fail_valid[0]),
    .fail0_ready (fail_ready[0]),
    .fail1_data  (fail_data[1]),
    .fail1_valid (fail_valid[1]),
    .fail1_ready (fail_ready[1]),
    .fail2_data  (fail_data[2]),
    .fail2_valid (fail_valid[2]),
    .fail2_ready (fail_ready[2]),
    .fail3_data  (fail_data[3]),
    .fail3_valid (fail_valid[3]),
    .fail3_ready (fail_ready[3]),
    .up_clk      (up_clk),
    .up_rst_n    (up_rst_n),
    .up_data     (up_data),
    .up_tag      (up_tag),
    .up_valid    (up_valid),
    .up_ready    (up_ready),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Checking and reporting
  // ==========================================================================

  string  test_name     = "workload";
  int     error_count   = 0;

  function automatic void check_fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // Errors in the bench's own stimulus plan, not in the design
  function automatic void plan_fail(string message);
    check_fail({"bench plan: ", message});
  endfunction

  task automatic finish_bench();
    $display("  words taken %0d %0d %0d %0d, records checked %0d %0d %0d %0d, fails discarded %0d %0d %0d %0d",
             stream_taken[0], stream_taken[1], stream_taken[2], stream_taken[3],
             records_seen[0], records_seen[1], records_seen[2], records_seen[3],
             discarded[0], discarded[1], discarded[2], discarded[3]);
    for (int s = 0; s < 4; s++) begin
      $display("  site %0d since CLEAR: accepted %0d, solid %0d, dropped %0d, collapses %0d, overflows %0d", s,
               site_model[s].accepted, site_model[s].solid_fails, site_model[s].dropped,
               site_model[s].collapses, site_model[s].overflows);
    end
    $display("FIGURE cycles %0d", clk_edges);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (error_count >= 40);
    $display("stopping after %0d errors", error_count);
    finish_bench();
  end

  // Pseudo-random numbers of the bench's own, the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'((random_state >> 20) % longint'(limit));
  endfunction

  // ==========================================================================
  // Reference state: site models, top registers, expected records
  // ==========================================================================

  fmb_site_model site_model [4];
  fmb_site_model plan_model [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      site_model[s] = new();
      plan_model[s] = new();
    end
  end

  typedef struct {
    int         edge_index;
    logic [3:0] value;
  } enable_write_t;

  logic [3:0]    enable_base = 4'hF;
  enable_write_t enable_writes [$];
  longint        discarded   [4];

  typedef struct {
    logic [2:0]  kind;
    logic [63:0] data;
    int          dump_id;
  } expect_t;

  expect_t expect_q    [4][$];
  int      dump_count  = 0;
  longint  records_seen [4];
  longint  records_total = 0;

  // expected BIST status, {selected, refused, pass, done, busy}
  logic [13:0] bist_expected = 14'd0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      discarded[s]    = 0;
      records_seen[s] = 0;
    end
  end

  function automatic void queue_dump(int s);
    record_t records [$];
    expect_t entry;
    site_model[s].dump(records);
    dump_count++;
    foreach (records[i]) begin
      entry.kind    = records[i].kind;
      entry.data    = records[i].data;
      entry.dump_id = dump_count;
      expect_q[s].push_back(entry);
    end
  endfunction

  function automatic void apply_command(int s, logic [23:0] value);
    if (value == 24'd1) site_model[s].clear();
    if (value == 24'd2) queue_dump(s);
  endfunction

  // SITE_ENABLE in effect for a fail accepted at edge m
  function automatic logic [3:0] enable_for(longint m, int s);
    logic [3:0] value;
    while (enable_writes.size() > 0 && enable_writes[0].edge_index <= m - 4) begin
      enable_base = enable_writes[0].value;
      void'(enable_writes.pop_front());
    end
    value = enable_base;
    foreach (enable_writes[i]) begin
      if (enable_writes[i].edge_index < m) begin
        plan_fail($sformatf("fail on stream %0d accepted %0d edges after a SITE_ENABLE write",
                            s, m - enable_writes[i].edge_index));
      end
    end
    return value;
  endfunction

  // Words accepted at one edge: site words in stream order, then top words
  function automatic void take_words(longint edge_index, bit taken [4], logic [31:0] word [4]);
    logic [3:0] enable;
    for (int s = 0; s < 4; s++) begin
      if (!taken[s]) continue;
      if (!word[s][31]) begin
        enable = enable_for(edge_index, s);
        if (enable[s]) begin
          site_model[s].apply_fail(word[s]);
        end else begin
          discarded[s]++;
        end
      end else if (!word[s][30]) begin
        if (word[s][29:24] == 6'h00) apply_command(s, word[s][23:0]);
      end
    end

    for (int s = 0; s < 4; s++) begin
      if (!taken[s] || !word[s][31] || !word[s][30]) continue;
      if (word[s][29:24] == 6'h00) begin
        enable_writes.push_back('{int'(edge_index), word[s][3:0]});
      end else if (word[s][29:24] == 6'h01) begin
        for (int site = 0; site < 4; site++) apply_command(site, {22'd0, word[s][1:0]});
      end
    end
  endfunction

  // ==========================================================================
  // Fail stream drivers
  // ==========================================================================

  typedef struct {
    bit          gap;
    int          cycles;
    logic [31:0] word;
    int          mark;
  } stim_t;

  stim_t  stim_q         [4][$];
  bit     stream_active  [4];
  int     stream_gap     [4];
  int     stream_mark    [4];
  bit     stream_armed   [4];
  int     stream_armed_reset [4];
  longint stream_taken   [4];

  // acceptance edge, time and stream position of marked words
  longint mark_edge  [int];
  real    mark_time  [int];
  longint mark_index [int];
  event   mark_event;

  int     core_reset_count = 0;
  int     up_reset_count   = 0;

  real    streams_driven_time = -1.0;
  event   streams_driven;

  initial begin
    for (int s = 0; s < 4; s++) begin
      stream_active[s]      = 1'b0;
      stream_gap[s]         = 0;
      stream_mark[s]        = 0;
      stream_armed[s]       = 1'b0;
      stream_armed_reset[s] = 0;
      stream_taken[s]       = 0;
    end
  end

  // Inputs change at the falling edge. A transfer armed at the sampling
  // point happens at the next rising edge unless a core reset is asserted
  // in between.
  always @(negedge clk) begin : stream_drivers
    bit          taken      [4];
    logic [31:0] taken_word [4];
    stim_t       item;

    for (int s = 0; s < 4; s++) begin
      taken[s]      = stream_armed[s] && stream_armed_reset[s] == core_reset_count;
      taken_word[s] = fail_data[s];
      stream_armed[s] = 1'b0;
      if (taken[s]) begin
        stream_taken[s]++;
        if (stream_mark[s] != 0) begin
          mark_edge[stream_mark[s]]  = clk_edges;
          mark_time[stream_mark[s]]  = clk_rise_time;
          mark_index[stream_mark[s]] = stream_taken[s];
          -> mark_event;
        end
        stream_active[s] = 1'b0;
      end
    end

    take_words(clk_edges, taken, taken_word);

    for (int s = 0; s < 4; s++) begin
      if (test_mode === 1'b1) continue;
      if (!stream_active[s]) begin
        if (stream_gap[s] > 0) begin
          stream_gap[s]--;
        end else if (stim_q[s].size() > 0) begin
          item = stim_q[s].pop_front();
          if (item.gap) begin
            stream_gap[s] = item.cycles - 1;
          end else begin
            stream_active[s] = 1'b1;
            stream_mark[s]   = item.mark;
            fail_data[s]     = item.word;
          end
        end
      end
      fail_valid[s] = stream_active[s];
      if (!stream_active[s]) fail_data[s] = {16'(random_below(65536)), 16'(random_below(65536))};
    end
    streams_driven_time = $realtime;
    -> streams_driven;
  end

  // A word offered once rst_n has fallen is not taken, whatever the ready
  // pin still shows (interface datasheet, section 8.2)
  always @(clk_sample) begin : stream_arming
    for (int s = 0; s < 4; s++) begin
      stream_armed[s]       = stream_active[s] && fail_ready[s] === 1'b1 && test_mode !== 1'b1 && rst_n === 1'b1;
      stream_armed_reset[s] = core_reset_count;
    end
  end

  // ==========================================================================
  // Core reset: model, ready checks, upload cut-off
  // ==========================================================================

  int  clear_window   = 0;
  bit  cut_active     = 1'b0;
  longint cut_edge    = 0;

  // From a random start state the first reset acts only at clock edges, so
  // nothing is judged during it; its CLEAR window is.
  bit  first_reset_done = 1'b0;

  always @(negedge rst_n) begin
    core_reset_count++;
    for (int s = 0; s < 4; s++) site_model[s].clear();
    enable_base = 4'hF;
    enable_writes.delete();
    bist_expected = 14'd0;
    cut_active    = 1'b1;
    cut_edge      = up_clk_edges;
    #(reset_ready_ns);
    if (first_reset_done) for (int s = 0; s < 4; s++) begin
      if (fail_ready[s] !== 1'b0) begin
        check_fail($sformatf("fail%0d_ready not low %0.3f ns after core reset assertion", s, reset_ready_ns));
      end
    end
  end

  always @(posedge rst_n) clear_window = 512;

  // test_mode may change only while rst_n is low and clk, up_clk and tck
  // run in phase at 25 MHz, between 5 ns and 12 ns after their common
  // rising edge, clear of the falling edge of tck at 20 ns
  localparam real MODE_EARLIEST_NS = 5.0;
  localparam real MODE_LATEST_NS   = 12.0;

  logic    mode_before   = 1'b0;
  realtime reset_from_ns = 0.0;
  realtime mode_from_ns  = 0.0;
  bit      mode_window   = 1'b0;

  // Last rising edge and period of clk, up_clk and tck, as driven
  realtime rise_time   [3] = '{default: -1000.0};
  realtime rise_period [3] = '{default: 0.0};

  always @(posedge clk) begin
    rise_period[0] = $realtime - rise_time[0];
    rise_time[0]   = $realtime;
  end

  always @(posedge up_clk) begin
    rise_period[1] = $realtime - rise_time[1];
    rise_time[1]   = $realtime;
  end

  always @(posedge tck) begin
    rise_period[2] = $realtime - rise_time[2];
    rise_time[2]   = $realtime;
  end

  // A clock switch keeps whole high and low phases. No clock moves before
  // CLOCK_START, and some simulators report the initial value as a change.
  realtime change_time [3] = '{default: 0.0};

  function automatic void check_phase(int c, string name, real shortest);
    if ($realtime >= CLOCK_START && $realtime - change_time[c] < shortest - 0.001) begin
      plan_fail($sformatf("%s phase of %0.3f ns, shorter than %0.3f ns", name, $realtime - change_time[c], shortest));
    end
    change_time[c] = $realtime;
  endfunction

  always @(clk) check_phase(0, "clk", clk_period / 2.0);
  always @(up_clk) check_phase(1, "up_clk", up_clk_period / 2.0);
  always @(tck) check_phase(2, "tck", tck_period / 2.0);

  function automatic bit clocks_in_test_phase();
    for (int c = 0; c < 3; c++) begin
      if (rise_time[c] != rise_time[0]) return 1'b0;
      if (rise_period[c] < TEST_PERIOD - 0.001 || rise_period[c] > TEST_PERIOD + 0.001) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(test_mode) begin
    realtime since_edge;
    if (test_mode !== mode_before) begin
      if (rst_n !== 1'b0) plan_fail($sformatf("test_mode changed to %b with rst_n %b", test_mode, rst_n));
      since_edge = $realtime - rise_time[0];
      if (!clocks_in_test_phase()) begin
        plan_fail($sformatf("test_mode changed to %b with clk, up_clk and tck not in phase at 25 MHz", test_mode));
      end else if (since_edge < MODE_EARLIEST_NS - 0.001 || since_edge > MODE_LATEST_NS + 0.001) begin
        plan_fail($sformatf("test_mode changed to %b %0.3f ns after the common rising edge, outside %0.0f to %0.0f ns",
                            test_mode, since_edge, MODE_EARLIEST_NS, MODE_LATEST_NS));
      end
      if (test_mode === 1'b1) mode_from_ns = reset_from_ns;
      mode_window = (test_mode === 1'b0);
      mode_before = test_mode;
    end
  end

  // Test mode window, from the core reset under which test_mode rises to the
  // release of the one under which it falls. The timed runs count every
  // timing check in it.
  always @(negedge rst_n) reset_from_ns = $realtime;

  always @(posedge rst_n) begin
    if (mode_window) $display("  test mode window from %0.1f to %0.1f ns", mode_from_ns, $realtime);
    mode_window = 1'b0;
  end

  // Test mode leaves the ready registers at shifted values, so it is not judged
  always @(clk_sample) begin : ready_checks
    if (test_mode === 1'b1) begin
      clear_window = 0;
    end else if (rst_n === 1'b0 && first_reset_done && $realtime - reset_from_ns >= reset_ready_ns) begin
      for (int s = 0; s < 4; s++) begin
        if (fail_ready[s] !== 1'b0) check_fail($sformatf("fail%0d_ready high during core reset", s));
      end
    end else if (clear_window > 0) begin
      clear_window--;
      for (int s = 0; s < 4; s++) begin
        if (fail_ready[s] !== 1'b0) begin
          check_fail($sformatf("fail%0d_ready high %0d cycles after core reset release, during its CLEAR",
                               s, 512 - clear_window));
        end
      end
    end
  end

  // ==========================================================================
  // Upload host and record scoreboard
  // ==========================================================================

  int          host_ready_percent = 100;
  int          host_stall_period  = 0;
  int          host_stall_length  = 0;

  bit          up_armed        = 1'b0;
  int          up_armed_reset  = 0;
  logic [63:0] up_armed_data;
  logic [7:0]  up_armed_tag;
  bit          up_last_valid   = 1'b0;
  bit          up_last_ready   = 1'b0;
  bit          up_last_taken   = 1'b0;
  int          up_last_reset   = 0;
  logic [63:0] up_last_data;
  logic [7:0]  up_last_tag;
  real         last_transfer_time = 0.0;
  real         up_clk_fall_time   = 0.0;
  real         offer_times [$];
  real         offer_edge_ns      = 0.0;

  // Capture in test mode clocks the upload domain too, and a core reset alone
  // leaves its output register as it is, so the word that it holds when
  // test_mode falls stays offered until the host takes it. The bench takes
  // that word unjudged.
  bit          mode_word_pending = 1'b0;
  bit          sampled_in_mode   = 1'b0;
  logic [7:0]  mode_word_tag;
  logic [63:0] mode_word_data;

  // Records lost by an upload reset: per site one contiguous run of records
  // from dumps issued before it
  bit          loss_open    [4];
  bit          loss_used    [4];
  int          loss_dump_limit = 0;
  int          loss_total   = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      loss_open[s] = 1'b0;
      loss_used[s] = 1'b0;
    end
  end

  function automatic bit record_matches(expect_t entry, logic [2:0] kind, logic [63:0] data);
    return entry.kind == kind && entry.data == data;
  endfunction

  function automatic void take_record(logic [7:0] tag, logic [63:0] data);
    int         s;
    logic [2:0] kind;
    expect_t    head;
    int         found;

    s    = tag[7:6];
    kind = tag[5:3];
    records_seen[s]++;
    records_total++;
    if (tag[2:0] != 3'd0) check_fail($sformatf("record tag %02h has bits 2:0 set", tag));

    if (loss_open[s]) begin
      found = -1;
      for (int i = 0; i < expect_q[s].size(); i++) begin
        if (expect_q[s][i].dump_id > loss_dump_limit) break;
        if (record_matches(expect_q[s][i], kind, data)) begin
          found = i;
          break;
        end
      end
      if (found > 0) begin
        loss_total += found;
        loss_used[s] = 1'b1;
        for (int i = 0; i < found; i++) void'(expect_q[s].pop_front());
      end
      if (found >= 0) loss_open[s] = 1'b0;
    end

    if (expect_q[s].size() == 0) begin
      check_fail($sformatf("site %0d: unexpected record %s %016h (record %0d of the site)",
                           s, kind_name(kind), data, records_seen[s]));
      return;
    end
    head = expect_q[s].pop_front();
    if (!record_matches(head, kind, data)) begin
      check_fail($sformatf("site %0d record %0d (dump %0d): expected %s %016h, seen %s %016h",
                           s, records_seen[s], head.dump_id, kind_name(head.kind), head.data,
                           kind_name(kind), data));
    end
  endfunction

  function automatic bit host_ready_next();
    if (host_stall_period > 0 && (up_clk_edges % host_stall_period) < host_stall_length) return 1'b0;
    if (host_ready_percent >= 100) return 1'b1;
    return random_below(100) < host_ready_percent;
  endfunction

  // up_ready changes at the falling edge, and a record armed at the
  // sampling point before it is taken here. The host and the stream
  // drivers draw from one random sequence, so where clk falls at the same
  // instant the host waits for the drivers. Simulators order the two
  // processes differently otherwise.
  always @(negedge up_clk) begin : upload_host
    if ($realtime - clk_rise_time > clk_high_ns - 0.001 &&
        $realtime - clk_rise_time < clk_high_ns + 0.001 &&
        streams_driven_time != $realtime) begin
      @(streams_driven);
    end
    if (up_armed && up_armed_reset == up_reset_count) begin
      if (mode_word_pending && up_armed_tag === mode_word_tag && up_armed_data === mode_word_data) begin
        $display("  test mode left a word on the upload port: tag %02h data %016h, taken unjudged", up_armed_tag,
                 up_armed_data);
      end else begin
        take_record(up_armed_tag, up_armed_data);
      end
      mode_word_pending  = 1'b0;
      last_transfer_time = $realtime;
    end
    up_clk_fall_time = $realtime;
    up_ready = host_ready_next();
  end

  // Offers are timed at the falling edge after the rising edge that made them
  always @(up_clk_sample) begin : upload_sampling
    bit valid_now;
    bit new_offer;
    int keep_site;
    expect_t keep_entry;

    // Nothing is offered or taken in test mode
    valid_now = up_valid === 1'b1 && test_mode !== 1'b1;
    if (sampled_in_mode && valid_now) begin
      mode_word_pending = 1'b1;
      mode_word_tag     = up_tag;
      mode_word_data    = up_data;
    end
    if (!valid_now) mode_word_pending = 1'b0;
    sampled_in_mode = test_mode === 1'b1;

    // offered word held until taken
    if (up_last_valid && !up_last_ready && up_last_reset == up_reset_count && test_mode !== 1'b1) begin
      if (!valid_now || up_data !== up_last_data || up_tag !== up_last_tag) begin
        check_fail($sformatf("upload word changed while offered and not taken: %02h %016h -> valid %b %02h %016h",
                             up_last_tag, up_last_data, up_valid, up_tag, up_data));
      end
    end

    new_offer = valid_now && (!up_last_valid || up_last_taken || up_last_reset != up_reset_count);
    if (new_offer) begin
      offer_times.push_back(up_clk_fall_time);
      offer_edge_ns = rise_time[1];
    end
    if (up_rst_n === 1'b0 && up_valid !== 1'b0 && first_reset_done) check_fail("up_valid high during upload reset");

    // The records of dumps cut by a core reset stay expected for three
    // upload clock edges after its fall, so that a record sent in them is
    // counted below rather than reported as unexpected. After that only the
    // word being offered may still be sent.
    if (cut_active && up_clk_edges - cut_edge >= 3) begin
      cut_active = 1'b0;
      keep_site  = valid_now ? int'(up_tag[7:6]) : -1;
      if (records_pending() > 0) begin
        $display("  core reset: %0d expected records dropped, %0s", records_pending(),
                 valid_now ? "one still offered" : "none offered");
      end
      for (int s = 0; s < 4; s++) begin
        if (s == keep_site && expect_q[s].size() > 0) begin
          keep_entry = expect_q[s][0];
          expect_q[s].delete();
          expect_q[s].push_back(keep_entry);
        end else begin
          expect_q[s].delete();
        end
        loss_open[s] = 1'b0;
      end
    end

    up_last_valid = valid_now;
    up_last_data  = up_data;
    up_last_tag   = up_tag;
    up_last_reset = up_reset_count;

    up_last_ready  = up_ready;
    up_armed       = valid_now && up_ready;
    up_last_taken  = up_armed;
    up_armed_reset = up_reset_count;
    up_armed_data  = up_data;
    up_armed_tag   = up_tag;
  end

  // Records taken from the fall of rst_n to its release: the word on offer
  // at the fall, and those that the first two up_clk edges after the fall
  // load before the read side's synchronizer has passed the fall (interface
  // datasheet, section 8.2). With routed delays the synchronizer can take a
  // fall close to an edge one edge later, so the timed runs allow three
  // (+upload_stop_edges).
  int  upload_stop_edges = 2;
  initial if (!$value$plusargs("upload_stop_edges=%d", upload_stop_edges)) upload_stop_edges = 2;

  int      reset_records = 0;
  int      reset_loaded  = 0;
  int      reset_late    = 0;
  int      reset_edges   = 0;
  realtime reset_stop_ns = 0.0;
  real     reset_latest  = 0.0;
  bit      reset_counted = 1'b0;

  always @(negedge rst_n) begin
    reset_records = 0;
    reset_loaded  = 0;
    reset_late    = 0;
    reset_edges   = 0;
    reset_stop_ns = 0.0;
    reset_latest  = 0.0;
    reset_counted = first_reset_done;
  end

  always @(posedge up_clk) begin
    if (rst_n === 1'b0 && reset_counted && up_armed && up_armed_reset == up_reset_count) begin
      reset_records++;
      if (offer_edge_ns > reset_from_ns) begin
        reset_loaded++;
        reset_latest = offer_edge_ns - reset_from_ns;
        if (reset_edges >= upload_stop_edges && offer_edge_ns > reset_stop_ns) reset_late++;
      end
    end
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges == upload_stop_edges) reset_stop_ns = $realtime;
    end
  end

  always @(posedge rst_n) begin
    if (reset_counted && reset_late > 0) begin
      check_fail($sformatf("%0d records taken during a core reset, %0d loaded after its fall, %0d after up_clk edge %0d, the last %0.2f ns after it",
                           reset_records, reset_loaded, reset_late, upload_stop_edges, reset_latest));
    end
  end

  always @(negedge up_rst_n) begin
    up_reset_count++;
    loss_dump_limit = dump_count;
    for (int s = 0; s < 4; s++) begin
      loss_open[s] = expect_q[s].size() > 0;
      loss_used[s] = 1'b0;
    end
    #0.5;
    if (up_valid !== 1'b0 && first_reset_done) check_fail("up_valid did not fall at upload reset assertion");
  end

  // Closes the loss window of an upload reset once the upload is quiet
  function automatic void close_loss();
    int lost;
    for (int s = 0; s < 4; s++) begin
      lost = 0;
      while (expect_q[s].size() > 0 && expect_q[s][0].dump_id <= loss_dump_limit) begin
        void'(expect_q[s].pop_front());
        lost++;
      end
      if (lost > 0 && loss_used[s]) begin
        check_fail($sformatf("site %0d lost records in two separate runs at one upload reset", s));
      end
      loss_total += lost;
      loss_open[s] = 1'b0;
      loss_used[s] = 1'b0;
    end
    if (loss_total > 40) check_fail($sformatf("%0d records lost at one upload reset", loss_total));
    $display("  upload reset lost %0d records", loss_total);
    loss_total = 0;
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic send(int s, logic [31:0] word, int mark = 0);
    stim_t item;
    item.gap    = 1'b0;
    item.cycles = 0;
    item.word   = word;
    item.mark   = mark;
    stim_q[s].push_back(item);
  endtask

  task automatic pause(int s, int cycles);
    stim_t item;
    if (cycles <= 0) return;
    item.gap    = 1'b1;
    item.cycles = cycles;
    item.word   = 32'd0;
    item.mark   = 0;
    stim_q[s].push_back(item);
  endtask

  // Fail sent and applied to the plan model, which checks the scenario
  task automatic plan(int s, logic [31:0] word, int mark = 0);
    send(s, word, mark);
    if (!word[31]) plan_model[s].apply_fail(word);
    else if (!word[30] && word[29:24] == 6'h00 && word[23:0] == 24'd1) plan_model[s].clear();
  endtask

  task automatic plan_expect(int s, int free1, int free2, int free3, string where);
    if (plan_model[s].free1 != free1 || plan_model[s].free2 != free2 || plan_model[s].free3 != free3) begin
      plan_fail($sformatf("site %0d %s: free counts %0d %0d %0d, planned %0d %0d %0d", s, where,
                          plan_model[s].free1, plan_model[s].free2, plan_model[s].free3,
                          free1, free2, free3));
    end
  endtask

  task automatic plan_fill(int s, int region, int c1, int c2, int c3, int first_bit, int last_bit);
    for (int b = first_bit; b <= last_bit; b++) plan(s, fail_at(region, c1, c2, c3, b));
  endtask

  function automatic bit streams_idle();
    for (int s = 0; s < 4; s++) begin
      if (stim_q[s].size() > 0 || stream_active[s] || stream_gap[s] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Fails when no stream takes a word and no record moves for the given
  // number of cycles
  task automatic wait_streams(int timeout_cycles = 15000);
    longint last_progress;
    longint taken;
    longint taken_before;
    last_progress = clk_edges;
    taken_before  = -1;
    while (!streams_idle()) begin
      @(negedge clk);
      taken = stream_taken[0] + stream_taken[1] + stream_taken[2] + stream_taken[3] + records_total;
      if (taken != taken_before) begin
        taken_before  = taken;
        last_progress = clk_edges;
      end
      if (clk_edges - last_progress > timeout_cycles) begin
        for (int s = 0; s < 4; s++) begin
          if (stim_q[s].size() > 0 || stream_active[s]) begin
            check_fail($sformatf("stream %0d: no progress for %0d cycles, %0d waiting, next %08h, ready %b",
                                 s, timeout_cycles, stim_q[s].size() + stream_active[s], fail_data[s],
                                 fail_ready[s]));
          end
        end
        finish_bench();
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int records_pending();
    int total;
    total = 0;
    for (int s = 0; s < 4; s++) total += expect_q[s].size();
    return total;
  endfunction

  task automatic wait_upload(int timeout_cycles = 60000);
    longint start;
    start = clk_edges;
    while (records_pending() > 0) begin
      @(negedge clk);
      if (clk_edges - start > timeout_cycles) begin
        for (int s = 0; s < 4; s++) begin
          if (expect_q[s].size() > 0) begin
            check_fail($sformatf("site %0d: %0d records missing, next %s %016h of dump %0d",
                                 s, expect_q[s].size(), kind_name(expect_q[s][0].kind),
                                 expect_q[s][0].data, expect_q[s][0].dump_id));
          end
        end
        for (int s = 0; s < 4; s++) expect_q[s].delete();
        return;
      end
    end
  endtask

  // Waits until no record has moved for the given number of core cycles,
  // counted from the call at the earliest
  task automatic wait_upload_quiet(int cycles);
    real quiet;
    real start;
    quiet = cycles * clk_period;
    start = $realtime;
    do begin
      @(negedge clk);
    end while ($realtime - start < quiet || $realtime - last_transfer_time < quiet || up_valid === 1'b1);
  endtask

  task automatic wait_records(longint count, int timeout_cycles = 20000);
    longint start;
    start = clk_edges;
    while (records_total < count) begin
      @(negedge clk);
      if (clk_edges - start > timeout_cycles) begin
        check_fail($sformatf("only %0d of %0d records after %0d cycles", records_total, count, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_ready(int timeout_cycles = 3000);
    longint start;
    bit     ready;
    start = clk_edges;
    do begin
      @(negedge clk);
      ready = 1'b1;
      for (int s = 0; s < 4; s++) if (fail_ready[s] !== 1'b1) ready = 1'b0;
      if (clk_edges - start > timeout_cycles) begin
        check_fail($sformatf("fail ready not high %0d cycles after reset", timeout_cycles));
        return;
      end
    end while (!ready);
  endtask

  task automatic dump_sites(logic [3:0] sites);
    for (int s = 0; s < 4; s++) if (sites[s]) send(s, site_command(2));
  endtask

  // DUMP of every site, compared record by record
  task automatic check_all_dumps();
    dump_sites(4'hF);
    wait_streams();
    wait_upload();
  endtask

  // Pushes one word per selected stream so that all are accepted at the same
  // edge: waits for idle streams and every selected ready high. Words pushed
  // right after it follow on the next edges.
  task automatic push_same_edge(logic [31:0] word [4], logic [3:0] streams, int mark_base);
    bit ready;
    wait_streams();
    do begin
      @(posedge clk);
      #0.5;
      ready = 1'b1;
      for (int s = 0; s < 4; s++) if (streams[s] && fail_ready[s] !== 1'b1) ready = 1'b0;
    end while (!ready);
    for (int s = 0; s < 4; s++) begin
      if (streams[s]) begin
        mark_edge.delete(mark_base + s);
        send(s, word[s], mark_base + s);
      end
    end
  endtask

  task automatic check_same_edge(logic [3:0] streams, int mark_base);
    for (int s = 0; s < 4; s++) begin
      for (int t = s + 1; t < 4; t++) begin
        if (streams[s] && streams[t] && mark_edge[mark_base + s] != mark_edge[mark_base + t]) begin
          plan_fail($sformatf("words on streams %0d and %0d not accepted at one edge", s, t));
        end
      end
    end
  endtask

  task automatic send_same_edge(logic [31:0] word [4], logic [3:0] streams, int mark_base);
    push_same_edge(word, streams, mark_base);
    wait_streams();
    check_same_edge(streams, mark_base);
  endtask

  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic upload_reset_pulse(real length_ns);
    up_rst_n = 1'b0;
    #(length_ns);
    up_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE      = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam logic [31:0] IDCODE_VALUE  = 32'h1000_0001;

  event   tap_update_event;
  event   tap_enter_update_event;
  real    tap_update_time;
  longint tap_update_edge;

  // A scan in a parallel process ends at its next TCK edge once aborted
  bit   tap_abort = 1'b0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (tap_abort) return;
    @(negedge tck);
    if (tap_abort) return;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo === 1'b1;
  endtask

  task automatic tap_move(bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    bit bit_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Ends in Update-DR after its falling edge when stay_in_update is set
  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out,
                        input bit stay_in_update = 1'b0);
    bit bit_out;
    data_out = 64'd0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    -> tap_enter_update_event;
    @(negedge tck);
    if (tap_abort) return;
    tap_update_time = $realtime;
    tap_update_edge = clk_edges;
    -> tap_update_event;
    if (!stay_in_update) begin
      tms = 1'b0;
      @(posedge tck);
    end
  endtask

  // A scan cut short by a TAP reset captured nothing to judge
  task automatic check_ir_capture(logic [3:0] captured, string where);
    if (tap_abort) return;
    if (captured !== 4'b0001) check_fail($sformatf("%s: Capture-IR gave %b, expected 0001", where, captured));
  endtask

  task automatic read_idcode(string where);
    logic [3:0]  captured;
    logic [63:0] value;
    tap_ir(IR_IDCODE, captured);
    check_ir_capture(captured, where);
    tap_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) check_fail($sformatf("%s: IDCODE %08h", where, value[31:0]));
  endtask

  task automatic bist_status(output logic [13:0] status);
    logic [3:0]  captured;
    logic [63:0] value;
    tap_ir(IR_BIST_STATUS, captured);
    check_ir_capture(captured, "BIST_STATUS");
    tap_dr(14, 64'd0, value);
    status = value[13:0];
  endtask

  function automatic string status_text(logic [13:0] status);
    return $sformatf("busy %b done %b pass %b refused %b selected %b",
                     status[0], status[1], status[5:2], status[9:6], status[13:10]);
  endfunction

  // Request a run and record the expected outcome: a selected site refuses
  // when it has accepted a fail since its last CLEAR, and is cleared otherwise
  task automatic bist_request(logic [3:0] sites, bit stay_in_update = 1'b0);
    logic [3:0]  captured;
    logic [63:0] value;
    logic [3:0]  refused;
    refused = 4'd0;
    for (int s = 0; s < 4; s++) begin
      if (sites[s] && site_model[s].has_fails()) refused[s] = 1'b1;
    end
    tap_ir(IR_BIST_CTRL, captured);
    check_ir_capture(captured, "BIST_CTRL");
    tap_dr(5, {59'd0, 1'b1, sites}, value, stay_in_update);
    for (int s = 0; s < 4; s++) begin
      if (sites[s] && !refused[s]) site_model[s].clear();
    end
    bist_expected = {sites, refused, sites & ~refused, 1'b1, 1'b0};
  endtask

  task automatic bist_wait(string where, int timeout_cycles = 12000);
    logic [13:0] status;
    longint      start;
    start = clk_edges;
    do begin
      wait_cycles(300);
      bist_status(status);
      if (clk_edges - start > timeout_cycles) begin
        check_fail($sformatf("%s: BIST still busy after %0d cycles, %s", where, timeout_cycles, status_text(status)));
        return;
      end
    end while (status[0]);
    if (status !== bist_expected) begin
      check_fail($sformatf("%s: BIST_STATUS %s, expected %s", where, status_text(status), status_text(bist_expected)));
    end
  endtask

  // A new TCK period, switched while TCK is parked low for two periods of
  // the slower clock, so that no phase is cut short
  task automatic set_tck_period(real period);
    real parked;
    parked = (period > tck_period) ? period : tck_period;
    @(negedge tck);
    tck_running = 1'b0;
    #(parked);
    tck_period = period;
    #(parked);
    tck_running = 1'b1;
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic reset_all();
    #1;
    rst_n    = 1'b0;
    up_rst_n = 1'b0;
    trst_n   = 1'b0;
    tms      = 1'b1;
    #200;
    trst_n   = 1'b1;
    up_rst_n = 1'b1;
    rst_n    = 1'b1;
    first_reset_done = 1'b1;
    wait_ready();
    tap_move(1'b0);
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================

  localparam int MARK_A_START = 100;
  localparam int MARK_A_END   = 110;
  localparam int MARK_B_START = 120;
  localparam int MARK_B_END   = 130;
  localparam int MARK_T_END   = 140;

  // No collapse: at most 12 bits into each of 256 leaves, with splits at
  // every level while they are first reached
  task automatic load_without_collapse(int s, int count, int first_mark, int end_mark);
    int j;
    int region;
    int bit_index;
    int mark;
    for (int i = 0; i < count; i++) begin
      j         = i % 256;
      region    = 16 + (j >> 3);
      bit_index = (j * 5 + (i / 256) * 11) % 64;
      mark      = (i == first_mark) ? MARK_A_START + s : (i == count - 1) ? end_mark + s : 0;
      plan(s, fail_at(region, (j >> 2) & 1, (j >> 1) & 1, j & 1, bit_index), mark);
    end
  endtask

  // Quadrants filled leaf by leaf: per quadrant 16 collapses climbing 21 levels
  task automatic load_with_collapse(int s, int quadrants, int region);
    int mark;
    for (int q = 0; q < quadrants; q++) begin
      for (int leaf_index = 0; leaf_index < 16; leaf_index++) begin
        for (int b = 0; b < 64; b++) begin
          mark = 0;
          if (q == 0 && leaf_index == 0 && b == 0) mark = MARK_B_START + s;
          if (q == quadrants - 1 && leaf_index == 15 && b == 63) mark = MARK_B_END + s;
          plan(s, fail_at(region, q == 0 ? 0 : 3, leaf_index >> 2, leaf_index & 3, b), mark);
        end
      end
    end
  endtask

  task automatic test_workload();
    int     phase_a;
    int     tail;
    real    rate;
    real    extra;
    int     levels;
    longint span;
    longint words;
    real    load_start;
    real    load_end;

    phase_a = 3000;
    tail    = 120;
    for (int s = 0; s < 4; s++) begin
      load_without_collapse(s, phase_a, 200, MARK_A_END);
      load_with_collapse(s, 2, 300);
      for (int i = 0; i < tail; i++) plan(s, fail_at(16, 0, 0, 0, 0), i == tail - 1 ? MARK_T_END + s : 0);
    end
    wait_streams();
    wait_cycles(200);

    rate = 0.0;
    for (int s = 0; s < 4; s++) begin
      span  = mark_edge[MARK_A_END + s] - mark_edge[MARK_A_START + s];
      words = mark_index[MARK_A_END + s] - mark_index[MARK_A_START + s];
      rate += real'(words) / real'(span);
    end

    extra  = 0.0;
    levels = 0;
    for (int s = 0; s < 4; s++) begin
      span    = mark_edge[MARK_T_END + s] - mark_edge[MARK_B_START + s];
      words   = mark_index[MARK_T_END + s] - mark_index[MARK_B_START + s];
      extra  += real'(span - 2 * words);
      levels += plan_model[s].levels_climbed;
      $display("  site %0d: %0d cycles for %0d fails, %0d collapses climbing %0d levels", s, span, words,
               plan_model[s].collapses, plan_model[s].levels_climbed);
    end

    load_start = 0.0;
    load_end   = 1.0e12;
    for (int s = 0; s < 4; s++) begin
      if (mark_time[MARK_B_START + s] > load_start) load_start = mark_time[MARK_B_START + s];
      if (mark_time[MARK_B_END + s] < load_end) load_end = mark_time[MARK_B_END + s];
    end

    $display("FIGURE fails_per_cycle %0.3f", rate);
    $display("FIGURE collapse_cycles_per_level %0.3f", extra / real'(levels));
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    if (rate < 1.995) check_fail($sformatf("four sites accepted %0.3f fails a cycle, full rate is 2.0", rate));
    if (extra / real'(levels) > 1.0) check_fail("collapses cost more than one cycle a level");

    check_all_dumps();
  endtask

  // ==========================================================================
  // Idle and single-site power workloads
  // ==========================================================================

  task automatic test_idle();
    send(0, top_write(1, 1));
    wait_streams();
    wait_cycles(800);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // a lone BROADCAST wakes every site
    send(0, top_write(1, 2));
    wait_streams();
    wait_upload(4000);
    check_all_dumps();
  endtask

  task automatic test_single_site();
    load_without_collapse(0, 1000, 100, MARK_A_END);
    load_with_collapse(0, 1, 300);
    wait_streams();
    $display("FIGURE single_start_ns %0d", longint'(mark_time[MARK_B_START]));
    $display("FIGURE single_end_ns %0d", longint'(mark_time[MARK_B_END]));
    wait_cycles(100);
    check_all_dumps();
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  // Dense fails over a few regions, with junk in the ignored bits
  task automatic random_fails(int s, int count, int region_base, int regions);
    logic [31:0] word;
    for (int i = 0; i < count; i++) begin
      word = fail_at(region_base + random_below(regions), random_below(2), random_below(3),
                     random_below(4), random_below(64));
      word[30:21] = random_below(1024);
      send(s, word);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset alone while fails, a DUMP and back-pressure are under way
  task automatic reset_core_mid_traffic();
    longint seen;
    $display("  core reset alone in mid-traffic at %0.0f ns", $realtime);
    host_ready_percent = 60;
    for (int s = 0; s < 4; s++) begin
      random_fails(s, 400, 0, 8);
      send(s, site_command(2));
      random_fails(s, 400, 0, 8);
      send(s, site_command(2));
    end
    wait_records(1);
    seen = records_total;
    wait_records(seen + 30);

    // the word on offer must stay offered through the reset
    host_ready_percent = 0;
    wait_cycles(60);
    if (up_valid !== 1'b1) plan_fail("no upload word on offer before the core reset");
    @(negedge clk);
    #1.3;
    core_reset_pulse(120.0);
    wait_cycles(300);
    host_ready_percent = 60;
    wait_streams();
    wait_cycles(300);
    host_ready_percent = 100;
    wait_upload();
    check_all_dumps();
  endtask

  // Upload reset alone while records stream and while they wait
  task automatic reset_upload_mid_dump(bit stalled);
    longint seen;
    $display("  upload reset alone in mid-dump, host %s at %0.0f ns", stalled ? "stalled" : "taking", $realtime);
    for (int s = 0; s < 4; s++) random_fails(s, 150, 8 * s, 16);
    wait_streams();
    host_ready_percent = 0;
    dump_sites(4'hF);
    wait_streams();
    wait_cycles(600);
    if (!stalled) begin
      host_ready_percent = 100;
      seen = records_total;
      wait_records(seen + 5);
      #3.3;
    end
    upload_reset_pulse(30.0);
    host_ready_percent = 100;
    wait_upload_quiet(1500);
    close_loss();
    check_all_dumps();
  endtask

  // Core reset with the upload FIFO empty and its pointers moved on
  task automatic reset_core_after_dump();
    $display("  core reset alone with the upload FIFO drained at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) random_fails(s, 3 + s, 100, 2);
    check_all_dumps();
    wait_upload_quiet(200);
    #2.1;
    core_reset_pulse(120.0);
    wait_ready();
    wait_cycles(1500);
    check_all_dumps();
  endtask

  // BIST requested, TAP clock stopped, core reset alone: no run may
  // start afterwards, and the status reads zero until the next run
  task automatic reset_core_with_held_request();
    logic [13:0] status;
    longint      start;
    $display("  core reset alone with a BIST request held and TCK stopped at %0.0f ns", $realtime);
    bist_request(4'hF, 1'b1);
    tck_running = 1'b0;
    #20;
    core_reset_pulse(120.0);
    bist_expected = 14'd0;
    #2000;
    tck_running = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    wait_ready();
    for (int round = 0; round < 5; round++) begin
      start = clk_edges;
      while (clk_edges - start < 1300) begin
        bist_status(status);
        if (status !== 14'd0) begin
          check_fail($sformatf("BIST_STATUS after core reset: %s, expected zero", status_text(status)));
          return;
        end
      end
      dump_sites(4'hF);
      wait_streams();
      wait_upload(3000);
    end
  endtask

  // TAP reset alone during a BIST run, a status scan and fail traffic
  task automatic reset_tap_mid_run();
    logic [3:0] captured;
    bit         unused;
    $display("  TAP reset alone during a BIST run at %0.0f ns", $realtime);
    send(0, site_command(1));
    send(1, site_command(1));
    wait_streams();
    wait_cycles(700);
    bist_request(4'h3);
    random_fails(2, 600, 0, 8);
    random_fails(3, 600, 0, 8);
    wait_cycles(1000);

    // part of a status scan, then the reset
    tap_ir(IR_BIST_STATUS, captured);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (6) tap_step(1'b0, 1'b1, unused);
    @(negedge tck);
    #5;
    trst_n = 1'b0;
    tms    = 1'b1;
    #120;
    trst_n = 1'b1;
    tms    = 1'b0;
    @(posedge tck);

    // Shift-IR from the first TCK edge after the release
    tap_ir(IR_BYPASS, captured);
    check_ir_capture(captured, "first scan after TAP reset");
    bist_wait("BIST run through a TAP reset");
    wait_streams();
    check_all_dumps();
  endtask

  // Every reset at once, from a random state
  task automatic reset_all_together();
    int delay;
    $display("  all resets together at %0.0f ns", $realtime);
    host_ready_percent = 50;
    for (int s = 0; s < 4; s++) begin
      random_fails(s, 200 + random_below(200), 0, 12);
      send(s, site_command(2));
      random_fails(s, 300, 0, 12);
    end
    delay = 900 + random_below(600);
    fork
      begin
        logic [13:0] status;
        while (!tap_abort) bist_status(status);
      end
    join_none
    wait_cycles(delay);
    #0.7;
    tap_abort = 1'b1;
    rst_n     = 1'b0;
    up_rst_n  = 1'b0;
    trst_n    = 1'b0;
    tms       = 1'b1;
    #120;
    rst_n     = 1'b1;
    up_rst_n  = 1'b1;
    trst_n    = 1'b1;
    tap_abort = 1'b0;
    host_ready_percent = 100;
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    wait_streams();
    wait_ready();
    wait_upload_quiet(1000);
    close_loss();
    read_idcode("after all resets");
    check_all_dumps();
  endtask

  // Test mode entered and left under core reset in mid-traffic, with every
  // input moving between. scan_en stays low: a partition's netlist would
  // shift its chains onto its ports, which the top's RTL does not expect, and
  // the scan shift check shifts the chains instead. Every reset is asserted
  // on the way out. The stretch ends within the CLEAR that follows the
  // release, so the RTL takes no word in test mode.
  localparam int TEST_MODE_CYCLES = 366;

  // Inputs at random for TEST_MODE_CYCLES cycles, but for TMS where the TAP
  // stays parked in Test-Logic-Reset
  task automatic test_mode_inputs(bit tap_parked);
    longint unsigned state;
    state = 64'h2545_F491_4F6C_DD1D;
    for (int cycle = 0; cycle < TEST_MODE_CYCLES; cycle++) begin
      @(negedge clk);
      #1.0;
      state   = state ^ (state << 13);
      state   = state ^ (state >> 7);
      state   = state ^ (state << 17);
      scan_in = state[7:0];
      tms     = state[8] | tap_parked;
      tdi     = state[9];
      for (int s = 0; s < 4; s++) begin
        fail_valid[s] = state[10 + s];
        fail_data[s]  = 32'(state >> (16 + 8 * s));
      end
    end
  endtask

  // Each step under test clocking falls 8 ns after a common rising edge,
  // inside the span that the rule gives test_mode and clear of the falling
  // edge of tck, so the edges around it see it settled either way
  localparam real TEST_STEP_NS     = 8.0;
  localparam int  TEST_STEP_CYCLES = 2;

  task automatic test_step(int cycles);
    repeat (cycles) @(posedge clk);
    #(TEST_STEP_NS);
  endtask

  task automatic reset_core_through_test_mode();
    stim_t item;
    $display("  core reset around test mode in mid-traffic at %0.0f ns", $realtime);
    host_ready_percent = 60;
    for (int s = 0; s < 4; s++) begin
      random_fails(s, 400, 0, 8);
      send(s, site_command(2));
      random_fails(s, 400, 0, 8);
    end
    wait_records(records_total + 30);

    // Entry under core reset; words on offer wait for the release
    enter_test_clocking();
    test_step(1);
    rst_n = 1'b0;
    test_step(TEST_STEP_CYCLES);
    for (int s = 0; s < 4; s++) begin
      if (stream_active[s]) begin
        item.gap    = 1'b0;
        item.cycles = 0;
        item.word   = fail_data[s];
        item.mark   = stream_mark[s];
        stim_q[s].push_front(item);
        stream_active[s] = 1'b0;
      end
    end
    test_mode = 1'b1;
    host_ready_percent = 50;
    test_step(TEST_STEP_CYCLES);
    rst_n = 1'b1;

    test_mode_inputs(1'b0);

    // Exit under every reset
    test_step(1);
    scan_en  = 1'b0;
    scan_in  = 8'd0;
    rst_n    = 1'b0;
    up_rst_n = 1'b0;
    trst_n   = 1'b0;
    tms      = 1'b1;
    tdi      = 1'b0;
    test_step(TEST_STEP_CYCLES);
    test_mode = 1'b0;
    test_step(TEST_STEP_CYCLES);
    rst_n    = 1'b1;
    up_rst_n = 1'b1;
    trst_n   = 1'b1;
    close_loss();
    leave_test_clocking();
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);

    read_idcode("after test mode");
    wait_streams();
    wait_cycles(300);
    host_ready_percent = 100;
    wait_upload();
    check_all_dumps();
  endtask

  // ==========================================================================
  // Core reset on an offered edge
  // ==========================================================================

  // rst_n falls shortly ahead of a rising edge of clk at which every stream
  // offers a word on a site that holds fails. With routed delays
  // fail{s}_ready is still high at that edge, inside the bound from rst_n to
  // the port. The source withdraws the word while rst_n is low, and the dump
  // after the release must be that of an empty map. In zero-delay runs
  // fail{s}_ready falls with rst_n, so no edge falls inside the bound, and the
  // bench says so. +reset_edge_inside makes that an error, for the runs with
  // routed delays.
  localparam int  EDGE_LEADS = 4;
  localparam real EDGE_LEAD_NS [EDGE_LEADS] = '{0.2, 0.6, 1.2, 2.4};

  // Delay from rst_n to each fail{s}_ready, polled every 10 ps
  localparam real READY_POLL_NS = 0.01;
  localparam int  READY_POLLS   = 2000;

  realtime ready_delay [4] = '{default: -1.0};

  task automatic poll_ready(realtime fall_time);
    for (int s = 0; s < 4; s++) ready_delay[s] = -1.0;
    for (int step = 0; step < READY_POLLS; step++) begin
      for (int s = 0; s < 4; s++) begin
        if (ready_delay[s] < 0.0 && fail_ready[s] !== 1'b1) ready_delay[s] = $realtime - fall_time;
      end
      #(READY_POLL_NS);
    end
  endtask

  task automatic reset_on_offered_edge(real lead_ns, output int offered);
    realtime fall_time;
    bit      ready_at_edge [4];
    string   delays;
    string   streams;
    int      errors_before;

    for (int s = 0; s < 4; s++) random_fails(s, 30, 16 * s, 4);
    wait_streams();
    wait_cycles(30);
    wait_ready();

    // one word a stream, offered from the next falling edge
    for (int s = 0; s < 4; s++) send(s, fail_at(100 + s, 1, 2, 3, 9 + s));
    @(streams_driven);
    for (int s = 0; s < 4; s++) begin
      if (!stream_active[s] || fail_valid[s] !== 1'b1) plan_fail($sformatf("stream %0d offers no word before the reset", s));
    end
    #(clk_high_ns - lead_ns);
    rst_n = 1'b0;
    fall_time = $realtime;
    fork
      poll_ready(fall_time);
    join_none
    @(posedge clk);
    for (int s = 0; s < 4; s++) ready_at_edge[s] = fail_valid[s] === 1'b1 && fail_ready[s] === 1'b1;

    // withdrawn while rst_n is low
    for (int s = 0; s < 4; s++) stream_active[s] = 1'b0;
    #(120.0 - lead_ns);
    rst_n = 1'b1;

    offered = 0;
    delays  = "";
    streams = "";
    for (int s = 0; s < 4; s++) begin
      delays = {delays, ready_delay[s] < 0.0 ? " none" : $sformatf(" %0.2f", ready_delay[s])};
      if (ready_at_edge[s]) begin
        offered++;
        streams = {streams, $sformatf(" %0d", s)};
      end
    end
    $display("  core reset %0.1f ns ahead of an offered edge at %0.3f ns: fail_ready fell%s ns after rst_n, still high at the edge on %s",
             lead_ns, fall_time, delays, offered > 0 ? {"streams", streams} : "no stream");

    errors_before = error_count;
    wait_ready();
    check_all_dumps();
    if (offered > 0 && error_count == errors_before) begin
      $display("  core reset %0.1f ns ahead of an offered edge: words offered inside the bound dropped, map empty after the release",
               lead_ns);
    end
  endtask

  task automatic reset_on_offered_edges();
    int offered;
    int total;
    bit required;
    required = $test$plusargs("reset_edge_inside");
    $display("  core reset on offered edges at %0.0f ns", $realtime);
    total = 0;
    for (int k = 0; k < EDGE_LEADS; k++) begin
      reset_on_offered_edge(EDGE_LEAD_NS[k], offered);
      total += offered;
    end
    if (total == 0) begin
      $display("  core reset on offered edges: no edge inside the bound from rst_n to fail_ready, outcome not exercised");
      if (required) check_fail("core reset on offered edges: no edge inside the bound from rst_n to fail_ready");
    end
  endtask

  task automatic test_resets();
    reset_core_mid_traffic();
    reset_upload_mid_dump(1'b0);
    reset_upload_mid_dump(1'b1);
    reset_core_after_dump();
    reset_core_with_held_request();
    reset_tap_mid_run();
    reset_all_together();
    reset_core_through_test_mode();
    reset_on_offered_edges();
  endtask

  // ==========================================================================
  // Reset sweeps across clock crossings
  // ==========================================================================

  // Time from a DUMP of every empty site to the first record offered
  task automatic dump_latency(output real latency);
    logic [31:0] words [4];
    int          first_offer;
    for (int s = 0; s < 4; s++) words[s] = site_command(2);
    first_offer = offer_times.size();
    send_same_edge(words, 4'hF, 200);
    wait_upload();
    latency = offer_times[first_offer] - mark_time[200];
  endtask

  task automatic sweep_upload_crossing(bit core, real latency);
    logic [31:0] words [4];
    real         offset;
    for (int s = 0; s < 4; s++) words[s] = site_command(2);
    for (int k = 0; k < 13; k++) begin
      offset = latency - 70.0 + 6.15 * k;
      mark_edge.delete(210);
      fork
        send_same_edge(words, 4'hF, 210);
        begin
          do @(mark_event); while (!mark_edge.exists(210));
          #(offset - ($realtime - mark_time[210]));
          if (core) core_reset_pulse(120.0);
          else upload_reset_pulse(30.0);
        end
      join
      if (core) begin
        wait_ready();
        wait_upload_quiet(200);
      end else begin
        wait_upload_quiet(600);
        close_loss();
      end
    end
    check_all_dumps();
  endtask

  // Core reset placed in each cycle of the BIST request crossing
  task automatic sweep_bist_core_reset();
    logic [13:0] status;
    real         offset;
    for (int k = 0; k < 9; k++) begin
      offset = (k == 0) ? -10.0 : 1.1 + 8.7 * (k - 1);
      fork
        bist_request(4'hF);
        begin
          if (k == 0) begin
            @(tap_enter_update_event);
            #10;
          end else begin
            @(tap_update_event);
            #(offset);
          end
          core_reset_pulse(120.0);
        end
      join
      bist_expected = 14'd0;
      wait_ready();
      wait_cycles(100);
      bist_status(status);
      if (status !== 14'd0) check_fail($sformatf("BIST_STATUS %s after core reset %0.1f ns from request",
                                                 status_text(status), offset));
      wait_cycles(400);
      bist_status(status);
      if (status !== 14'd0) check_fail($sformatf("BIST_STATUS %s later after core reset %0.1f ns from request",
                                                 status_text(status), offset));
    end
  endtask

  // TAP reset placed around the BIST request: the run happens whole or not at all
  task automatic sweep_bist_tap_reset();
    logic [13:0] status_before;
    logic [13:0] status;
    logic [3:0]  sites;
    real         offset;
    for (int k = 0; k < 4; k++) begin
      offset = (k == 0) ? -10.0 : 5.0 + 40.0 * (k - 1);
      sites  = (k % 2 == 0) ? 4'h1 : 4'h2;
      bist_status(status_before);
      fork
        begin
          logic [3:0]  captured;
          logic [63:0] value;
          tap_ir(IR_BIST_CTRL, captured);
          tap_dr(5, {59'd0, 1'b1, sites}, value, 1'b1);
        end
        begin
          if (k == 0) begin
            @(tap_enter_update_event);
            #10;
          end else begin
            @(tap_update_event);
            tms = 1'b0;
            #(offset);
          end
          tap_abort = 1'b1;
          trst_n    = 1'b0;
          tms       = 1'b1;
        end
      join
      #120;
      trst_n    = 1'b1;
      tap_abort = 1'b0;
      @(negedge tck);
      tms = 1'b0;
      @(posedge tck);
      bist_expected = {sites, 4'd0, sites, 1'b1, 1'b0};
      wait_cycles(50);
      bist_status(status);
      if (status[0]) begin
        bist_wait($sformatf("BIST run through a TAP reset %0.1f ns after its request", offset));
      end else if (status !== status_before && status !== bist_expected) begin
        check_fail($sformatf("BIST_STATUS %s after TAP reset %0.1f ns from request, before %s",
                             status_text(status), offset, status_text(status_before)));
      end
    end
  endtask

  // Core reset while the host takes a record at every up_clk edge, with the
  // upload path full of the records of four dumps that waited for the host
  // (filling clear), or while those records stream to the host (filling
  // set). rst_n falls phase_ns after an edge at which a record is taken.
  task automatic core_reset_during_upload(bit filling, real phase_ns);
    string upload;
    upload = "full";
    if (filling) upload = "filling";

    for (int s = 0; s < 4; s++) random_fails(s, 6, 16 * s, 2);
    wait_streams();
    host_ready_percent = filling ? 100 : 0;
    dump_sites(4'hF);
    wait_streams();
    if (filling) begin
      wait_records(records_total + 12);
    end else begin
      wait_cycles(300);
      host_ready_percent = 100;
      wait_records(records_total + 1);
    end
    @(posedge up_clk);
    #(phase_ns);
    core_reset_pulse(120.0);
    $display("  core reset %0.2f ns after an upload edge, upload %s: %0d records taken during the reset, %0d loaded after its fall",
             phase_ns, upload, reset_records, reset_loaded);
    wait_ready();
    wait_upload_quiet(100);
  endtask

  localparam int UPLOAD_RESET_PHASES = 24;

  task automatic sweep_upload_core_reset();
    for (int k = 0; k < UPLOAD_RESET_PHASES; k++) begin
      core_reset_during_upload(1'b0, (k + 0.5) * up_clk_period / UPLOAD_RESET_PHASES);
    end
    check_all_dumps();
  endtask

  // Short run for the netlists with routed delays: core resets with the
  // upload full and filling, at a few phases of up_clk
  task automatic test_upload_reset();
    for (int k = 0; k < 4; k++) begin
      core_reset_during_upload(1'b0, 1.3 + 2.5 * k);
      core_reset_during_upload(1'b1, 0.7 + 2.5 * k);
    end
    check_all_dumps();
  endtask

  task automatic test_reset_sweep();
    real latency;
    dump_latency(latency);
    $display("  DUMP to first offer: %0.1f ns", latency);
    $display("  upload reset across the upload crossing at %0.0f ns", $realtime);
    sweep_upload_crossing(1'b0, latency);
    $display("  core reset across the upload crossing at %0.0f ns", $realtime);
    sweep_upload_crossing(1'b1, latency);
    $display("  core reset across the BIST request at %0.0f ns", $realtime);
    sweep_bist_core_reset();
    $display("  TAP reset across the BIST request at %0.0f ns", $realtime);
    sweep_bist_tap_reset();
    $display("  core reset while the host takes records at %0.0f ns", $realtime);
    sweep_upload_core_reset();
    bist_request(4'hF);
    bist_wait("BIST after the sweeps");
    check_all_dumps();
  endtask

  // ==========================================================================
  // Overflow
  // ==========================================================================

  // Bank 3 runs dry with banks 1 and 2 plentiful, the last three entries
  // claimed by consecutive fails at levels 0, 1 and 2
  task automatic overflow_bank3(int s);
    for (int r = 0; r < 127; r++) begin
      for (int c3 = 0; c3 < 4; c3++) plan(s, fail_at(r, 0, 0, c3, 0));
    end
    plan(s, fail_at(127, 0, 0, 0, 0));
    plan_expect(s, 384, 384, 3, "before three claims");

    plan(s, fail_at(200, 0, 0, 0, 5));
    plan(s, fail_at(5, 0, 1, 0, 6));
    plan(s, fail_at(127, 0, 0, 1, 7));
    plan_expect(s, 383, 382, 0, "after three claims");

    // each level dropped, with fails into existing leaves between them
    plan(s, fail_at(127, 0, 0, 2, 8));
    plan(s, fail_at(127, 0, 0, 0, 9));
    plan(s, fail_at(201, 2, 0, 0, 1));
    plan(s, fail_at(3, 0, 0, 1, 10));
    plan(s, fail_at(6, 0, 2, 0, 2));
    plan(s, fail_at(6, 1, 0, 0, 2));
    plan(s, fail_at(127, 0, 0, 1, 11));
    if (plan_model[s].dropped != 4 || plan_model[s].overflows != 3) plan_fail("site 0 drops");

    // Four leaves back, then a freeing collapse followed at once by claims.
    // The first takes the freed leaf, and the fifth is dropped while the
    // collapse is among its last five fails.
    for (int r = 8; r < 12; r++) plan_fill(s, r, 0, 0, 0, 1, 63);
    plan_expect(s, 383, 382, 4, "four leaves freed");
    plan_fill(s, 0, 0, 0, 0, 1, 63);
    plan(s, fail_at(202, 0, 0, 0, 3));
    plan(s, fail_at(7, 0, 1, 0, 3));
    plan(s, fail_at(200, 0, 0, 1, 3));
    plan(s, fail_at(204, 0, 0, 0, 3));
    plan(s, fail_at(205, 0, 0, 0, 3));
    plan_expect(s, 381, 379, 1, "claims behind a free");

    // a single free with one leaf left grants nothing
    plan_fill(s, 1, 0, 0, 0, 1, 63);
    plan(s, fail_at(200, 0, 0, 2, 4));
    plan(s, fail_at(203, 0, 0, 0, 4));
    plan_expect(s, 381, 379, 2, "after single frees");
    if (plan_model[s].dropped != 7 || plan_model[s].overflows != 6) plan_fail("site 0 drops after frees");

    // a collapse of height 2, then claims at level 1
    for (int c3 = 0; c3 < 4; c3++) plan_fill(s, 2, 0, 0, c3, 1, 63);
    plan(s, fail_at(7, 0, 2, 0, 4));
    plan(s, fail_at(8, 0, 3, 1, 4));
    plan(s, fail_at(2, 0, 0, 3, 4));
    plan_expect(s, 381, 378, 4, "after height-2 collapse");
  endtask

  // Bank 2 runs dry with banks 1 and 3 holding entries
  task automatic overflow_bank2(int s);
    for (int r = 0; r < 127; r++) begin
      for (int c2 = 0; c2 < 4; c2++) plan(s, fail_at(r, 0, c2, 0, 0));
    end
    for (int c2 = 0; c2 < 3; c2++) plan(s, fail_at(127, 0, c2, 0, 0));
    plan(s, fail_at(128, 0, 0, 0, 0));
    plan_expect(s, 383, 0, 0, "all nodes of bank 2 taken");

    for (int r = 0; r < 8; r++) plan_fill(s, r, 0, 0, 0, 1, 63);
    plan_expect(s, 383, 0, 8, "eight leaves freed");

    plan(s, fail_at(0, 0, 1, 1, 5));
    plan(s, fail_at(127, 0, 3, 0, 5));
    plan(s, fail_at(300, 0, 0, 0, 5));
    plan(s, fail_at(127, 0, 0, 0, 9));
    plan(s, fail_at(127, 0, 0, 1, 9));
    if (plan_model[s].dropped != 2 || plan_model[s].overflows != 2) plan_fail("site 1 drops");

    // Four nodes of bank 2 freed, the last claimed at once at level 1. The
    // fourth claim is dropped while that collapse is among its last five.
    for (int r = 8; r < 12; r++) begin
      plan_fill(s, r, 0, 0, 0, 1, 63);
      for (int c3 = 1; c3 < 4; c3++) plan_fill(s, r, 0, 0, c3, 0, 63);
    end
    plan_expect(s, 383, 4, 10, "four nodes of bank 2 freed");
    plan(s, fail_at(127, 0, 3, 0, 6));
    plan(s, fail_at(128, 0, 1, 0, 6));
    plan(s, fail_at(129, 0, 0, 0, 6));
    plan(s, fail_at(130, 0, 0, 0, 6));
    plan_expect(s, 382, 1, 7, "nodes of bank 2 reused");
  endtask

  // Bank 1 runs dry: a whole 32 x 32 quadrant collapses with four free
  // leaves and three free 16 x 16 nodes cycling through it, the fewest that
  // grant a claim right behind a collapse
  task automatic overflow_bank1(int s);
    // 32 x 32 nodes without a 16 x 16 node, and one without a leaf
    for (int r = 1; r < 3; r++) begin
      for (int c3 = 0; c3 < 4; c3++) plan_fill(s, r, 0, 0, c3, 0, 63);
    end
    plan_fill(s, 3, 0, 0, 0, 0, 63);
    for (int r = 0; r < 128; r++) begin
      for (int c1 = 0; c1 < 4; c1++) if (r != 127 || c1 != 3) plan(s, fail_at(r, c1, 0, 0, 0));
    end
    plan_expect(s, 1, 3, 4, "bank 1 short");
    plan(s, fail_at(1, 0, 0, 0, 5));
    plan(s, fail_at(200, 0, 0, 0, 1));

    for (int c2 = 0; c2 < 4; c2++) begin
      for (int c3 = 0; c3 < 4; c3++) begin
        plan_fill(s, 0, 0, c2, c3, (c2 == 0 && c3 == 0) ? 1 : 0, 63);
        plan(s, fail_at(0, 0, c2, c3, 17));
      end
    end
    plan_expect(s, 2, 4, 5, "one quadrant collapsed");

    // the freed node is granted from the sixth fail after the collapse
    for (int b = 18; b < 21; b++) plan(s, fail_at(0, 0, 3, 3, b));
    for (int r = 201; r < 205; r++) plan(s, fail_at(r, 0, 0, 0, 1));
    plan(s, fail_at(0, 0, 2, 1, 33));
    plan_expect(s, 0, 2, 3, "node of bank 1 reused");
    if (plan_model[s].dropped != 3 || plan_model[s].overflows != 3) plan_fail("site 2 drops");
  endtask

  // Dropped claims must take no entry: banks 1 and 2 then run dry exactly as
  // the stream-order sequence says; the last three leaves claimed at levels
  // 2, 0 and 1
  task automatic overflow_no_leak(int s);
    for (int r = 0; r < 124; r++) begin
      for (int c1 = 0; c1 < 4; c1++) plan(s, fail_at(r, c1, 0, 0, 0));
    end
    plan(s, fail_at(124, 0, 0, 0, 0));
    plan(s, fail_at(124, 1, 0, 0, 0));
    for (int r = 0; r < 11; r++) plan(s, fail_at(r, 0, 0, 1, 0));
    plan_expect(s, 14, 14, 3, "before three claims");

    plan(s, fail_at(20, 0, 0, 2, 1));
    plan(s, fail_at(300, 0, 0, 0, 1));
    plan(s, fail_at(30, 0, 1, 0, 1));
    plan_expect(s, 13, 12, 0, "after three claims");

    for (int i = 0; i < 10; i++) begin
      plan(s, fail_at(301 + i, 0, 0, 0, 0));
      plan(s, fail_at(40 + i, 0, 2, 0, 0));
    end

    // each freed leaf claimed at once by a fail that needs every bank
    for (int k = 0; k < 4; k++) plan_fill(s, 50 + k, 1, 0, 0, 1, 63);
    plan_expect(s, 13, 12, 4, "four leaves freed");
    for (int k = 0; k < 11; k++) begin
      plan_fill(s, 54 + k, 1, 0, 0, 1, 63);
      plan(s, fail_at(320 + k, 0, 0, 0, 2));
    end
    plan_expect(s, 3, 2, 5, "bank 2 dry");
    plan(s, fail_at(60, 1, 0, 1, 2));
    plan_expect(s, 3, 2, 4, "leaf taken");
  endtask

  // Fills from CLEAR that leave three free entries in one bank: 509 new
  // leaves; 509 new 16 x 16 nodes of which the last 13 keep only a solid
  // leaf; 509 new 32 x 32 nodes of which 3 keep only a solid 16 x 16 node.
  // The free counts end at 480 384 3, 384 3 16 and 3 6 6.
  task automatic short_list_fill(int s, int bank);
    plan(s, site_command(1));
    if (bank == 3) begin
      for (int i = 0; i < 509; i++) plan(s, fail_at(i / 64, (i >> 4) & 3, (i >> 2) & 3, i & 3, 0));
      plan_expect(s, 480, 384, 3, "three leaves left");
    end else if (bank == 2) begin
      for (int n = 0; n < 509; n++) begin
        if (n < 496) plan(s, fail_at(n / 16, (n >> 2) & 3, n & 3, 0, 0));
        else plan_fill(s, n / 16, (n >> 2) & 3, n & 3, 0, 0, 63);
      end
      plan_expect(s, 384, 3, 16, "three 16 x 16 nodes left");
    end else begin
      for (int c1 = 0; c1 < 3; c1++) begin
        for (int c3 = 0; c3 < 4; c3++) plan_fill(s, 127, c1, 0, c3, 0, 63);
      end
      for (int r = 0; r < 127; r++) begin
        for (int c1 = 0; c1 < 4; c1++) if (r != 126 || c1 < 2) plan(s, fail_at(r, c1, 0, 0, 0));
      end
      plan_expect(s, 3, 6, 6, "three 32 x 32 nodes left");
    end
    if (plan_model[s].dropped != 0) plan_fail($sformatf("site %0d: fill for bank %0d dropped fails", s, bank));
  endtask

  // Rate fails into leaf 0 of regions 0 to 6, none completing a leaf, with
  // the first, middle and last marked
  localparam int MARK_RATE  = 500;
  localparam int RATE_FAILS = 200;

  task automatic short_list_rate(int s);
    int mark;
    for (int i = 0; i < RATE_FAILS; i++) begin
      mark = (i == 0) ? MARK_RATE + 4 * s : (i == RATE_FAILS / 2) ? MARK_RATE + 4 * s + 1 :
             (i == RATE_FAILS - 1) ? MARK_RATE + 4 * s + 2 : 0;
      plan(s, fail_at(i % 7, 0, 0, 0, 1 + i / 7), mark);
    end
  endtask

  // Once the site's FIFO has filled, the pins take one fail every two cycles
  task automatic check_short_list_rate(int s, int bank);
    longint span;
    longint tail;
    span = mark_edge[MARK_RATE + 4 * s + 2] - mark_edge[MARK_RATE + 4 * s];
    tail = mark_edge[MARK_RATE + 4 * s + 2] - mark_edge[MARK_RATE + 4 * s + 1];
    $display("  site %0d, three entries left in bank %0d: %0d fails taken in %0d cycles, the last %0d in %0d",
             s, bank, RATE_FAILS, span, RATE_FAILS / 2, tail);
    if (span > 2 * RATE_FAILS + 16 || tail > RATE_FAILS + 6) begin
      check_fail($sformatf("site %0d, three entries left in bank %0d: %0d fails took %0d cycles, the last %0d took %0d",
                           s, bank, RATE_FAILS, span, RATE_FAILS / 2, tail));
    end
  endtask

  // Three fails that each need one of the last leaves: a new leaf, a new
  // 16 x 16 node and a new 32 x 32 node, in the given order with gap fails
  // between them that take no entry, after a fill that leaves one or two
  // free leaves. Three fails then dropped back to back into one region
  // count one overflow.
  task automatic claim_last_leaves(int s, int order [3], int gap, int left);
    logic [31:0] claims [3];
    int          dropped;
    int          overflows;
    claims[0] = fail_at(8, 0, 0, 3, 1);
    claims[1] = fail_at(7, 3, 3, 0, 1);
    claims[2] = fail_at(9, 0, 0, 0, 1);

    plan(s, site_command(1));
    for (int i = 0; i < 508; i++) plan(s, fail_at(i / 64, (i >> 4) & 3, (i >> 2) & 3, i & 3, 0));
    for (int c3 = 0; c3 < 4 - left; c3++) plan(s, fail_at(8, 0, 0, c3, 0));
    plan_expect(s, 479, 384, left, "last leaves");

    for (int k = 0; k < 3; k++) begin
      plan(s, claims[order[k]]);
      if (k < 2) for (int j = 0; j < gap; j++) plan(s, fail_at(0, 0, 0, 0, 1 + 2 * k + j));
    end

    dropped   = plan_model[s].dropped;
    overflows = plan_model[s].overflows;
    for (int j = 0; j < 3; j++) plan(s, fail_at(0, 0, 0, 1, 1 + j));
    for (int c1 = 0; c1 < 3; c1++) plan(s, fail_at(10, c1, 0, 0, 0));
    if (plan_model[s].dropped != dropped + 3 || plan_model[s].overflows != overflows + 1) begin
      plan_fail($sformatf("site %0d: three fails into region 10 not dropped", s));
    end
    send(s, site_command(2));
  endtask

  // ==========================================================================
  // Claims behind spaced fails
  // ==========================================================================

  // At the full rate the pops and pushes of a claim's last fails are all
  // still ahead of it. These rounds space the fails around claims on the
  // last entries of one bank, so that the takes and frees of the fails in
  // a claim's window have already reached the bank's count. Each bank has
  // its own map: bank 3 claims new leaves (level 2), bank 2 new 16 x 16
  // nodes (level 1) and bank 1 new 32 x 32 nodes (level 0). Entries come
  // back through prepared collapses of height 1, 2 or 3.

  // Rounds, collapses and claims used since the site's fill
  int spaced_rounds    [4];
  int spaced_collapses [4];
  int spaced_slots     [4];

  // Last bit of prepared collapse k
  function automatic logic [31:0] spaced_collapse(int bank, int k);
    case (bank)
      3:       return fail_at(300 + k / 48, (k % 48) / 12, ((k % 48) / 3) & 3, k % 3, 63);
      2:       return fail_at(300 + k / 12, (k % 12) / 3, k % 3, 3, 63);
      default: return fail_at(300 + k, 0, 3, 3, 63);
    endcase
  endfunction

  // Claim k, into an empty child of a node that exists
  function automatic logic [31:0] spaced_slot(int bank, int k);
    case (bank)
      3:       return fail_at(k / 32, (k >> 3) & 3, (k >> 1) & 3, 2 + (k & 1), 1);
      2:       return fail_at(k / 8, (k >> 1) & 3, 2 + (k & 1), 0, 1);
      default: return fail_at(320 + k, 0, 0, 0, 1);
    endcase
  endfunction

  // A fail that takes and frees nothing
  function automatic logic [31:0] spaced_filler(int bank);
    return fail_at(bank == 1 ? 310 : 0, 0, 0, 0, 0);
  endfunction

  // From CLEAR: the prepared collapses, then a fill that leaves b free
  // entries in bank b. Bank 3 gets leaves 0 and 1 of each 16 x 16 node.
  // Bank 2 gets children 0 and 1 of each 32 x 32 node, six of them with a
  // solid leaf, so that bank 3 keeps eight. Bank 1 gets a 32 x 32 node for
  // each child of the roots, three of them with only a solid child, so that
  // banks 2 and 3 keep four.
  task automatic spaced_setup(int s, int bank, int prepared);
    int count;
    bit missed;
    spaced_rounds[s]    = 0;
    spaced_collapses[s] = 0;
    spaced_slots[s]     = 0;
    plan(s, site_command(1));
    for (int k = 0; k < prepared; k++) begin
      case (bank)
        3: plan_fill(s, 300 + k / 48, (k % 48) / 12, ((k % 48) / 3) & 3, k % 3, 0, 62);
        2: begin
          for (int c3 = 0; c3 < 3; c3++) plan_fill(s, 300 + k / 12, (k % 12) / 3, k % 3, c3, 0, 63);
          plan_fill(s, 300 + k / 12, (k % 12) / 3, k % 3, 3, 0, 62);
        end
        default: begin
          for (int leaf_index = 0; leaf_index < 16; leaf_index++) begin
            plan_fill(s, 300 + k, 0, leaf_index >> 2, leaf_index & 3, 0, leaf_index == 15 ? 62 : 63);
          end
        end
      endcase
    end

    case (bank)
      3: begin
        count = 509 - prepared;
        for (int i = 0; i < count; i++) plan(s, fail_at(i / 32, (i >> 3) & 3, (i >> 1) & 3, i & 1, 0));
      end
      2: begin
        count = 510 - prepared;
        for (int n = 0; n < count; n++) plan(s, fail_at(n / 8, (n >> 1) & 3, n & 1, 0, 0));
        for (int n = 0; n < 6; n++) plan_fill(s, n / 8, (n >> 1) & 3, n & 1, 0, 1, 63);
      end
      default: begin
        for (int e = 0; e < 3; e++) begin
          for (int c3 = 0; c3 < 4; c3++) plan_fill(s, 310 + e, 0, 0, c3, 0, 63);
        end
        count = 508 - prepared;
        for (int n = 0; n < count; n++) plan(s, fail_at(n / 4, n & 3, 0, 0, 0));
      end
    endcase

    case (bank)
      3:       missed = plan_model[s].free3 != 3;
      2:       missed = plan_model[s].free2 != 2 || plan_model[s].free3 != 8;
      default: missed = plan_model[s].free1 != 1 || plan_model[s].free2 != 4 || plan_model[s].free3 != 4;
    endcase
    if (missed) begin
      plan_fail($sformatf("site %0d: fill for bank %0d leaves %0d %0d %0d free", s, bank,
                          plan_model[s].free1, plan_model[s].free2, plan_model[s].free3));
    end
    for (int j = 0; j < 5; j++) plan(s, spaced_filler(bank));
    if (plan_model[s].dropped != 0) plan_fail($sformatf("site %0d: fill for bank %0d dropped fails", s, bank));
  endtask

  // Claim on bank b after a pause, checked against its planned value, with
  // the banks below b granting
  task automatic spaced_claim(int s, int bank, int gap, int claim);
    if (plan_model[s].claim(bank) != claim) begin
      plan_fail($sformatf("site %0d: claim %0d on bank %0d is %0d, planned %0d", s, spaced_slots[s], bank,
                          plan_model[s].claim(bank), claim));
    end
    for (int below = bank + 1; below <= 3; below++) begin
      if (plan_model[s].claim(below) <= below) begin
        plan_fail($sformatf("site %0d: claim %0d short in bank %0d", s, spaced_slots[s], below));
      end
    end
    pause(s, gap);
    plan(s, spaced_slot(bank, spaced_slots[s]));
    spaced_slots[s]++;
  endtask

  // One round on bank b. It starts and ends with b free entries and five
  // fails that neither take nor free. A collapse frees one entry, which the
  // five claims after it may not have. Takers then claim one entry each, and
  // after the fillers a probe claims with the takers in its window or, with
  // b fillers or more, out of it. The fails of a round have gap idle cycles
  // between them on the stream.
  // The design keeps a pop and a push bit for each of the last eight fails,
  // so fillers ahead of the round place its collapse at 3 * round fails
  // after CLEAR, modulo eight, and the rounds of a bank meet every place.
  task automatic spaced_round(int s, int bank, int gap, int takers, int fillers);
    int lead;
    int in_window;
    int claim;

    // counts settled, then the collapse
    pause(s, 80);
    lead = (3 * spaced_rounds[s] - int'(plan_model[s].accepted % 8) + 8) % 8;
    for (int j = 0; j < lead; j++) plan(s, spaced_filler(bank));
    spaced_rounds[s]++;
    pause(s, 80);
    plan(s, spaced_collapse(bank, spaced_collapses[s]));
    spaced_collapses[s]++;

    // collapse among the last five
    for (int j = 0; j < 5; j++) spaced_claim(s, bank, gap, bank);

    // takers, fillers and the probe
    for (int j = 0; j < takers; j++) spaced_claim(s, bank, gap, bank + 1);
    for (int j = 0; j < fillers; j++) begin
      pause(s, gap);
      plan(s, spaced_filler(bank));
    end
    in_window = bank - fillers;
    if (in_window < 0) in_window = 0;
    if (in_window > takers) in_window = takers;
    claim = bank + 1 - takers + in_window;
    spaced_claim(s, bank, gap, claim);

    // entries back, then five neutral fails
    for (int j = 0; j < takers - (claim > bank ? 0 : 1); j++) begin
      plan(s, spaced_collapse(bank, spaced_collapses[s]));
      spaced_collapses[s]++;
    end
    for (int j = 0; j < 5; j++) plan(s, spaced_filler(bank));
  endtask

  // Bank 3: takers at every place in the window and one just out of it
  task automatic spaced_bank3(int s, int gap);
    spaced_round(s, 3, gap, 1, 0);
    spaced_round(s, 3, gap, 1, 1);
    spaced_round(s, 3, gap, 1, 2);
    spaced_round(s, 3, gap, 1, 3);
    spaced_round(s, 3, gap, 2, 0);
    spaced_round(s, 3, gap, 3, 0);
    send(s, site_command(2));
  endtask

  task automatic spaced_bank2(int s, int gap);
    spaced_round(s, 2, gap, 1, 0);
    spaced_round(s, 2, gap, 1, 1);
    spaced_round(s, 2, gap, 1, 2);
    spaced_round(s, 2, gap, 2, 0);
    send(s, site_command(2));
  endtask

  // Bank 1 has entries for three rounds. Claims on its last entry then
  // follow fails that take none, 2 to 13 cycles apart.
  task automatic spaced_bank1(int s);
    spaced_round(s, 1, 8, 1, 0);
    spaced_round(s, 1, 3, 1, 1);
    spaced_round(s, 1, 13, 1, 0);
    send(s, site_command(2));
  endtask

  task automatic spaced_bank1_last(int s);
    int gaps [5];
    gaps = '{1, 2, 4, 7, 12};
    foreach (gaps[g]) begin
      for (int j = 0; j < 8; j++) spaced_claim(s, 1, gaps[g], 1);
    end
    send(s, site_command(2));
  endtask

  // Fill, then four groups of rounds, each ending with a DUMP. A group
  // starts only when every DUMP before it is done, because a site holds its
  // FIFO during a DUMP and would then issue the next group at the full rate.
  task automatic spaced_claims();
    int gaps3 [4];
    gaps3 = '{3, 5, 8, 13};
    spaced_setup(0, 1, 5);
    spaced_setup(1, 3, 56);
    spaced_setup(2, 2, 16);
    spaced_setup(3, 2, 16);
    for (int g = 0; g < 4; g++) begin
      if (g == 0) spaced_bank1(0);
      if (g == 1) spaced_bank1_last(0);
      spaced_bank3(1, gaps3[g]);
      if (g < 2) begin
        spaced_bank2(2, g == 0 ? 3 : 8);
        spaced_bank2(3, g == 0 ? 5 : 13);
      end
      wait_streams();
      wait_upload();
    end
  endtask

  task automatic test_overflow();
    int orders [6][3];
    int index;

    overflow_bank3(0);
    overflow_bank2(1);
    overflow_bank1(2);
    overflow_no_leak(3);
    wait_streams();
    check_all_dumps();

    // CLEAR, then refill every leaf and one more
    for (int s = 0; s < 4; s++) begin
      plan(s, site_command(1));
      for (int r = 0; r < 128; r++) begin
        for (int c3 = 0; c3 < 4; c3++) plan(s, fail_at(r, 0, 0, c3, (r + c3 + s) % 64));
      end
      plan(s, fail_at(128, 0, 0, 0, 0));
      plan(s, fail_at(0, 0, 0, 0, 63));
    end
    wait_streams();
    check_all_dumps();

    // full fail rate with three entries left in bank 3, 2 or 1
    $display("  fail rate with short free lists at %0.0f ns", $realtime);
    for (int s = 0; s < 3; s++) short_list_fill(s, 3 - s);
    wait_streams();
    wait_cycles(1000);
    for (int s = 0; s < 3; s++) short_list_rate(s);
    wait_streams();
    for (int s = 0; s < 3; s++) check_short_list_rate(s, 3 - s);
    check_all_dumps();

    // Claims on the last leaves in every order, gap and count left. The
    // streams start apart, so that one site's fill runs while another's
    // dump takes the upload.
    $display("  claims on the last leaves at %0.0f ns", $realtime);
    for (int s = 1; s < 4; s++) pause(s, 900 * s);
    orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    index  = 0;
    for (int o = 0; o < 6; o++) begin
      for (int gap = 0; gap < 3; gap++) begin
        for (int left = 1; left <= 2; left++) begin
          claim_last_leaves(index % 4, orders[o], gap, left);
          index++;
        end
      end
    end
    wait_streams();
    wait_upload();

    // claims behind spaced fails: bank 1, 3 and 2 on sites 0, 1 and 2 to 3
    $display("  claims behind spaced fails at %0.0f ns", $realtime);
    spaced_claims();
  endtask

  // ==========================================================================
  // Collapse
  // ==========================================================================

  // A whole region: last bits back to back, then with younger fails into the
  // collapsed leaf and a sibling
  task automatic collapse_region(int s, int region);
    int c1;
    int c2;
    int c3;
    for (int leaf_index = 0; leaf_index < 64; leaf_index++) begin
      plan_fill(s, region, leaf_index >> 4, (leaf_index >> 2) & 3, leaf_index & 3, 0, 62);
    end
    for (int leaf_index = 0; leaf_index < 64; leaf_index++) begin
      c1 = leaf_index >> 4;
      c2 = (leaf_index >> 2) & 3;
      c3 = leaf_index & 3;
      plan(s, fail_at(region, c1, c2, c3, 63));
      if (leaf_index >= 32) begin
        plan(s, fail_at(region, c1, c2, c3, 5));
        plan(s, fail_at(region, c1, c2, (c3 + 1) & 3, 6));
      end
    end
    for (int i = 0; i < 8; i++) plan(s, fail_at(region, i & 3, i >> 1, 0, i));
  endtask

  // Heights 1 to 3 with younger fails into the subtree at distances 1 to 5
  task automatic collapse_distances(int s);
    for (int d = 1; d <= 5; d++) begin
      for (int c3 = 0; c3 < 4; c3++) plan_fill(s, 20 + d, 0, 0, c3, 0, 62);
      for (int c3 = 0; c3 < 4; c3++) plan(s, fail_at(20 + d, 0, 0, c3, 63));
      for (int i = 1; i < d; i++) plan(s, fail_at(100, 0, 0, 0, i));
      plan(s, fail_at(20 + d, 0, 0, 1, 40));
      plan(s, fail_at(20 + d, 0, 0, 2, 41));
    end

    for (int leaf_index = 0; leaf_index < 16; leaf_index++) begin
      plan_fill(s, 30, 1, leaf_index >> 2, leaf_index & 3, 0, 62);
    end
    for (int leaf_index = 0; leaf_index < 16; leaf_index++) begin
      plan(s, fail_at(30, 1, leaf_index >> 2, leaf_index & 3, 63));
      if (leaf_index % 3 == 0) plan(s, fail_at(30, 1, leaf_index >> 2, leaf_index & 3, 1));
      if (leaf_index % 3 == 1) plan(s, fail_at(30, 1, leaf_index >> 2, 3 - (leaf_index & 3), 2));
    end
    plan(s, fail_at(30, 1, 2, 2, 2));

    // an allocation then a collapse at one level, and the reverse
    plan_fill(s, 40, 0, 0, 0, 0, 62);
    plan_fill(s, 40, 0, 0, 1, 0, 62);
    plan(s, fail_at(40, 0, 0, 2, 3));
    plan(s, fail_at(40, 0, 0, 0, 63));
    plan(s, fail_at(40, 0, 0, 1, 63));
    plan(s, fail_at(41, 0, 0, 0, 9));
    plan(s, fail_at(40, 0, 0, 3, 27));
    plan(s, fail_at(41, 0, 0, 0, 10));
    plan(s, fail_at(40, 0, 0, 2, 44));
    for (int i = 0; i < 16; i++) plan(s, fail_at(42 + i, i & 3, 0, 0, i));
  endtask

  // The two last leaves of a node with two solid children fill, and a
  // fail into another region then allocates, gaps 0 to 3
  task automatic collapse_freed_node(int s);
    for (int v = 0; v < 4; v++) begin
      plan_fill(s, 40 + v, 0, 0, 0, 0, 63);
      plan_fill(s, 40 + v, 0, 0, 1, 0, 63);
      plan_fill(s, 40 + v, 0, 0, 2, 0, 62);
      plan_fill(s, 40 + v, 0, 0, 3, 0, 62);
      plan(s, fail_at(60 + v, 0, 0, 0, 0));
    end
    for (int v = 0; v < 4; v++) begin
      plan(s, fail_at(40 + v, 0, 0, 2, 63));
      plan(s, fail_at(40 + v, 0, 0, 3, 63));
      for (int i = 0; i < v; i++) plan(s, fail_at(60 + v, 0, 0, 0, 0));
      plan(s, fail_at(60 + v, 0, 1, 0, 5));
      plan(s, fail_at(60 + v, 0, 1, 2, 6));
      plan(s, fail_at(60 + v, 0, 1, 2, 7));
    end

    // the same one level up: a node of bank 1 freed while a solid write to it waits
    for (int c2 = 0; c2 < 4; c2++) begin
      for (int c3 = 0; c3 < 4; c3++) plan_fill(s, 70, 0, c2, c3, 0, (c2 >= 2 && c3 == 3) ? 62 : 63);
    end
    plan(s, fail_at(71, 0, 0, 0, 0));
    plan(s, fail_at(70, 0, 2, 3, 63));
    plan(s, fail_at(70, 0, 3, 3, 63));
    plan(s, fail_at(72, 1, 0, 0, 8));
    plan(s, fail_at(72, 1, 0, 1, 9));
    plan(s, fail_at(71, 0, 1, 0, 10));
  endtask

  // Round-robin fill: sixteen collapses back to back, then a shuffled fill
  task automatic collapse_interleaved(int s);
    int order [64];
    int pick;
    int swap;
    for (int b = 0; b < 64; b++) begin
      for (int leaf_index = 0; leaf_index < 16; leaf_index++) begin
        plan(s, fail_at(80, 2, leaf_index >> 2, leaf_index & 3, b));
      end
    end
    for (int leaf_index = 0; leaf_index < 16; leaf_index++) begin
      for (int b = 0; b < 64; b++) order[b] = b;
      for (int b = 63; b > 0; b--) begin
        pick        = random_below(b + 1);
        swap        = order[b];
        order[b]    = order[pick];
        order[pick] = swap;
      end
      for (int b = 0; b < 64; b++) begin
        plan(s, fail_at(81, 1, leaf_index >> 2, leaf_index & 3, order[b]));
        if (b % 16 == 15) plan(s, fail_at(80, 2, random_below(4), random_below(4), random_below(64)));
      end
    end
  endtask

  // Everything below one child filled but for its last bit, so that the
  // fail from last_bit() collapses a leaf (height 1), a 16 x 16 node (2) or
  // a 32 x 32 node (3)
  task automatic fill_but_last(int s, int region, int c1, int c2, int height);
    if (height == 1) begin
      plan_fill(s, region, c1, c2, 3, 0, 62);
    end else if (height == 2) begin
      for (int c3 = 0; c3 < 4; c3++) plan_fill(s, region, c1, c2, c3, 0, c3 == 3 ? 62 : 63);
    end else begin
      for (int leaf_index = 0; leaf_index < 16; leaf_index++) begin
        plan_fill(s, region, c1, leaf_index >> 2, leaf_index & 3, 0, leaf_index == 15 ? 62 : 63);
      end
    end
  endtask

  function automatic logic [31:0] last_bit(int region, int c1, int c2, int height);
    return fail_at(region, c1, height == 3 ? 3 : c2, 3, 63);
  endfunction

  localparam int KEEP_REGION = 500;

  // Collapses of one height back to back push entries onto each list that
  // they free into, and the link writes of those entries wait in the
  // bank's queue. The fails behind them allocate, so that a pop reads the
  // link of an entry whose link write is still waiting. A wrong link hands
  // out a wrong entry two pops later. The entries of KEEP_REGION, the first
  // taken after CLEAR, are those that a link read as zero would hand out
  // again. A collapse of lead_height (a leaf when 1) lead_gap fails ahead
  // of the count collapses (none when negative) keeps an older write in the
  // queue, and middle and fillers set the fails after the first collapse
  // and before the allocations, so that the waiting link sits in another
  // queue slot.
  task automatic collapse_pending_links(int s, int height, int count, int lead_gap, int middle, int fillers,
                                        int region, int lead_height = 1);
    for (int i = 0; i < count; i++) fill_but_last(s, region + i, 0, 3, height);
    if (lead_gap >= 0) begin
      fill_but_last(s, region + 7, 0, 3, lead_height);
      plan(s, last_bit(region + 7, 0, 3, lead_height));
      for (int j = 0; j < lead_gap; j++) plan(s, fail_at(KEEP_REGION, 0, 0, 0, 20 + j));
    end
    for (int i = 0; i < count; i++) begin
      plan(s, last_bit(region + i, 0, 3, height));
      if (i == 0) for (int j = 0; j < middle; j++) plan(s, fail_at(KEEP_REGION, 0, 0, 0, 30 + j));
    end
    for (int j = 0; j < fillers; j++) plan(s, fail_at(KEEP_REGION, 0, 0, 0, 1 + j));
    for (int j = 0; j < 4; j++) plan(s, fail_at(region + 3 + j, 0, 0, 0, j));
  endtask

  // Shapes that meet a waiting link in each queue slot that a link reaches
  task automatic collapse_link_shapes(int s, int height, ref int region);
    int shapes [10][4];
    shapes = '{'{2, -1, 0, 2}, '{2, -1, 0, 3}, '{2, 1, 0, 2}, '{2, 2, 1, 3}, '{3, -1, 0, 2},
               '{3, -1, 1, 2}, '{3, -1, 2, 3}, '{3, 0, 0, 2}, '{3, 1, 0, 1}, '{3, 3, 1, 3}};
    for (int k = 0; k < 10; k++) begin
      if (height == 3 && k != 4 && k != 7) continue;
      collapse_pending_links(s, height, shapes[k][0], shapes[k][1], shapes[k][2], shapes[k][3], region);
      region += 8;
    end
  endtask

  // Two collapses of height 2 into one 32 x 32 node, the younger one at its
  // leaf while the older one is decided: the younger one climbs one level
  // further only when the node's other children, corrected by the older
  // collapse, are all solid. Order 0: children 0 then 1 complete, child 3
  // is solid and child 2 stays partial. Order 1: children 2 then 0
  // complete, children 1 and 3 are solid. lead places an unrelated
  // collapse that many fails ahead of the older one (none when negative),
  // and between puts fails into another region between the two.
  task automatic collapse_younger_climb(int s, int region, int order, int lead, int between);
    int older;
    int younger;
    older   = (order == 0) ? 0 : 2;
    younger = (order == 0) ? 1 : 0;
    for (int c2 = 0; c2 < 4; c2++) begin
      if (c2 == older || c2 == younger) begin
        fill_but_last(s, region, 0, c2, 2);
      end else if (order == 0 && c2 == 2) begin
        plan(s, fail_at(region, 0, 2, 1, 9));
      end else begin
        for (int c3 = 0; c3 < 4; c3++) plan_fill(s, region, 0, c2, c3, 0, 63);
      end
    end
    if (lead >= 0) begin
      fill_but_last(s, region + 1, 0, 0, 1);
      plan(s, last_bit(region + 1, 0, 0, 1));
      for (int j = 0; j < lead; j++) plan(s, fail_at(KEEP_REGION, 0, 0, 0, 8 + j));
    end
    plan(s, last_bit(region, 0, older, 2));
    for (int j = 0; j < between; j++) plan(s, fail_at(KEEP_REGION, 0, 0, 0, 16 + j));
    plan(s, last_bit(region, 0, younger, 2));
    plan(s, fail_at(region, 0, 2, 0, 1));
  endtask

  // Marks of the six words ahead of the collapses and of the six collapses
  localparam int MARK_QUEUE = 400;

  // Regions of the leaves that take entries 7 to 70 after CLEAR
  localparam int PADDING_REGION = 100;

  // Six collapses issued two cycles apart, in regions of their own, so that
  // bank b holds b + 2 pending writes before the first gap reaches it. This
  // needs heights of 3 for the first two, at least 2 for the third and at
  // least 1 for the rest. The six words ahead of them collapse nothing, so
  // that no gap splits the six. The fresh regions behind them pop every
  // freed entry and two more. A lost link write shows only where the link
  // is read back from the bank, which settle fails in between make sure
  // of: a freed leaf still reads as all ones, so the list hands out entry
  // 511 and then entry 0, the leaf of KEEP_REGION.
  //
  // Padding fails after the fills each take a fresh child. With heights of
  // 1 straight after CLEAR, the six leaves are entries 1 to 6 and a padding
  // of 64 takes 7 to 70, in all three lists. The leaf queue then holds the
  // links 1 to 5 at once, each with bit 6 clear and the entry 64 further on
  // in use, and the fresh regions follow every one of them, so a link with
  // a wrong bit 6 hands out a leaf that is in use.
  task automatic collapse_queue_bound(int s, int heights [6], int settle, int padding = 0);
    for (int k = 0; k < 6; k++) fill_but_last(s, 200 + k, 1, 2, heights[k]);
    for (int i = 0; i < padding; i++) plan(s, fail_at(PADDING_REGION + i / 4, i % 4, 0, 0, i));
    for (int j = 0; j < 6; j++) plan(s, fail_at(KEEP_REGION, 0, 0, 0, 40 + j), MARK_QUEUE + 16 * s + j);
    for (int k = 0; k < 6; k++) plan(s, last_bit(200 + k, 1, 2, heights[k]), MARK_QUEUE + 16 * s + 6 + k);

    for (int j = 0; j < settle; j++) plan(s, fail_at(KEEP_REGION, 0, 0, 0, 46 + j));
    for (int j = 0; j < 10; j++) plan(s, fail_at(300 + j, j & 3, 1, 1, j));
  endtask

  // The six issue two cycles apart only if they wait in the site's FIFO
  // behind a backlog. A word refused among the twelve marked ones shows
  // that the FIFO was full while they were taken.
  task automatic check_queue_backlog(int s);
    bit refused;
    refused = 1'b0;
    for (int j = 1; j < 12; j++) begin
      if (mark_edge[MARK_QUEUE + 16 * s + j] - mark_edge[MARK_QUEUE + 16 * s + j - 1] > 1) refused = 1'b1;
    end
    if (!refused) plan_fail($sformatf("site %0d: the six collapses were taken without a backlog ahead of them", s));
  endtask

  task automatic test_collapse();
    int region;

    collapse_region(0, 9);
    collapse_distances(1);
    collapse_freed_node(2);
    collapse_interleaved(3);
    wait_streams();
    check_all_dumps();

    // every site again from CLEAR: freed entries popped while their link
    // writes wait, and collapses climbing through corrected states
    $display("  pending links and climbs through corrected states at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) begin
      plan(s, site_command(1));
      plan(s, fail_at(KEEP_REGION, 0, 0, 0, 0));
      region = 10;
      for (int height = 1; height <= 3; height++) collapse_link_shapes(s, height, region);
      for (int order = 0; order < 2; order++) begin
        for (int lead = -1; lead <= 3; lead += 4) begin
          for (int between = 0; between < 2; between++) begin
            collapse_younger_climb(s, region, order, lead, between);
            region += 2;
          end
        end
      end
    end
    wait_streams();
    check_all_dumps();

    // every site again from CLEAR: each bank's queue filled to its bound.
    // The write that fills banks 0 to 2 sets a solid child on sites 1 and
    // 3, and is a link in banks 1 and 2 on site 2. Sites 1 and 2 read the
    // links back from the banks.
    $display("  pending write queues at their bound at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) begin
      int heights [6];
      case (s)
        0:       heights = '{3, 3, 3, 3, 3, 3};
        2:       heights = '{3, 3, 3, 2, 2, 1};
        default: heights = '{3, 3, 2, 1, 1, 1};
      endcase
      plan(s, site_command(1));
      plan(s, fail_at(KEEP_REGION, 0, 0, 0, 0));
      collapse_queue_bound(s, heights, (s == 1 || s == 2) ? 12 : 0);
    end
    wait_streams();
    for (int s = 0; s < 4; s++) check_queue_backlog(s);
    check_all_dumps();

    // every site again from CLEAR: the leaf queue at its bound with links
    // next to entries in use, then two 32 x 32 nodes freed behind a 16 x 16
    // collapse, whose solid write holds the older link write in bank 1's
    // queue while the younger node is popped. The two node lists are still
    // in step there, so the older node's own word (child 0 in bits 8:0)
    // links it to itself.
    $display("  links followed past entries in use at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) begin
      plan(s, site_command(1));
      plan(s, fail_at(KEEP_REGION, 0, 0, 0, 0));
      collapse_queue_bound(s, '{1, 1, 1, 1, 1, 1}, 12, 64);
      collapse_pending_links(s, 3, 2, 1, 0, 3, 10, 2);
    end
    wait_streams();
    for (int s = 0; s < 4; s++) check_queue_backlog(s);
    check_all_dumps();
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  task automatic test_commands();
    logic [13:0] status;

    // first fails after CLEAR, where a stale free-list link shows as extra bits
    $display("  first fails after CLEAR at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) send(s, {1'b0, 10'd0, 9'd7, 6'd10, 6'd20});
    check_all_dumps();

    // fresh-region fails back to back on every site, at each level
    $display("  fresh-region fails back to back at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) send(s, fail_at(50 + i, 0, 0, 0, i));
      for (int c1 = 1; c1 < 4; c1++) send(s, fail_at(50, c1, 0, 0, c1));
      for (int c2 = 1; c2 < 4; c2++) send(s, fail_at(51, 0, c2, 0, c2));
      for (int c3 = 1; c3 < 4; c3++) send(s, fail_at(52, 0, 0, c3, c3));
    end
    check_all_dumps();

    // CLEAR and DUMP in mid-traffic with back-pressure
    $display("  CLEAR and DUMP in mid-traffic at %0.0f ns", $realtime);
    host_ready_percent = 30;
    host_stall_period  = 700;
    host_stall_length  = 400;
    for (int s = 0; s < 4; s++) begin
      random_fails(s, 150, 10 * s, 6);
      send(s, site_command(2));
      random_fails(s, 100, 10 * s, 6);
      send(s, site_command(s == 0 ? 1 : 2));
      random_fails(s, 100, 10 * s + 3, 6);
      send(s, site_command(2));
      send(s, site_command(1));
      send(s, site_command(2));
      random_fails(s, 60, 10 * s, 6);
    end
    wait_streams();
    wait_upload();
    host_ready_percent = 100;
    host_stall_period  = 0;
    check_all_dumps();

    // reuse of entries freed by collapses of heights 1 to 3
    $display("  reuse of freed entries at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) begin
      for (int c2 = 0; c2 < 4; c2++) begin
        for (int c3 = 0; c3 < 4; c3++) plan_fill(s, 90, 3, c2, c3, 0, 63);
      end
      send(s, fail_at(91, 2, 1, 3, 45));
      send(s, fail_at(91, 2, 1, 0, 0));
      send(s, fail_at(92, 0, 0, 0, 63));
    end
    check_all_dumps();

    // lone fail, lone DUMP and BIST start after idle
    $display("  lone fail, lone DUMP, BIST after idle at %0.0f ns", $realtime);
    wait_cycles(300);
    send(2, fail_at(93, 1, 1, 1, 1));
    wait_cycles(300);
    send(2, site_command(2));
    wait_streams();
    wait_upload(2000);
    send(3, site_command(1));
    wait_streams();
    wait_cycles(900);
    bist_request(4'h8);
    bist_wait("lone BIST start");

    // each site finishing its last fail with a DUMP right behind it,
    // gaps 0 to 15, then the same with a collapsing last fail
    $display("  DUMP right behind a site's last fail at %0.0f ns", $realtime);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(200);
      for (int s = 0; s < 4; s++) begin
        send(s, fail_at(94, 0, 0, 0, 4 * round + s));
        pause(s, 4 * round + s);
        send(s, site_command(2));
      end
      wait_streams();
      wait_upload(4000);
    end
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) plan_fill(s, 95, 0, 0, round, 0, 62);
      wait_streams();
      wait_cycles(200);
      for (int s = 0; s < 4; s++) begin
        send(s, fail_at(95, 0, 0, round, 63));
        pause(s, 4 * round + s);
        send(s, site_command(2));
      end
      wait_streams();
      wait_upload(4000);
    end

    // maps whose last region is 511, dumped to a slow host: the walker
    // reaches the counter records while the last map record still waits,
    // or has just been sent, as the number of records in region 511 varies
    $display("  DUMP ending at region 511 under back-pressure at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) begin
      send(s, site_command(1));
      for (int r = 500; r < 511; r++) send(s, fail_at(r, r & 3, s, 1, r & 63));
    end
    host_stall_period = 40;
    host_stall_length = 36;
    for (int leaves = 1; leaves <= 4; leaves++) begin
      for (int s = 0; s < 4; s++) send(s, fail_at(511, 2, 1, leaves - 1, 9 + s));
      check_all_dumps();
    end
    host_stall_period = 0;

    // commands back to back
    $display("  commands back to back at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) begin
      send(s, site_command(2));
      send(s, site_command(2));
      send(s, site_command(1));
      send(s, site_command(2));
      send(s, fail_at(96, 0, 0, 0, 0));
      send(s, site_command(1));
      send(s, site_command(1));
      send(s, fail_at(97, 0, 0, 0, 0));
    end
    wait_streams();
    check_all_dumps();
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  task automatic check_bypass(logic [3:0] instruction);
    logic [3:0]  captured;
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = 64'h0000_00A5_3C96_F00D;
    tap_ir(instruction, captured);
    check_ir_capture(captured, $sformatf("IR %b", instruction));
    tap_dr(40, pattern, value);
    if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0]) begin
      check_fail($sformatf("IR %b: bypass path gave %010h for %010h", instruction, value[39:0], pattern[39:0]));
    end
  endtask

  task automatic trst_pulse_then_shift_ir(real phase);
    logic [3:0]  captured;
    logic [63:0] value;
    @(negedge tck);
    #(phase);
    trst_n = 1'b0;
    tms    = 1'b1;
    #120;
    trst_n = 1'b1;
    tms    = 1'b0;
    @(posedge tck);
    tap_ir(IR_BYPASS, captured);
    check_ir_capture(captured, "Shift-IR right after TAP reset");
    tap_dr(8, 64'h5A, value);
    if (value[7:0] !== 8'hB4) check_fail($sformatf("BYPASS after TAP reset gave %02h", value[7:0]));
  endtask

  // TAP reset delay_ns after the falling edge of TCK in Update-DR of a BIST
  // start on idle, cleared sites: the request is dropped and the status
  // stays, or the run is whole on exactly the selected sites. The status is
  // read until not busy, and still holds at the next attempt.
  logic [13:0] tap_reset_status;
  int          tap_reset_runs;

  task automatic bist_start_through_tap_reset(logic [3:0] sites, real delay_ns);
    logic [13:0] status_before;
    logic [13:0] status;
    logic [13:0] whole_run;
    logic [3:0]  captured;
    logic [63:0] value;
    longint      start;

    bist_status(status_before);
    if (status_before !== tap_reset_status) begin
      check_fail($sformatf("BIST_STATUS %s after a TAP reset, changed later to %s", status_text(tap_reset_status),
                           status_text(status_before)));
    end
    tap_ir(IR_BIST_CTRL, captured);
    check_ir_capture(captured, "BIST_CTRL");
    tap_dr(5, {59'd0, 1'b1, sites}, value, 1'b1);
    tms = 1'b0;
    #(delay_ns);
    trst_n = 1'b0;
    tms    = 1'b1;
    #150;
    trst_n = 1'b1;

    start = clk_edges;
    tap_reset_by_tms();
    wait_cycles(300);
    bist_status(status);
    tap_reset_runs += (status[0] || status !== status_before);
    while (status[0] && clk_edges - start < 7000) begin
      wait_cycles(300);
      bist_status(status);
    end
    whole_run = {sites, 4'd0, sites, 1'b1, 1'b0};
    tap_reset_status = status;
    if (status !== status_before && status !== whole_run) begin
      check_fail($sformatf("BIST start %b, TAP reset %0.1f ns after Update-DR: BIST_STATUS %s, before %s", sites,
                           delay_ns, status_text(status), status_text(status_before)));

      // a whole run on site 0, so that the next attempt starts from a known status
      bist_request(4'h1);
      bist_wait("BIST run after a failed attempt");
      bist_status(tap_reset_status);
    end
  endtask

  task automatic sweep_bist_start_tap_reset(logic [3:0] sites);
    tap_reset_runs = 0;
    for (int k = 0; k <= 15; k++) bist_start_through_tap_reset(sites, 2.0 * k);
    $display("  BIST start %b with TAP resets 0 to 30 ns after Update-DR: %0d runs, %0d dropped", sites,
             tap_reset_runs, 16 - tap_reset_runs);
  endtask

  task automatic test_tap();
    logic [3:0]  captured;
    logic [63:0] value;
    logic [13:0] status;

    // IDCODE is the reset instruction
    tap_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) check_fail($sformatf("IDCODE after reset %08h", value[31:0]));
    tap_dr(64, 64'hFFFF_FFFF_0000_0000, value);
    if (value[31:0] !== IDCODE_VALUE || value[63:32] !== 32'h0000_0000) begin
      check_fail($sformatf("IDCODE register shift gave %016h", value));
    end

    read_idcode("IDCODE by instruction");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b0101);
    check_bypass(4'b1010);
    check_bypass(4'b0111);

    // Test-Logic-Reset by TMS restores IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) check_fail($sformatf("IDCODE after TMS reset %08h", value[31:0]));

    // Shift-IR from the first edge after trst_n rises, several phases
    for (int k = 0; k < 4; k++) trst_pulse_then_shift_ir(3.0 + 7.0 * k);
    @(negedge tck);
    #11;
    trst_n = 1'b0;
    tms    = 1'b1;
    #120;
    trst_n = 1'b1;
    tms    = 1'b0;
    @(posedge tck);
    tap_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) check_fail($sformatf("IDCODE right after TAP reset %08h", value[31:0]));

    // status reads zero, and BIST_CTRL without start requests nothing
    bist_status(status);
    if (status !== 14'd0) check_fail($sformatf("BIST_STATUS after reset %s", status_text(status)));
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(5, 64'h0F, value);
    wait_cycles(200);
    bist_status(status);
    if (status !== 14'd0) check_fail($sformatf("BIST_STATUS after BIST_CTRL without start %s", status_text(status)));

    // TAP traffic leaves capture alone
    for (int s = 0; s < 4; s++) random_fails(s, 100, 0, 4);
    fork
      read_idcode("IDCODE during traffic");
      wait_streams();
    join
    check_all_dumps();

    // TAP reset right after a BIST start, from a run on site 0
    $display("  TAP reset after a BIST start at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) send(s, site_command(1));
    wait_streams();
    wait_cycles(700);
    bist_request(4'h1);
    bist_wait("BIST ahead of the TAP resets");
    bist_status(tap_reset_status);
    sweep_bist_start_tap_reset(4'b0100);
    sweep_bist_start_tap_reset(4'b0110);

    // no run starts late
    wait_cycles(7000);
    bist_status(status);
    if (status !== tap_reset_status) begin
      check_fail($sformatf("BIST_STATUS %s after a TAP reset, changed later to %s", status_text(tap_reset_status),
                           status_text(status)));
    end
    check_all_dumps();
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  // Words offered to a site under BIST wait at the pins until its run and
  // the CLEAR after it have ended, and the first that waited is then taken
  // at an exact edge after the request (interface datasheet, section 6.2).
  // That edge holds for a site whose clock was stopped at the request, as
  // every site here is, so a root gate left open shows as one cycle early.
  localparam int MARK_BIST          = 240;
  localparam int BIST_WAIT_WORDS    = 8;
  localparam int BIST_RESUME_CYCLES = 5646;

  // The request crosses from tck to clk. With routed delays the clk edge
  // that first sees it can lie one before or after the edge that follows
  // the request at the pins, so the timed runs allow that cycle either way
  // (+bist_resume_tolerance=1). Zero-delay runs hold the exact count.
  int bist_resume_tolerance = 0;
  initial if (!$value$plusargs("bist_resume_tolerance=%d", bist_resume_tolerance)) bist_resume_tolerance = 0;

  task automatic bist_wait_words(logic [3:0] sites);
    for (int s = 0; s < 4; s++) begin
      if (!sites[s]) continue;
      for (int i = 0; i < BIST_WAIT_WORDS; i++) begin
        mark_edge.delete(MARK_BIST + 16 * s + i);
        send(s, fail_at(4, s, 0, 0, i), MARK_BIST + 16 * s + i);
      end
    end
  endtask

  // request_edge is the first rising edge of clk after the request's falling
  // edge of tck, which never meet
  task automatic bist_resume_check(logic [3:0] sites, longint request_edge, string where);
    longint resume;
    for (int s = 0; s < 4; s++) begin
      if (!sites[s]) continue;
      resume = -1;
      for (int i = BIST_WAIT_WORDS - 1; i >= 0; i--) begin
        if (mark_edge[MARK_BIST + 16 * s + i] - request_edge > BIST_RESUME_CYCLES / 2) begin
          resume = mark_edge[MARK_BIST + 16 * s + i] - request_edge;
        end
      end
      if (resume < BIST_RESUME_CYCLES - bist_resume_tolerance || resume > BIST_RESUME_CYCLES + bist_resume_tolerance) begin
        check_fail($sformatf("%s: stream %0d resumed %0d cycles after the BIST request, expected %0d", where, s,
                             resume, BIST_RESUME_CYCLES));
      end
    end
  endtask

  // The test program's order: scan, a core reset alone under which test_mode
  // falls, BIST on every site, then a functional pattern. The upload and TAP
  // domains keep their state through test mode, and the TAP is parked.
  task automatic leave_test_mode_under_core_reset();
    $display("  test mode left under the core reset alone at %0.0f ns", $realtime);
    for (int s = 0; s < 4; s++) random_fails(s, 200, 16 * s, 8);
    check_all_dumps();
    wait_upload_quiet(50);

    // Entry
    enter_test_clocking();
    test_step(1);
    rst_n = 1'b0;
    test_step(TEST_STEP_CYCLES);
    test_mode = 1'b1;
    test_step(TEST_STEP_CYCLES);
    rst_n = 1'b1;

    test_mode_inputs(1'b1);

    // Exit under rst_n alone
    test_step(1);
    scan_in = 8'd0;
    tdi     = 1'b0;
    rst_n   = 1'b0;
    test_step(TEST_STEP_CYCLES);
    test_mode = 1'b0;
    test_step(TEST_STEP_CYCLES);
    rst_n = 1'b1;
    leave_test_clocking();
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);

    wait_ready();
    bist_request(4'hF);
    bist_wait("BIST after test mode");
    for (int s = 0; s < 4; s++) random_fails(s, 200, 8 * s, 8);
    check_all_dumps();
  endtask

  // Site 0 passes a run, takes a fail and refuses the next run, which ends
  // within a few cycles. TCK is held low for hold_cycles of clk from the
  // falling edge in Update-DR of the second request, and the status must
  // still give the refusal.
  localparam int TCK_HOLDS = 3;
  localparam int TCK_HOLD_CYCLES [TCK_HOLDS] = '{200, 4200, 8200};

  task automatic bist_refusal_after_pass(int hold_cycles, string where);
    send(0, site_command(1));
    wait_streams();
    wait_cycles(700);
    bist_request(4'h1);
    bist_wait({where, ", run ahead"});
    send(0, fail_at(6, 0, 0, 0, 1));
    wait_streams();
    wait_cycles(50);
    bist_request(4'h1, hold_cycles > 0);
    if (hold_cycles > 0) begin
      tck_running = 1'b0;
      wait_cycles(hold_cycles);
      tck_running = 1'b1;
      tms = 1'b0;
      @(posedge tck);
    end
    bist_wait(where);
  endtask

  task automatic test_bist();
    logic [13:0] status;
    logic [3:0]  captured;
    logic [63:0] value;
    longint      request_edge;

    bist_status(status);
    if (status !== 14'd0) check_fail($sformatf("BIST_STATUS after reset %s", status_text(status)));

    // every site passes; a second request during the run is ignored
    // during a run, pass, refused and selected still show the last finished
    // run, and none has finished since reset
    bist_request(4'hF);
    request_edge = tap_update_edge + 1;
    wait_cycles(200);
    bist_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[13:2] !== 12'd0) begin
      check_fail($sformatf("BIST_STATUS during run %s", status_text(status)));
    end
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(5, 64'h11, value);

    // a fail offered during the run is taken after the run's CLEAR
    wait_cycles(1000);
    send(0, fail_at(3, 1, 2, 3, 4));
    bist_wait_words(4'hF);
    bist_wait("BIST on every site");
    wait_streams();
    bist_resume_check(4'hF, request_edge, "BIST on every site");

    // sites with fails refuse, the others run; an unselected site keeps its map
    random_fails(1, 40, 0, 4);
    random_fails(2, 40, 0, 4);
    random_fails(3, 40, 0, 4);
    send(0, site_command(1));
    wait_streams();
    wait_cycles(800);
    bist_request(4'h7);
    request_edge = tap_update_edge + 1;
    wait_cycles(100);
    bist_wait_words(4'h1);
    bist_wait("BIST with refusals");
    wait_streams();
    bist_resume_check(4'h1, request_edge, "BIST with refusals");

    // a CLEARed site accepts again
    send(2, site_command(1));
    wait_streams();
    wait_cycles(800);
    bist_request(4'h4);
    request_edge = tap_update_edge + 1;
    wait_cycles(100);
    bist_wait_words(4'h4);
    bist_wait("BIST after CLEAR");
    wait_streams();
    bist_resume_check(4'h4, request_edge, "BIST after CLEAR");
    check_all_dumps();

    // a refusal behind a pass, with TCK held low or at 2 MHz
    $display("  BIST refusal with TCK stopped or slow at %0.0f ns", $realtime);
    for (int k = 0; k < TCK_HOLDS; k++) begin
      bist_refusal_after_pass(TCK_HOLD_CYCLES[k], $sformatf("BIST refusal, TCK held %0d cycles", TCK_HOLD_CYCLES[k]));
    end
    set_tck_period(500.0);
    bist_refusal_after_pass(0, "BIST refusal, TCK at 2 MHz");
    bist_refusal_after_pass(4200, "BIST refusal, TCK at 2 MHz held 4200 cycles");
    set_tck_period(40.0);
    check_all_dumps();

    leave_test_mode_under_core_reset();
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic config_fails(logic [3:0] streams, int region);
    for (int s = 0; s < 4; s++) if (streams[s]) send(s, fail_at(region, s, 0, 0, region % 64));
  endtask

  task automatic test_config();
    logic [31:0] words [4];

    // SITE_ENABLE resets to every site enabled
    config_fails(4'hF, 9);
    wait_streams();

    // SITE_ENABLE: disabled sites discard fails, and still take site words
    send(2, top_write(0, 24'hFFFF_F5));
    wait_streams();
    wait_cycles(8);
    config_fails(4'hF, 10);
    wait_streams();
    send(1, site_command(2));
    wait_streams();
    wait_upload();

    // fails at the edge of a SITE_ENABLE write are judged by the old value
    words[0] = top_write(0, 0);
    words[1] = fail_at(11, 1, 0, 0, 1);
    words[2] = fail_at(11, 2, 0, 0, 2);
    words[3] = fail_at(11, 3, 0, 0, 3);
    send_same_edge(words, 4'hF, 300);
    wait_cycles(8);
    config_fails(4'hF, 12);
    wait_streams();
    wait_cycles(8);

    // writes on several streams at one edge: stream 3 last
    words[0] = top_write(0, 3);
    words[1] = top_write(0, 6);
    words[2] = top_write(5, 0);
    words[3] = top_write(0, 12);
    send_same_edge(words, 4'hF, 310);
    wait_cycles(8);
    config_fails(4'hF, 13);
    wait_streams();
    wait_cycles(8);
    words[0] = top_write(0, 15);
    words[1] = top_write(0, 1);
    words[2] = top_write(0, 15);
    words[3] = top_write(2, 0);
    send_same_edge(words, 4'hF, 320);
    wait_cycles(8);
    config_fails(4'hF, 14);
    check_all_dumps();

    // BROADCAST among fails at the same edge and at the next edge
    words[0] = fail_at(15, 0, 1, 0, 5);
    words[1] = top_write(1, 24'h000106);
    words[2] = fail_at(15, 0, 1, 0, 6);
    words[3] = fail_at(15, 0, 1, 0, 7);
    push_same_edge(words, 4'hF, 330);
    config_fails(4'hF, 16);
    wait_streams();
    check_same_edge(4'hF, 330);
    wait_upload();

    // a fail at the fourth edge after a SITE_ENABLE write is judged by it
    words[0] = top_write(0, 4'hD);
    words[1] = fail_at(21, 0, 0, 0, 1);
    words[2] = fail_at(21, 0, 0, 0, 2);
    push_same_edge(words, 4'h7, 350);
    pause(1, 3);
    send(1, fail_at(21, 0, 0, 0, 3), 361);
    pause(2, 3);
    send(2, fail_at(21, 0, 0, 0, 4), 362);
    wait_streams();
    check_same_edge(4'h7, 350);
    if (mark_edge[361] != mark_edge[350] + 4 || mark_edge[362] != mark_edge[350] + 4) begin
      plan_fail("fails meant for the fourth edge after SITE_ENABLE were taken at another edge");
    end
    send(0, top_write(0, 4'hF));
    wait_streams();
    wait_cycles(8);

    // BROADCAST on two streams at one edge: DUMP then CLEAR on every site
    words[0] = fail_at(17, 1, 1, 0, 5);
    words[1] = top_write(1, 2);
    words[2] = top_write(1, 1);
    words[3] = fail_at(17, 1, 1, 0, 7);
    send_same_edge(words, 4'hF, 340);
    wait_streams();
    wait_upload();
    config_fails(4'hF, 18);

    // writes that have no effect
    for (int s = 0; s < 4; s++) begin
      send(s, site_command(0));
      send(s, site_command(3));
      send(s, site_command(24'h000101));
      send(s, site_command(24'h000102));
      send(s, {1'b1, 1'b0, 6'h01, 24'd1});
      send(s, {1'b1, 1'b0, 6'h3F, 24'd2});
      send(s, top_write(6'h3F, 0));
      send(s, top_write(1, 24'h000103));
      send(s, top_write(1, 24'h000100));
      config_fails(4'h1 << s, 19);
    end
    wait_streams();
    wait_upload();
    check_all_dumps();

    // BROADCAST DUMP from a stream whose site is disabled
    send(0, top_write(0, 4'h6));
    wait_streams();
    wait_cycles(8);
    config_fails(4'hF, 20);
    send(3, top_write(1, 2));
    wait_streams();
    wait_upload();
    send(3, top_write(0, 4'hF));
    wait_streams();
    wait_cycles(8);
    check_all_dumps();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  // Per mille: DUMP 3, CLEAR 1 (none after round 2), other site words 10,
  // BROADCAST 3 (CLEAR one in ten, none after round 2), other top words 5, idle 60, a leaf-by-leaf fill 400, fails into what that fill
  // has covered 50, fails over the whole site from 0 to 400 as the rounds
  // go on, dense random fails otherwise
  task automatic random_stream(int s, int items, int round, int region);
    int          pick;
    int          hot_bit;
    int          spray;
    int          covered;
    logic [31:0] word;
    hot_bit = 0;
    spray   = 533 + 100 * round;
    for (int i = 0; i < items; i++) begin
      pick = random_below(1000);
      if (pick < 3) begin
        send(s, site_command(2));
      end else if (pick < 5) begin
        send(s, site_command(round < 3 ? 1 : 0));
      end else if (pick < 15) begin
        send(s, {1'b1, 1'b0, 6'(random_below(4)), 24'(3 + random_below(1 << 20))});
      end else if (pick < 18) begin
        send(s, top_write(1, (random_below(10) == 0 && round < 3) ? 1 : (random_below(3) == 0) ? 3 * random_below(2) : 2));
      end else if (pick < 23) begin
        send(s, top_write(2 + random_below(62), random_below(1 << 24)));
      end else if (pick < 83) begin
        pause(s, 1 + random_below(12));
      end else if (pick < 483) begin
        send(s, fail_at(region, 0, hot_bit >> 8, (hot_bit >> 6) & 3, hot_bit & 63));
        hot_bit = (hot_bit + 1) % 1024;
      end else if (pick < 533) begin
        covered = random_below(hot_bit + 1);
        send(s, fail_at(region, 0, covered >> 8, (covered >> 6) & 3, covered & 63));
      end else if (pick < spray) begin
        word = fail_at(random_below(512), random_below(4), random_below(4), random_below(4), random_below(64));
        word[30:21] = random_below(1024);
        send(s, word);
      end else begin
        word = fail_at(random_below(6), random_below(2), random_below(4), random_below(4), random_below(64));
        word[30:21] = random_below(1024);
        send(s, word);
      end
    end
  endtask

  task automatic test_random();
    int          seed;
    logic [31:0] words [4];
    int          writer;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    repeat (4) void'(random_below(2));
    $display("  seed %0d", seed);

    for (int round = 0; round < 5; round++) begin
      host_ready_percent = (round % 3 == 0) ? 100 : (round % 3 == 1) ? 70 : 40;
      host_stall_period  = (round == 4) ? 900 : 0;
      host_stall_length  = 500;
      for (int s = 0; s < 4; s++) random_stream(s, 300, round, 30 + round);
      wait_streams();

      // SITE_ENABLE from one stream, with fails at the same edge on the others
      writer = random_below(4);
      for (int s = 0; s < 4; s++) begin
        words[s] = fail_at(40 + round, s, 0, 0, random_below(64));
      end
      words[writer] = top_write(0, (round == 4 || random_below(3) > 0) ? 4'hF : 4'(random_below(16)));
      send_same_edge(words, 4'hF, 400 + 10 * round);
      wait_cycles(6);
    end
    host_ready_percent = 100;
    host_stall_period  = 0;
    wait_streams();
    wait_cycles(300);
    wait_upload(200000);
    check_all_dumps();
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload":     watchdog_us = 400.0;
      "idle":         watchdog_us = 150.0;
      "single_site":  watchdog_us = 200.0;
      "resets":       watchdog_us = 1500.0;
      "reset_sweep":  watchdog_us = 2500.0;
      "overflow":     watchdog_us = 1500.0;
      "collapse":     watchdog_us = 1000.0;
      "commands":     watchdog_us = 1500.0;
      "tap":          watchdog_us = 3000.0;
      "reset_edge":   watchdog_us = 150.0;
      "upload_reset": watchdog_us = 150.0;
      "bist":         watchdog_us = 2000.0;
      "random":       watchdog_us = 2000.0;
      "config":       watchdog_us = 300.0;
      default:        watchdog_us = 10.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        check_fail($sformatf("watchdog: test still running after %0.0f us", watchdog_us));
        finish_bench();
      end
    join_none
    #0.01;
    $display("test %s, core clock %0.2f ns", test_name, clk_period);
    reset_all();
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "single_site":  test_single_site();
      "resets":       test_resets();
      "reset_sweep":  test_reset_sweep();
      "overflow":     test_overflow();
      "collapse":     test_collapse();
      "commands":     test_commands();
      "tap":          test_tap();
      "reset_edge":   reset_on_offered_edges();
      "upload_reset": test_upload_reset();
      "bist":         test_bist();
      "random":       test_random();
      "config":       test_config();
      default:        check_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    if (records_pending() > 0) check_fail($sformatf("%0d expected records never sent", records_pending()));
    finish_bench();
  end

endmodule
