--- a/tb/fmb_tb.sv
+++ b/tb/fmb_tb.sv
@@ -376,6 +376,7 @@
     take_words(clk_edges, taken, taken_word);
 
     for (int s = 0; s < 4; s++) begin
+      if (test_mode === 1'b1) continue;
       if (!stream_active[s]) begin
         if (stream_gap[s] > 0) begin
           stream_gap[s]--;
@@ -399,7 +400,7 @@
 
   always @(clk_sample) begin : stream_arming
     for (int s = 0; s < 4; s++) begin
-      stream_armed[s]       = stream_active[s] && fail_ready[s] === 1'b1;
+      stream_armed[s]       = stream_active[s] && fail_ready[s] === 1'b1 && test_mode !== 1'b1;
       stream_armed_reset[s] = core_reset_count;
     end
   end
@@ -432,8 +433,11 @@
 
   always @(posedge rst_n) clear_window = 512;
 
+  // Test mode leaves the ready registers at shifted values, so it is not judged
   always @(clk_sample) begin : ready_checks
-    if (rst_n === 1'b0 && first_reset_done) begin
+    if (test_mode === 1'b1) begin
+      clear_window = 0;
+    end else if (rst_n === 1'b0 && first_reset_done) begin
       for (int s = 0; s < 4; s++) begin
         if (fail_ready[s] !== 1'b0) check_fail($sformatf("fail%0d_ready high during core reset", s));
       end
@@ -562,10 +566,11 @@
     int keep_site;
     expect_t keep_entry;
 
-    valid_now = up_valid === 1'b1;
+    // Nothing is offered or taken in test mode
+    valid_now = up_valid === 1'b1 && test_mode !== 1'b1;
 
     // offered word held until taken
-    if (up_last_valid && !up_last_ready && up_last_reset == up_reset_count) begin
+    if (up_last_valid && !up_last_ready && up_last_reset == up_reset_count && test_mode !== 1'b1) begin
       if (!valid_now || up_data !== up_last_data || up_tag !== up_last_tag) begin
         check_fail($sformatf("upload word changed while offered and not taken: %02h %016h -> valid %b %02h %016h",
                              up_last_tag, up_last_data, up_valid, up_tag, up_data));
@@ -1332,6 +1337,92 @@
     check_all_dumps();
   endtask
 
+  // Test mode entered and left under core reset in mid-traffic, with every
+  // input moving between. scan_en stays low: a partition's netlist would
+  // shift its chains onto its ports, which the top's RTL does not expect, and
+  // the scan shift check shifts the chains instead. Every reset is asserted
+  // on the way out. The stretch ends within the CLEAR that follows the
+  // release, so the RTL takes no word in test mode.
+  localparam int TEST_MODE_CYCLES = 366;
+
+  task automatic reset_core_through_test_mode();
+    longint unsigned state;
+    stim_t           item;
+    $display("  core reset around test mode in mid-traffic at %0.0f ns", $realtime);
+    host_ready_percent = 60;
+    for (int s = 0; s < 4; s++) begin
+      random_fails(s, 400, 0, 8);
+      send(s, site_command(2));
+      random_fails(s, 400, 0, 8);
+    end
+    wait_records(records_total + 30);
+
+    // Entry under core reset; words on offer wait for the release
+    @(negedge clk);
+    #1.3;
+    rst_n = 1'b0;
+    #60;
+    for (int s = 0; s < 4; s++) begin
+      if (stream_active[s]) begin
+        item.gap    = 1'b0;
+        item.cycles = 0;
+        item.word   = fail_data[s];
+        item.mark   = stream_mark[s];
+        stim_q[s].push_front(item);
+        stream_active[s] = 1'b0;
+      end
+    end
+    test_mode = 1'b1;
+    host_ready_percent = 50;
+    #60;
+    rst_n = 1'b1;
+
+    // Cycles in test mode
+    state = 64'h2545_F491_4F6C_DD1D;
+    for (int cycle = 0; cycle < TEST_MODE_CYCLES; cycle++) begin
+      @(negedge clk);
+      #1.0;
+      state   = state ^ (state << 13);
+      state   = state ^ (state >> 7);
+      state   = state ^ (state << 17);
+      scan_in = state[7:0];
+      tms     = state[8];
+      tdi     = state[9];
+      for (int s = 0; s < 4; s++) begin
+        fail_valid[s] = state[10 + s];
+        fail_data[s]  = 32'(state >> (16 + 8 * s));
+      end
+    end
+
+    // Exit under every reset
+    @(negedge clk);
+    #1.3;
+    scan_en  = 1'b0;
+    scan_in  = 8'd0;
+    rst_n    = 1'b0;
+    up_rst_n = 1'b0;
+    trst_n   = 1'b0;
+    tms      = 1'b1;
+    tdi      = 1'b0;
+    #60;
+    test_mode = 1'b0;
+    #60;
+    rst_n    = 1'b1;
+    up_rst_n = 1'b1;
+    trst_n   = 1'b1;
+    close_loss();
+    @(negedge tck);
+    tms = 1'b0;
+    @(posedge tck);
+
+    read_idcode("after test mode");
+    wait_streams();
+    wait_cycles(300);
+    host_ready_percent = 100;
+    wait_upload();
+    check_all_dumps();
+  endtask
+
   task automatic test_resets();
     reset_core_mid_traffic();
     reset_upload_mid_dump(1'b0);
@@ -1340,6 +1431,7 @@
     reset_core_with_held_request();
     reset_tap_mid_run();
     reset_all_together();
+    reset_core_through_test_mode();
   endtask
 
   // ==========================================================================
--- a/tb/fmb_pin_checks.sv
+++ b/tb/fmb_pin_checks.sv
@@ -35,10 +35,12 @@
   // Bench state
   // --------------------------------------------------------------------------
 
-  bit     armed         = 1'b0;
-  real    period_ns     = 8.70;
-  real    rise_ns       = 0.0;
-  real    reset_fall_ns = -1.0;
+  bit     armed          = 1'b0;
+  real    period_ns      = 8.70;
+  real    rise_ns        = 0.0;
+  real    reset_fall_ns  = -1.0;
+  bit     test_mode      = 1'b0;
+  real    mode_change_ns = -1.0;
 
   // --------------------------------------------------------------------------
   // Probe state, by site and bank
@@ -59,6 +61,10 @@
   bit     engine_seen    [4] = '{default: 0};
   longint engine_edges   [4] = '{default: 0};
 
+  longint test_edges     [4][4] = '{default: '{default: 0}};
+  longint test_accesses  [4][4] = '{default: '{default: 0}};
+  longint test_switches  = 0;
+
   // --------------------------------------------------------------------------
   // Root gates at the top: units 0 to 3 ingress, 4 to 7 dump lanes,
   // 8 configuration, 9 merge, 10 BIST
@@ -175,9 +181,9 @@
 
   // Judged half a cycle later, once every change of the edge has been seen
   always @(negedge A_CLK) begin
-    if (armed && first_change >= 0.0) begin
-      if ((first_change != rise_time && first_change != reset_fall_ns) ||
-          (last_change != rise_time && last_change != reset_fall_ns)) begin
+    if (armed && !test_mode && first_change >= 0.0) begin
+      if ((first_change != rise_time && first_change != reset_fall_ns && first_change != mode_change_ns) ||
+          (last_change != rise_time && last_change != reset_fall_ns && last_change != mode_change_ns)) begin
         pin_fail($sformatf("%s: inputs changed at %0.3f ns, away from the rising clock edge at %0.3f ns",
                            name, first_change != rise_time ? first_change : last_change, rise_time));
       end
@@ -211,6 +217,7 @@
   int         accesses    = 0;
   int         clears      = 0;
   bit [511:0] visited;
+  logic       select_last = 1'b0;
 
   function automatic bit element_down(int e);
     return e == 3 || e == 4;
@@ -258,11 +265,12 @@
   endtask
 
   always @(posedge A_CLK) begin : edge_checks
-    bit select;
-    bit functional;
-    bit test_port;
-    bit any_now;
-    bit reset_between;
+    bit   select;
+    bit   functional;
+    bit   test_port;
+    bit   any_now;
+    bit   reset_between;
+    logic access;
 
     reset_between = reset_fall_ns >= last_rise;
     last_rise     = rise_time;
@@ -278,7 +286,23 @@
     edge_enabled[site][bank] = any_now;
     if (select) bist_high_edge[site][bank] = edges;
 
-    if (armed) begin
+    // Test mode: neither port reads or writes, and A_BIST_EN holds still. An
+    // unknown counts as an access or a change.
+    if (test_mode) begin
+      access = (A_MEN & (A_WEN | A_REN)) | (A_BIST_MEN & (A_BIST_WEN | A_BIST_REN));
+      test_edges[site][bank]++;
+      if (access !== 1'b0) begin
+        test_accesses[site][bank]++;
+        pin_fail($sformatf("%s: access in test mode, A_MEN %b A_WEN %b A_REN %b, A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
+                           name, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN));
+      end
+      if (A_BIST_EN !== select_last || $isunknown(A_BIST_EN)) begin
+        test_switches++;
+        pin_fail($sformatf("%s: A_BIST_EN %b in test mode, %b at the edge before", name, A_BIST_EN, select_last));
+      end
+    end
+
+    if (armed && !test_mode) begin
       // An enabled bank reads or writes, through the port that A_BIST_EN selects
       if (functional && (select || (A_WEN ^ A_REN) !== 1'b1)) begin
         pin_fail($sformatf("%s: A_MEN high with A_WEN %b, A_REN %b, A_BIST_EN %b", name, A_WEN, A_REN, select));
@@ -297,8 +321,8 @@
       end
     end
 
-    // Sequence of a BIST run, abandoned at a core reset
-    if (reset_between || !armed) phase = NO_RUN;
+    // Sequence of a BIST run, abandoned at a core reset or in test mode
+    if (reset_between || !armed || test_mode) phase = NO_RUN;
     case (phase)
       NO_RUN : begin
         if (select && !select_one && !reset_between) begin
@@ -365,9 +389,10 @@
       end
     end
 
-    any_before = any_now;
-    select_two = select_one;
-    select_one = select;
+    any_before  = any_now;
+    select_two  = select_one;
+    select_one  = select;
+    select_last = A_BIST_EN;
   end
 
 endmodule
@@ -480,7 +505,7 @@
     port_active[site] = active;
 
     // Request seen to bist_done, for every run that is not refused
-    if (rst_n !== 1'b1 || !armed) begin
+    if (rst_n !== 1'b1 || !armed || test_mode) begin
       run_open = 1'b0;
     end else begin
       if (bist_req && !request_seen) begin
@@ -517,7 +542,8 @@
   input real       period_ns,
   input real       tap_update_ns,
   input wire [3:0] word_taken,
-  input wire       up_valid
+  input wire       up_valid,
+  input wire       test_mode
 );
 
   import fmb_pin_pkg::*;
@@ -557,6 +583,18 @@
     end
   end
   always @(period_ns) fmb_pin_pkg::period_ns = period_ns;
+
+  // Test mode changes only under core reset. Every bank must have been
+  // clocked while it was high, or its check did not run.
+  always @(test_mode) begin
+    fmb_pin_pkg::test_mode = test_mode === 1'b1;
+    mode_change_ns         = $realtime;
+    if (armed && test_mode === 1'b0) begin
+      for (int s = 0; s < 4; s++) begin
+        for (int b = 0; b < 4; b++) if (test_edges[s][b] == 0) pin_fail($sformatf("site %0d bank %0d: no clock edge in test mode", s, b));
+      end
+    end
+  end
   always @(negedge rst_n) reset_fall_ns = $realtime;
   always @(posedge rst_n) reset_rise_ns = $realtime;
   always @(negedge up_rst_n) upload_fall_ns = $realtime;
@@ -610,7 +648,7 @@
         last_activity[s] = cycle;
       end
 
-      if (armed) begin
+      if (armed && test_mode !== 1'b1) begin
         // Idle: nothing given, taken or stored for a while
         if (cycle - last_activity[s] > IDLE_CYCLES) begin
           if (ran) pin_fail($sformatf("site %0d: clock running while the site idles", s));
@@ -680,7 +718,7 @@
       unit_ran      = unit_edges[unit] != seen_unit[unit];
       lane_activity = unit < CONFIG_UNIT ? last_activity[unit % 4] : shared_activity;
 
-      if (armed) begin
+      if (armed && test_mode !== 1'b1) begin
         if (!unit_ran && open_in_reset) begin
           pin_fail($sformatf("%s: closed at an edge of a core reset or within %0d edges of its release", unit_name(unit),
                              RESET_EDGES));
@@ -717,12 +755,32 @@
   end
 
   final begin
+    longint fewest;
+    longint most;
+    longint accesses;
+    int     accessed;
     $display("  pin checks: %0d errors, gate closings after %0d quiet edges %0d %0d %0d %0d, BIST runs timed %0d %0d %0d %0d",
              pin_errors, QUIET_EDGES, closings[0], closings[1], closings[2], closings[3],
              bist_runs[0], bist_runs[1], bist_runs[2], bist_runs[3]);
     $display("  pin checks: top gates open at reset edges %0d %0d %0d %0d, %0d %0d %0d %0d, %0d %0d %0d",
              reset_opens[0], reset_opens[1], reset_opens[2], reset_opens[3], reset_opens[4], reset_opens[5],
              reset_opens[6], reset_opens[7], reset_opens[8], reset_opens[9], reset_opens[10]);
+    fewest   = test_edges[0][0];
+    most     = test_edges[0][0];
+    accesses = 0;
+    accessed = 0;
+    for (int s = 0; s < 4; s++) begin
+      for (int b = 0; b < 4; b++) begin
+        if (test_edges[s][b] < fewest) fewest = test_edges[s][b];
+        if (test_edges[s][b] > most) most = test_edges[s][b];
+        accesses += test_accesses[s][b];
+        if (test_accesses[s][b] > 0) accessed++;
+      end
+    end
+    if (most > 0) begin
+      $display("  pin checks: test mode edges at each bank %0d to %0d, %0d accesses at %0d banks, %0d A_BIST_EN changes",
+               fewest, most, accesses, accessed, test_switches);
+    end
   end
 
 endmodule
@@ -774,5 +832,6 @@
   .tap_update_ns (tap_update_time),
   .word_taken    ({fail_valid[3] & fail_ready[3], fail_valid[2] & fail_ready[2],
                    fail_valid[1] & fail_ready[1], fail_valid[0] & fail_ready[0]}),
-  .up_valid      (up_valid)
+  .up_valid      (up_valid),
+  .test_mode     (test_mode)
 );
