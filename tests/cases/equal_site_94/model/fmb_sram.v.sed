# ============================================================================
# fmb_sram.v.sed : bank whose read data changes only after a read
# ============================================================================

# The macro is a black box to the proof, with new output values on every
# cycle. Its data is taken into a register on each read edge, as the kit's
# model updates its output, and both designs read that register.
/^  \/\/ A_DLY tied high/i\
  wire [63:0] macro_data;\
  reg  [63:0] read_hold;\

s/\.A_DOUT      (dout),/.A_DOUT      (macro_data),/
/^endmodule/i\
  always @(posedge clk) begin\
    if (bist_en ? (bist_men \& bist_ren) : (men \& ren)) begin\
      read_hold <= macro_data;\
    end\
  end\
\
  assign dout = read_hold;\

