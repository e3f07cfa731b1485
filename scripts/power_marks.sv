// ============================================================================
// power_marks.sv : BIST window of the power workloads
// ============================================================================

`timescale 1ns/1ps

// The window opens when every site holds its BIST request and closes at the
// first site's done, so that all sixteen banks are under test throughout.
module power_marks;

  wire [3:0] request = {fmb_tb.dut.u_site3.bist_req, fmb_tb.dut.u_site2.bist_req,
                        fmb_tb.dut.u_site1.bist_req, fmb_tb.dut.u_site0.bist_req};
  wire [3:0] done    = {fmb_tb.dut.u_site3.bist_done, fmb_tb.dut.u_site2.bist_done,
                        fmb_tb.dut.u_site1.bist_done, fmb_tb.dut.u_site0.bist_done};

  initial begin
    wait (request === 4'hF && done === 4'h0);
    $display("FIGURE bist_start_ns %0d", longint'($realtime));
    wait (done !== 4'h0);
    $display("FIGURE bist_end_ns %0d", longint'($realtime));
  end

endmodule

bind fmb_tb power_marks u_power_marks ();
