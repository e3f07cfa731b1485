// ============================================================================
// site_wake.v : wake request and root clock gate of one site
// ============================================================================

module site_wake (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire site_busy,
  input  wire word_pending,
  input  wire bist_request,
  output reg  busy_seen,
  output reg  gate_open,
  output wire site_clk
);

  reg  [2:0] quiet_count;

  wire       quiet = ~busy_seen & ~word_pending & ~bist_request;

  // Reset opens the gate and busy resets high, so the site runs through
  // reset, its release and the CLEAR after it. The gate closes after eight
  // quiet cycles in a row, which leaves time for busy to rise behind a
  // lone word or a BIST request and pass the registers on both sides.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen   <= 1'b1;
      quiet_count <= 3'd0;
      gate_open   <= 1'b1;
    end else begin
      busy_seen <= site_busy;
      if (!quiet) begin
        quiet_count <= 3'd0;
      end else if (quiet_count != 3'd7) begin
        quiet_count <= quiet_count + 3'd1;
      end
      if (!quiet) begin
        gate_open <= 1'b1;
      end else if (quiet_count == 3'd7) begin
        gate_open <= 1'b0;
      end
    end
  end

  fmb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_mode),
    .gated_clk   (site_clk)
  );

  // Checks
  // Eight quiet cycles in a row close the gate
  gate_closes : assert property (@(posedge clk) disable iff (!rst_n) (quiet & $past(quiet, 1) & $past(quiet, 2) & $past(quiet, 3) & $past(quiet, 4) & $past(quiet, 5) & $past(quiet, 6) & $past(quiet, 7)) |=> ~gate_open);

endmodule
