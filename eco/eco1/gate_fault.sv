// ============================================================================
// gate_fault.sv : one eco1 gate output held at a value
// ============================================================================

module eco1_gate_fault;

  initial begin
    force `ECO1_FAULT_NET = `ECO1_FAULT_VALUE;
  end

endmodule

bind fmb_tb eco1_gate_fault u_gate_fault ();
