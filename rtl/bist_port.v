// ============================================================================
// bist_port.v : register stage beside a partition's BIST pins
// ============================================================================

module bist_port (
  input  wire clk,
  input  wire rst_n,

  // Sequencer side
  input  wire seq_request,
  output reg  seq_done,
  output reg  seq_pass,
  output reg  seq_refused,

  // Partition side
  output reg  site_request,
  input  wire site_done,
  input  wire site_pass,
  input  wire site_refused
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_request <= 1'b0;
      seq_done     <= 1'b0;
      seq_pass     <= 1'b0;
      seq_refused  <= 1'b0;
    end else begin
      site_request <= seq_request;
      seq_done     <= site_done;
      seq_pass     <= site_pass;
      seq_refused  <= site_refused;
    end
  end

endmodule
