// ============================================================================
// fmb_pin_checks.sv : bench checks on bank, clock gate and partition pins
// ============================================================================

`timescale 1ns/1ps

// The sign-off bench may not reach inside the design, so only the project's
// own pin check reads this file. The probes are bound by module name to the
// bank macro, the clock gate cell and the site partition, and each takes its
// site and bank from its instance path, which holds "site<s>" and "bank<b>"
// in the RTL and in the netlists. A gate at the top takes its lane from
// "lane[<s>]" and its unit from the gate's instance name.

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

  bit     armed          = 1'b0;
  real    rise_ns        = 0.0;
  real    reset_fall_ns  = -1.0;
  bit     test_mode      = 1'b0;
  real    mode_change_ns = -1.0;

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
  real    engine_rise_ns [4] = '{default: 0.0};

  longint test_edges     [4][4] = '{default: '{default: 0}};
  longint test_accesses  [4][4] = '{default: '{default: 0}};
  longint test_switches  = 0;
  int     mode_changes   = 0;
  int     mode_judged    [4][4] = '{default: '{default: 0}};

  // --------------------------------------------------------------------------
  // Root gates at the top: units 0 to 3 ingress, 4 to 7 dump lanes,
  // 8 configuration, 9 merge, 10 BIST
  // --------------------------------------------------------------------------

  localparam int INGRESS_UNIT = 0;
  localparam int DUMP_UNIT    = 4;
  localparam int CONFIG_UNIT  = 8;
  localparam int MERGE_UNIT   = 9;
  localparam int BIST_UNIT    = 10;
  localparam int UNITS        = 11;

  bit     unit_seen      [UNITS] = '{default: 0};
  longint unit_edges     [UNITS] = '{default: 0};
  bit     wake_seen      [4]     = '{default: 0};
  longint wake_edges     [4]     = '{default: 0};

  function automatic string unit_name(int unit);
    if (unit < DUMP_UNIT) return $sformatf("lane %0d ingress gate", unit - INGRESS_UNIT);
    if (unit < CONFIG_UNIT) return $sformatf("lane %0d dump gate", unit - DUMP_UNIT);
    if (unit == CONFIG_UNIT) return "configuration gate";
    if (unit == MERGE_UNIT) return "merge gate";
    return "BIST gate";
  endfunction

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
    if (armed && !test_mode && first_change >= 0.0) begin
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

  // Last change of an enable, a strobe or A_BIST_EN
  real control_change = -1.0;

  always @(A_MEN or A_WEN or A_REN or A_BIST_EN or A_BIST_MEN or A_BIST_WEN or A_BIST_REN) begin
    control_change = $realtime;
  end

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
  logic       select_last = 1'b0;
  logic [6:0] controls_before = 7'd0;
  real        mode_seen_ns    = -1.0;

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

  function automatic string control_text(logic [6:0] value);
    return $sformatf("A_MEN %b A_WEN %b A_REN %b A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
                     value[6], value[5], value[4], value[3], value[2], value[1], value[0]);
  endfunction

  always @(posedge A_CLK) begin : edge_checks
    bit         select;
    bit         functional;
    bit         test_port;
    bit         any_now;
    bit         reset_between;
    logic       access;
    logic [6:0] controls;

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

    // Around a test_mode change: every enable, strobe and A_BIST_EN low at
    // the last edge at or before the change and at the first edge after it,
    // and none of them changing between those edges. An unknown counts as
    // high.
    controls = {A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
    if (mode_change_ns >= 0.0 && mode_change_ns != mode_seen_ns && mode_change_ns < rise_time) begin
      mode_seen_ns = mode_change_ns;
      if (armed) begin
        mode_judged[site][bank]++;
        if (last_rise < 0.0) begin
          pin_fail($sformatf("%s: no clock edge before the test_mode change at %0.3f ns", name, mode_change_ns));
        end else if (controls_before !== 7'd0) begin
          pin_fail($sformatf("%s: at the edge before the test_mode change at %0.3f ns, %s", name, mode_change_ns,
                             control_text(controls_before)));
        end
        if (controls !== 7'd0) begin
          pin_fail($sformatf("%s: at the edge after the test_mode change at %0.3f ns, %s", name, mode_change_ns,
                             control_text(controls)));
        end
        if (control_change > last_rise) begin
          pin_fail($sformatf("%s: enable, strobe or A_BIST_EN changed at %0.3f ns, between the edges around the test_mode change at %0.3f ns",
                             name, control_change, mode_change_ns));
        end
      end
    end
    controls_before = controls;

    // Test mode: neither port reads or writes, and A_BIST_EN holds still. An
    // unknown counts as an access or a change.
    if (test_mode) begin
      access = (A_MEN & (A_WEN | A_REN)) | (A_BIST_MEN & (A_BIST_WEN | A_BIST_REN));
      test_edges[site][bank]++;
      if (access !== 1'b0) begin
        test_accesses[site][bank]++;
        pin_fail($sformatf("%s: access in test mode, A_MEN %b A_WEN %b A_REN %b, A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
                           name, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN));
      end
      if (A_BIST_EN !== select_last || $isunknown(A_BIST_EN)) begin
        test_switches++;
        pin_fail($sformatf("%s: A_BIST_EN %b in test mode, %b at the edge before", name, A_BIST_EN, select_last));
      end
    end

    if (armed && !test_mode) begin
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

    // Sequence of a BIST run, abandoned at a core reset or in test mode
    if (reset_between || !armed || test_mode) phase = NO_RUN;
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

    any_before  = any_now;
    select_two  = select_one;
    select_one  = select;
    select_last = A_BIST_EN;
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
  int lane   = -1;
  int unit   = -1;
  bit wake   = 1'b0;

  // The engine's gate and the root gates at the top are judged here. A
  // site's own gate is judged by its clock at the banks, and at the top
  // only as the clock that its dump lane must follow.
  initial begin
    string path;
    path   = $sformatf("%m");
    engine = holds(path, "mbist_gate");
    site   = digit_after(path, "site");
    if (engine && site < 0) begin
      $error("PIN CHECK: no site in the path %m");
      engine = 1'b0;
    end
    if (engine) engine_seen[site] = 1'b1;

    lane = digit_after(path, "lane[");
    if (holds(path, "u_unit_wake")) begin
      if (holds(path, "u_ingress_gate") && lane >= 0) unit = INGRESS_UNIT + lane;
      if (holds(path, "u_dump_gate") && lane >= 0) unit = DUMP_UNIT + lane;
      if (holds(path, "u_config_gate")) unit = CONFIG_UNIT;
      if (holds(path, "u_merge_gate")) unit = MERGE_UNIT;
      if (holds(path, "u_bist_gate")) unit = BIST_UNIT;
      if (unit < 0) $error("PIN CHECK: no unit or lane in the path %m");
      else unit_seen[unit] = 1'b1;
    end else if (holds(path, "u_wake.u_gate")) begin
      wake = lane >= 0;
      if (wake) wake_seen[lane] = 1'b1;
      else $error("PIN CHECK: no lane in the path %m");
    end
  end

  // The free clock's rise in the same time step may come before or after
  // this edge, so the phase is judged at the next falling edge of clk.
  always @(posedge GCLK) begin : engine_edge
    if (engine) begin
      engine_edges[site]++;
      engine_rise_ns[site] = $realtime;
    end
    if (unit >= 0) unit_edges[unit]++;
    if (wake) wake_edges[lane]++;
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
    if (rst_n !== 1'b1 || !armed || test_mode) begin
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
  input wire       up_rst_n,
  input wire       armed,
  input real       tap_update_ns,
  input wire [3:0] word_taken,
  input wire       up_valid,
  input wire       test_mode,
  input wire       tck
);

  import fmb_pin_pkg::*;

  longint cycle             = 0;
  longint last_cause        = -1000;
  longint last_reset        = -1000;
  real    tap_seen_ns       = -1.0;
  longint last_activity [4] = '{default: -1000};
  longint last_tck_edge     = -1000;
  longint last_tck_resume   = -1000;
  longint seen_edges    [4] = '{default: 0};
  longint seen_engine   [4] = '{default: 0};
  longint phased_engine [4] = '{default: 0};
  bit     ran_before    [4] = '{default: 0};
  int     closings      [4] = '{default: 0};

  real    reset_rise_ns       = -1.0;
  real    counted_rise_ns     = -1.0;
  int     released_edges      = 0;
  real    upload_fall_ns      = -1.0;
  real    upload_rise_ns      = -1.0;
  longint last_upload_reset   = -1000;
  longint seen_unit   [UNITS] = '{default: 0};
  longint seen_wake   [4]     = '{default: 0};
  longint reset_opens [UNITS] = '{default: 0};

  always @(armed) fmb_pin_pkg::armed = armed;

  // A probe that found no instance to bind to leaves its checks unrun
  always @(posedge armed) begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) if (!bank_seen[s][b]) pin_fail($sformatf("site %0d bank %0d: no probe on the bank", s, b));
      if (!port_seen[s]) pin_fail($sformatf("site %0d: no probe on the partition's ports", s));
      if (!engine_seen[s]) pin_fail($sformatf("site %0d: no probe on the BIST engine's clock gate", s));
      if (!wake_seen[s]) pin_fail($sformatf("lane %0d: no probe on the site's root gate", s));
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!unit_seen[unit]) pin_fail($sformatf("%s: no probe on the gate", unit_name(unit)));
    end
  end

  // Test mode changes only under core reset. Every bank must have been
  // clocked while it was high, or its check did not run.
  always @(test_mode) begin
    if ((test_mode === 1'b1) != fmb_pin_pkg::test_mode) begin
      mode_change_ns = $realtime;
      if (armed) mode_changes++;
    end
    fmb_pin_pkg::test_mode = test_mode === 1'b1;
    if (armed && test_mode === 1'b0) begin
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 4; b++) if (test_edges[s][b] == 0) pin_fail($sformatf("site %0d bank %0d: no clock edge in test mode", s, b));
      end
    end
  end
  always @(negedge rst_n) reset_fall_ns = $realtime;
  always @(posedge rst_n) reset_rise_ns = $realtime;
  always @(negedge up_rst_n) upload_fall_ns = $realtime;
  always @(posedge up_rst_n) upload_rise_ns = $realtime;

  // The clock's last falling edge and the two rising edges before its last,
  // as driven, since the bench changes the period in test mode
  real    fall_ns             = -1000.0;
  real    rise_back     [2]   = '{default: -1000.0};

  // Wake causes that the bench gives: words at the pins, TAP updates, resets
  always @(posedge clk) begin
    rise_back[1] = rise_back[0];
    rise_back[0] = rise_ns;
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

  // TCK may stop inside a BIST handshake. Its end, a few edges after TCK
  // resumes, opens the BIST gate while the lanes have long been idle, so a
  // resume after a stop counts as activity for that gate.
  always @(posedge tck) begin
    if (cycle - last_tck_edge > IDLE_CYCLES) last_tck_resume = cycle;
    last_tck_edge = cycle;
  end

  always @(negedge clk) begin : judge
    bit ran;
    bit enabled;
    bit accessed;
    bit selected;
    bit unit_ran;
    bit open_in_reset;
    bit open_in_upload_reset;
    longint lane_activity;
    longint shared_activity;
    real previous_fall;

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

      if (armed && test_mode !== 1'b1) begin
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

    // ------------------------------------------------------------------------
    // Root gates of the top units, at the edge half a cycle back
    // ------------------------------------------------------------------------

    // Core reset held from the previous falling edge through this edge, or
    // one of the first RESET_EDGES edges at or after its release. The
    // synchronizer's two stages and the reset hold make that the first edge
    // after the internal release.
    previous_fall = fall_ns;
    if (reset_rise_ns != counted_rise_ns) begin
      counted_rise_ns = reset_rise_ns;
      released_edges  = 0;
    end
    if (reset_rise_ns > reset_fall_ns && reset_rise_ns <= rise_ns) released_edges++;
    else released_edges = 0;
    open_in_reset = (reset_fall_ns >= 0.0 && reset_fall_ns <= previous_fall &&
                     (reset_rise_ns < reset_fall_ns || reset_rise_ns > rise_ns)) ||
                    (released_edges >= 1 && released_edges <= RESET_EDGES);

    // Upload reset seen on the core clock after its two synchronizer stages
    open_in_upload_reset = upload_fall_ns >= 0.0 && upload_fall_ns < rise_back[1] &&
                           (upload_rise_ns < upload_fall_ns || upload_rise_ns >= rise_ns);
    if (up_rst_n !== 1'b1 || upload_rise_ns > rise_back[0]) last_upload_reset = cycle;

    shared_activity = last_upload_reset;
    for (int s = 0; s < 4; s++) if (last_activity[s] > shared_activity) shared_activity = last_activity[s];

    for (int unit = 0; unit < UNITS; unit++) begin
      unit_ran      = unit_edges[unit] != seen_unit[unit];
      lane_activity = unit < CONFIG_UNIT ? last_activity[unit % 4] : shared_activity;
      if (unit == BIST_UNIT && last_tck_resume > lane_activity) lane_activity = last_tck_resume;

      if (armed && test_mode !== 1'b1) begin
        if (!unit_ran && open_in_reset) begin
          pin_fail($sformatf("%s: closed at an edge of a core reset or within %0d edges of its release", unit_name(unit),
                             RESET_EDGES));
        end
        if (unit_ran && open_in_reset) reset_opens[unit]++;
        if (unit == MERGE_UNIT && !unit_ran && open_in_upload_reset) begin
          pin_fail($sformatf("%s: closed at an edge of an upload reset", unit_name(unit)));
        end

        // A dump lane follows its site's gate
        if (unit >= DUMP_UNIT && unit < CONFIG_UNIT && !unit_ran && wake_edges[unit % 4] != seen_wake[unit % 4]) begin
          pin_fail($sformatf("%s: closed at an edge that the site's gate passed", unit_name(unit)));
        end

        // Idle: nothing given, taken or stored for a while, at the lane or
        // at any lane for a shared unit
        if (unit_ran && cycle - lane_activity > IDLE_CYCLES) begin
          pin_fail($sformatf("%s: clock running while %s", unit_name(unit),
                             unit < CONFIG_UNIT ? "the lane idles" : "every lane idles"));
        end

        // The gate closes at the first edge with nothing in the unit or on
        // its way. The BIST sequencer's handshake with the TAP runs on TCK
        // after the sites are done, so that gate is judged by idle alone.
        if (unit_ran && unit != BIST_UNIT && cycle - lane_activity > WAKE_CYCLES && cycle - lane_activity <= IDLE_CYCLES) begin
          pin_fail($sformatf("%s: clock running %0d cycles after the last activity, expected at most %0d", unit_name(unit),
                             cycle - lane_activity, WAKE_CYCLES));
        end
      end

      seen_unit[unit] = unit_edges[unit];
    end
    for (int s = 0; s < 4; s++) seen_wake[s] = wake_edges[s];

    // The engine clock rises only with the free clock, once a cycle at most.
    // A rise in the last falling edge's time step may follow this check, and
    // is then measured from the rising edge before that falling edge.
    for (int s = 0; s < 4; s++) begin
      if (armed && engine_edges[s] - phased_engine[s] > 1) begin
        pin_fail($sformatf("site %0d: BIST engine clock rose %0d times in one core cycle", s,
                           engine_edges[s] - phased_engine[s]));
      end else if (armed && engine_edges[s] != phased_engine[s] && engine_rise_ns[s] != rise_ns) begin
        pin_fail($sformatf("site %0d: BIST engine clock rose %0.3f ns after the core clock edge", s,
                           engine_rise_ns[s] - (engine_rise_ns[s] > rise_ns ? rise_ns : rise_back[0])));
      end
      phased_engine[s] = engine_edges[s];
    end
    fall_ns = $realtime;
  end

  final begin
    longint fewest;
    longint most;
    longint accesses;
    int     accessed;
    int     judged;

    // A bank whose clock stopped at a test_mode change left it unjudged
    judged = mode_changes;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (mode_judged[s][b] < judged) judged = mode_judged[s][b];
        if (mode_judged[s][b] != mode_changes) begin
          pin_fail($sformatf("site %0d bank %0d: %0d of %0d test_mode changes judged, no clock edge after the others", s, b,
                             mode_judged[s][b], mode_changes));
        end
      end
    end

    $display("  pin checks: %0d errors, gate closings after %0d quiet edges %0d %0d %0d %0d, BIST runs timed %0d %0d %0d %0d",
             pin_errors, QUIET_EDGES, closings[0], closings[1], closings[2], closings[3],
             bist_runs[0], bist_runs[1], bist_runs[2], bist_runs[3]);
    $display("  pin checks: top gates open at reset edges %0d %0d %0d %0d, %0d %0d %0d %0d, %0d %0d %0d",
             reset_opens[0], reset_opens[1], reset_opens[2], reset_opens[3], reset_opens[4], reset_opens[5],
             reset_opens[6], reset_opens[7], reset_opens[8], reset_opens[9], reset_opens[10]);
    fewest   = test_edges[0][0];
    most     = test_edges[0][0];
    accesses = 0;
    accessed = 0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (test_edges[s][b] < fewest) fewest = test_edges[s][b];
        if (test_edges[s][b] > most) most = test_edges[s][b];
        accesses += test_accesses[s][b];
        if (test_accesses[s][b] > 0) accessed++;
      end
    end
    if (most > 0) begin
      $display("  pin checks: test mode edges at each bank %0d to %0d, %0d accesses at %0d banks, %0d A_BIST_EN changes",
               fewest, most, accesses, accessed, test_switches);
    end
    if (mode_changes > 0) begin
      $display("  pin checks: %0d test_mode changes, each judged at every bank: %s", mode_changes,
               judged == mode_changes ? "yes" : "no");
    end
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
  .up_rst_n      (up_rst_n),
  .armed         (first_reset_done),
  .tap_update_ns (tap_update_time),
  .word_taken    ({fail_valid[3] & fail_ready[3], fail_valid[2] & fail_ready[2],
                   fail_valid[1] & fail_ready[1], fail_valid[0] & fail_ready[0]}),
  .up_valid      (up_valid),
  .test_mode     (test_mode),
  .tck           (tck)
);
