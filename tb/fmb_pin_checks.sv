// ============================================================================
// fmb_pin_checks.sv : bench checks on bank, clock gate and partition pins
// ============================================================================

`timescale 1ns/1ps

// The sign-off bench may not reach inside the design, so only the project's
// own pin check reads this file. The probes are bound by module name to the
// bank macro, the clock gate cell and the site partition, and each takes its
// site and bank from its instance path, which holds "site<s>" and "bank<b>"
// in the RTL and in the netlists.

package fmb_pin_pkg;

  // --------------------------------------------------------------------------
  // Figures of the interface datasheet, sections 6.2 and 7
  // --------------------------------------------------------------------------

  localparam int QUIET_EDGES    = 9;
  localparam int BIST_CYCLES    = 5639;
  localparam int BIST_ENTER     = 2;
  localparam int MARCH_ACCESSES = 5120;
  localparam int BIST_LEAVE     = 2;
  localparam int CLEAR_GAP      = 2;
  localparam int CLEAR_WRITES   = 512;

  // Bench windows, in core cycles or edges
  localparam int ENGINE_TAIL    = 2;
  localparam int IDLE_CYCLES    = 200;
  localparam int WAKE_CYCLES    = 24;
  localparam int RESET_EDGES    = 3;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  bit     armed         = 1'b0;
  real    period_ns     = 8.70;
  real    rise_ns       = 0.0;
  real    reset_fall_ns = -1.0;

  // --------------------------------------------------------------------------
  // Probe state, by site and bank
  // --------------------------------------------------------------------------

  bit     bank_seen      [4][4] = '{default: '{default: 0}};
  longint bank_edges     [4][4] = '{default: '{default: 0}};
  bit     bank_enabled   [4][4] = '{default: '{default: 0}};
  bit     bank_selected  [4][4] = '{default: '{default: 0}};
  longint bist_high_edge [4][4] = '{default: '{default: -100}};
  bit     edge_enabled   [4][4] = '{default: '{default: 0}};

  bit     port_seen      [4] = '{default: 0};
  int     quiet_edges    [4] = '{default: 0};
  bit     port_active    [4] = '{default: 0};
  longint bist_runs      [4] = '{default: 0};

  bit     engine_seen    [4] = '{default: 0};
  longint engine_edges   [4] = '{default: 0};

  int     pin_errors = 0;
  int     pin_counts [string];

  function automatic int digit_after(string path, string key);
    int found;
    found = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]}) begin
        found = path[i + key.len()] - "0";
      end
    end
    return found;
  endfunction

  function automatic bit holds(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reports through $error, at most three times for messages that differ
  // only in their figures
  function automatic void pin_fail(string message);
    string shape;
    shape = "";
    foreach (message[i]) if (!(message[i] inside {["0":"9"]})) shape = {shape, string'(message[i])};
    pin_errors++;
    if (!pin_counts.exists(shape)) pin_counts[shape] = 0;
    pin_counts[shape]++;
    if (pin_counts[shape] <= 3) $error("PIN CHECK %0.3f ns: %s", $realtime, message);
  endfunction

endpackage

// ============================================================================
// Bank macro pins
// ============================================================================

module fmb_bank_pins (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire        A_REN,
  input wire [8:0]  A_ADDR,
  input wire [63:0] A_DIN,
  input wire [63:0] A_BM,
  input wire        A_BIST_EN,
  input wire        A_BIST_MEN,
  input wire        A_BIST_WEN,
  input wire        A_BIST_REN,
  input wire [8:0]  A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN,
  input wire [63:0] A_BIST_BM
);

  import fmb_pin_pkg::*;

  int     site = 0;
  int     bank = 0;
  string  name;

  initial begin
    site = digit_after($sformatf("%m"), "site");
    bank = digit_after($sformatf("%m"), "bank");
    if (site < 0 || bank < 0) begin
      $error("PIN CHECK: no site or bank in the path %m");
      site = 0;
      bank = 0;
    end
    name = $sformatf("site %0d bank %0d", site, bank);
    bank_seen[site][bank] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Inputs change only at rising clock edges
  // --------------------------------------------------------------------------

  real rise_time    = -1.0;
  real last_rise    = -1.0;
  real first_change = -1.0;
  real last_change  = -1.0;

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM or A_BIST_EN or A_BIST_MEN or
           A_BIST_WEN or A_BIST_REN or A_BIST_ADDR or A_BIST_DIN or A_BIST_BM) begin
    if (first_change < 0.0) first_change = $realtime;
    last_change = $realtime;
  end

  // Judged half a cycle later, once every change of the edge has been seen
  always @(negedge A_CLK) begin
    if (armed && first_change >= 0.0) begin
      if ((first_change != rise_time && first_change != reset_fall_ns) ||
          (last_change != rise_time && last_change != reset_fall_ns)) begin
        pin_fail($sformatf("%s: inputs changed at %0.3f ns, away from the rising clock edge at %0.3f ns",
                           name, first_change != rise_time ? first_change : last_change, rise_time));
      end
    end
    first_change = -1.0;
  end

  always @(A_MEN or A_BIST_MEN) bank_enabled[site][bank] = A_MEN | A_BIST_MEN;
  always @(A_BIST_EN) bank_selected[site][bank] = A_BIST_EN;

  // --------------------------------------------------------------------------
  // Enables, A_BIST_EN and the March C- sequence, at each clock edge
  // --------------------------------------------------------------------------

  localparam int NO_RUN   = 0;
  localparam int ENTERING = 1;
  localparam int MARCHING = 2;
  localparam int LEAVING  = 3;
  localparam int SWITCHED = 4;
  localparam int CLEARING = 5;

  longint     edges       = 0;
  bit         any_before  = 1'b0;
  bit         select_one  = 1'b0;
  bit         select_two  = 1'b0;
  int         phase       = NO_RUN;
  longint     phase_edge  = 0;
  int         element     = 0;
  int         address     = 0;
  bit         second      = 1'b0;
  int         accesses    = 0;
  int         clears      = 0;
  bit [511:0] visited;

  function automatic bit element_down(int e);
    return e == 3 || e == 4;
  endfunction

  // Value written by element e, and the value its reads expect
  function automatic bit element_write(int e);
    return e == 1 || e == 3;
  endfunction

  task automatic march_access();
    bit write_now;
    bit value;
    write_now = (element == 0) || ((element != 5) && second);
    value     = element_write(element);
    if (A_BIST_WEN !== write_now || A_BIST_REN !== !write_now) begin
      pin_fail($sformatf("%s: March C- element %0d address %0d expects a %s", name, element, address,
                         write_now ? "write" : "read"));
    end
    if (A_BIST_BM !== {64{1'b1}}) pin_fail($sformatf("%s: BIST mask %016h", name, A_BIST_BM));
    if (write_now && A_BIST_DIN !== {64{value}}) begin
      pin_fail($sformatf("%s: March C- element %0d writes %016h", name, element, A_BIST_DIN));
    end

    // Elements 0 and 5 may take the addresses in any order
    if (element == 0 || element == 5) begin
      if (visited[A_BIST_ADDR]) pin_fail($sformatf("%s: element %0d visits address %0d twice", name, element, A_BIST_ADDR));
      visited[A_BIST_ADDR] = 1'b1;
    end else if (A_BIST_ADDR !== 9'(address)) begin
      pin_fail($sformatf("%s: element %0d at address %0d, expected %0d", name, element, A_BIST_ADDR, address));
    end

    accesses++;
    if (element != 0 && element != 5 && !second) begin
      second = 1'b1;
    end else begin
      second  = 1'b0;
      address = element_down(element) ? address - 1 : address + 1;
      if (address < 0 || address > 511) begin
        element++;
        visited = '0;
        address = element_down(element) ? 511 : 0;
      end
    end
  endtask

  always @(posedge A_CLK) begin : edge_checks
    bit select;
    bit functional;
    bit test_port;
    bit any_now;
    bit reset_between;

    reset_between = reset_fall_ns >= last_rise;
    last_rise     = rise_time;
    rise_time     = $realtime;
    edges++;

    select     = A_BIST_EN;
    functional = A_MEN;
    test_port  = A_BIST_MEN;
    any_now    = functional | test_port;

    bank_edges[site][bank]   = edges;
    edge_enabled[site][bank] = any_now;
    if (select) bist_high_edge[site][bank] = edges;

    if (armed) begin
      // An enabled bank reads or writes, through the port that A_BIST_EN selects
      if (functional && (select || (A_WEN ^ A_REN) !== 1'b1)) begin
        pin_fail($sformatf("%s: A_MEN high with A_WEN %b, A_REN %b, A_BIST_EN %b", name, A_WEN, A_REN, select));
      end
      if (test_port && (!select || (A_BIST_WEN ^ A_BIST_REN) !== 1'b1)) begin
        pin_fail($sformatf("%s: A_BIST_MEN high with A_BIST_WEN %b, A_BIST_REN %b, A_BIST_EN %b", name,
                           A_BIST_WEN, A_BIST_REN, select));
      end

      // A_BIST_EN changes with both enables low before, at and after the change
      if (!reset_between && select != select_one && (any_now || any_before)) begin
        pin_fail($sformatf("%s: A_BIST_EN changed next to an enabled cycle", name));
      end
      if (!reset_between && select_one != select_two && any_now) begin
        pin_fail($sformatf("%s: bank enabled in the cycle after an A_BIST_EN change", name));
      end
    end

    // Sequence of a BIST run, abandoned at a core reset
    if (reset_between || !armed) phase = NO_RUN;
    case (phase)
      NO_RUN : begin
        if (select && !select_one && !reset_between) begin
          phase      = ENTERING;
          phase_edge = edges;
        end
      end
      ENTERING : begin
        if (!select) begin
          pin_fail($sformatf("%s: A_BIST_EN fell before the first BIST access", name));
          phase = NO_RUN;
        end else if (test_port) begin
          if (edges - phase_edge != BIST_ENTER) begin
            pin_fail($sformatf("%s: first BIST access %0d cycles after A_BIST_EN rose, expected %0d", name,
                               edges - phase_edge, BIST_ENTER));
          end
          phase    = MARCHING;
          element  = 0;
          address  = 0;
          second   = 1'b0;
          accesses = 0;
          visited  = '0;
          march_access();
        end
      end
      MARCHING : begin
        if (test_port && element < 6) begin
          march_access();
        end else begin
          if (accesses != MARCH_ACCESSES || test_port) begin
            pin_fail($sformatf("%s: March C- ended after %0d accesses, expected %0d", name, accesses,
                               MARCH_ACCESSES));
          end
          phase      = LEAVING;
          phase_edge = edges - 1;
        end
      end
      default : ;
    endcase
    if (phase == LEAVING && !select) begin
      if (edges - phase_edge != BIST_LEAVE) begin
        pin_fail($sformatf("%s: A_BIST_EN fell %0d cycles after the last BIST access, expected %0d", name,
                           edges - phase_edge, BIST_LEAVE));
      end
      phase      = SWITCHED;
      phase_edge = edges;
    end else if (phase == SWITCHED && functional) begin
      if (edges - phase_edge != CLEAR_GAP || A_WEN !== 1'b1) begin
        pin_fail($sformatf("%s: CLEAR after BIST starts %0d cycles after A_BIST_EN fell, expected %0d", name,
                           edges - phase_edge, CLEAR_GAP));
      end
      phase  = CLEARING;
      clears = 0;
    end
    if (phase == CLEARING) begin
      if (functional && A_WEN === 1'b1 && A_ADDR === 9'(clears)) begin
        clears++;
      end else begin
        if (clears != CLEAR_WRITES) begin
          pin_fail($sformatf("%s: CLEAR after BIST made %0d writes in address order, expected %0d", name,
                             clears, CLEAR_WRITES));
        end
        phase = NO_RUN;
      end
    end

    any_before = any_now;
    select_two = select_one;
    select_one = select;
  end

endmodule

// ============================================================================
// Clock gate cells
// ============================================================================

module fmb_gate_pins (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);

  import fmb_pin_pkg::*;

  int site   = -1;
  bit engine = 1'b0;

  // Only the BIST engine's gate is judged here. A site's own gate is judged
  // by its clock at the banks.
  initial begin
    engine = holds($sformatf("%m"), "mbist_gate");
    site   = digit_after($sformatf("%m"), "site");
    if (engine && site < 0) begin
      $error("PIN CHECK: no site in the path %m");
      engine = 1'b0;
    end
    if (engine) engine_seen[site] = 1'b1;
  end

  // The free clock's last rise is published by the bench in the same time
  // step, before or after this edge, so either offset is in phase.
  always @(posedge GCLK) begin : engine_edge
    real offset;
    if (engine) begin
      engine_edges[site]++;
      offset = $realtime - rise_ns;
      if (armed && !(offset < 0.001 && offset > -0.001) && !(offset - period_ns < 0.001 && offset - period_ns > -0.001)) begin
        pin_fail($sformatf("site %0d: BIST engine clock rose %0.3f ns after the core clock edge", site, offset));
      end
    end
  end

endmodule

// ============================================================================
// Site partition ports
// ============================================================================

module fmb_site_pins (
  input wire clk,
  input wire rst_n,
  input wire in_valid,
  input wire busy,
  input wire bist_req,
  input wire bist_done,
  input wire bist_refused
);

  import fmb_pin_pkg::*;

  int     site         = 0;
  longint edges        = 0;
  int     quiet        = 0;
  bit     run_open     = 1'b0;
  longint request_edge = 0;
  bit     request_seen = 1'b0;
  bit     done_seen    = 1'b0;

  initial begin
    site = digit_after($sformatf("%m"), "site");
    if (site < 0) begin
      $error("PIN CHECK: no site in the path %m");
      site = 0;
    end
    port_seen[site] = 1'b1;
  end

  always @(posedge clk) begin : port_edge
    bit active;
    edges++;
    active = rst_n !== 1'b1 || busy !== 1'b0 || in_valid !== 1'b0 || bist_req !== 1'b0;
    quiet  = active ? 0 : quiet + 1;
    quiet_edges[site] = quiet;
    port_active[site] = active;

    // Request seen to bist_done, for every run that is not refused
    if (rst_n !== 1'b1 || !armed) begin
      run_open = 1'b0;
    end else begin
      if (bist_req && !request_seen) begin
        run_open     = 1'b1;
        request_edge = edges;
      end
      if (bist_done && !done_seen && run_open) begin
        if (!bist_refused) begin
          bist_runs[site]++;
          $display("  site %0d: BIST run took %0d cycles from request to bist_done", site, edges - request_edge);
          if (edges - request_edge != BIST_CYCLES) begin
            pin_fail($sformatf("site %0d: BIST run took %0d cycles from request to bist_done, expected %0d",
                               site, edges - request_edge, BIST_CYCLES));
          end
        end
        run_open = 1'b0;
      end
    end
    request_seen = bist_req === 1'b1;
    done_seen    = bist_done === 1'b1;
  end

endmodule

// ============================================================================
// Judge on the free core clock, in the bench
// ============================================================================

module fmb_pin_checks (
  input wire       clk,
  input wire       rst_n,
  input wire       armed,
  input real       period_ns,
  input real       tap_update_ns,
  input wire [3:0] word_taken,
  input wire       up_valid
);

  import fmb_pin_pkg::*;

  longint cycle             = 0;
  longint last_cause        = -1000;
  longint last_reset        = -1000;
  real    tap_seen_ns       = -1.0;
  longint last_activity [4] = '{default: -1000};
  longint seen_edges    [4] = '{default: 0};
  longint seen_engine   [4] = '{default: 0};
  bit     ran_before    [4] = '{default: 0};
  int     closings      [4] = '{default: 0};

  always @(armed) fmb_pin_pkg::armed = armed;

  // A probe that found no instance to bind to leaves its checks unrun
  always @(posedge armed) begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) if (!bank_seen[s][b]) pin_fail($sformatf("site %0d bank %0d: no probe on the bank", s, b));
      if (!port_seen[s]) pin_fail($sformatf("site %0d: no probe on the partition's ports", s));
      if (!engine_seen[s]) pin_fail($sformatf("site %0d: no probe on the BIST engine's clock gate", s));
    end
  end
  always @(period_ns) fmb_pin_pkg::period_ns = period_ns;
  always @(negedge rst_n) reset_fall_ns = $realtime;

  // Wake causes that the bench gives: words at the pins, TAP updates, resets
  always @(posedge clk) begin
    rise_ns = $realtime;
    cycle++;
    if (word_taken != 4'd0) last_cause = cycle;
    if (tap_update_ns != tap_seen_ns) begin
      tap_seen_ns = tap_update_ns;
      last_cause  = cycle;
    end
    if (rst_n !== 1'b1) begin
      last_cause = cycle;
      last_reset = cycle;
    end
  end

  always @(negedge clk) begin : judge
    bit ran;
    bit enabled;
    bit accessed;
    bit selected;

    // A reset asserted within the cycle counts from here
    if (rst_n !== 1'b1) begin
      last_cause = cycle;
      last_reset = cycle;
    end

    for (int s = 0; s < 4; s++) begin
      ran      = bank_edges[s][0] != seen_edges[s];
      enabled  = 1'b0;
      accessed = 1'b0;
      selected = 1'b0;
      for (int b = 0; b < 4; b++) begin
        enabled  |= bank_enabled[s][b];
        accessed |= ran && edge_enabled[s][b];
        selected |= bank_selected[s][b];
      end

      if (last_cause == cycle || accessed || selected || up_valid !== 1'b0 || (port_seen[s] && ran && port_active[s])) begin
        last_activity[s] = cycle;
      end

      if (armed) begin
        // Idle: nothing given, taken or stored for a while
        if (cycle - last_activity[s] > IDLE_CYCLES) begin
          if (ran) pin_fail($sformatf("site %0d: clock running while the site idles", s));
          if (enabled) pin_fail($sformatf("site %0d: a bank enabled while the site idles", s));
        end

        // Quiet at the partition's ports: the gate closes after exactly
        // QUIET_EDGES edges, later only for a wake on its way
        if (port_seen[s]) begin
          if (ran && quiet_edges[s] > QUIET_EDGES && cycle - last_cause > WAKE_CYCLES) begin
            pin_fail($sformatf("site %0d: clock still running %0d edges into a quiet spell", s, quiet_edges[s]));
          end
          if (!ran && ran_before[s] && cycle - last_reset > RESET_EDGES) begin
            if (quiet_edges[s] < QUIET_EDGES) begin
              pin_fail($sformatf("site %0d: clock stopped %0d edges into a quiet spell, expected %0d", s,
                                 quiet_edges[s], QUIET_EDGES));
            end else if (quiet_edges[s] == QUIET_EDGES) begin
              closings[s]++;
            end
          end
          if (ran && quiet_edges[s] >= 2 && accessed) begin
            pin_fail($sformatf("site %0d: a bank enabled while the site is quiet", s));
          end
        end

        // The engine clocks only in a run, through a reset and at the edge after it
        if (engine_edges[s] != seen_engine[s] && !selected && cycle - last_reset > RESET_EDGES &&
            bank_edges[s][0] - bist_high_edge[s][0] > ENGINE_TAIL) begin
          pin_fail($sformatf("site %0d: BIST engine clocked outside a run, %0d cycles after a reset and %0d edges after A_BIST_EN",
                             s, cycle - last_reset, bank_edges[s][0] - bist_high_edge[s][0]));
        end
      end

      seen_edges[s]  = bank_edges[s][0];
      seen_engine[s] = engine_edges[s];
      ran_before[s]  = ran;
    end
  end

  final begin
    $display("  pin checks: %0d errors, gate closings after %0d quiet edges %0d %0d %0d %0d, BIST runs timed %0d %0d %0d %0d",
             pin_errors, QUIET_EDGES, closings[0], closings[1], closings[2], closings[3],
             bist_runs[0], bist_runs[1], bist_runs[2], bist_runs[3]);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind RM_IHPSG13_1P_512x64_c2_bm_bist fmb_bank_pins u_bank_pins (
  .A_CLK       (A_CLK),
  .A_MEN       (A_MEN),
  .A_WEN       (A_WEN),
  .A_REN       (A_REN),
  .A_ADDR      (A_ADDR),
  .A_DIN       (A_DIN),
  .A_BM        (A_BM),
  .A_BIST_EN   (A_BIST_EN),
  .A_BIST_MEN  (A_BIST_MEN),
  .A_BIST_WEN  (A_BIST_WEN),
  .A_BIST_REN  (A_BIST_REN),
  .A_BIST_ADDR (A_BIST_ADDR),
  .A_BIST_DIN  (A_BIST_DIN),
  .A_BIST_BM   (A_BIST_BM)
);

bind sg13g2_slgcp_1 fmb_gate_pins u_gate_pins (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);

bind fmb_site fmb_site_pins u_site_pins (
  .clk          (clk),
  .rst_n        (rst_n),
  .in_valid     (in_valid),
  .busy         (busy),
  .bist_req     (bist_req),
  .bist_done    (bist_done),
  .bist_refused (bist_refused)
);

bind fmb_tb fmb_pin_checks u_pin_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .armed         (first_reset_done),
  .period_ns     (clk_period),
  .tap_update_ns (tap_update_time),
  .word_taken    ({fail_valid[3] & fail_ready[3], fail_valid[2] & fail_ready[2],
                   fail_valid[1] & fail_ready[1], fail_valid[0] & fail_ready[0]}),
  .up_valid      (up_valid)
);
