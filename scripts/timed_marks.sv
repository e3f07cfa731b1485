// ============================================================================
// timed_marks.sv : core reset assertions in the timed runs' logs
// ============================================================================

`timescale 1ns/1ps

// Each fall of rst_n opens the span of the core reset's exemptions, so that
// the judge does not depend on each test announcing its resets
module timed_marks;

  always @(negedge fmb_tb.rst_n) begin
    $display("  core reset asserted at %0.3f ns", $realtime);
  end

endmodule

bind fmb_tb timed_marks u_timed_marks ();
