// ============================================================================
// prove_open.v : clock gate and bank macro in the open proof
// ============================================================================

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

// The latch is open while CLK is low, so at a rising edge of CLK it holds
// GATE | SCE as it stood before that edge. Registers on GCLK then load
// exactly when that value is 1, which the enable below gives on clk.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

`ifndef BOXES
  assign GCLK = GATE | SCE;
`endif

endmodule

`ifndef BOXES
// Registers on a gate's output, with the gate's output as their enable. An
// asynchronous reset or load still acts with the enable low.
(* techmap_celltype = "$dff" *)
module gated_register (CLK, D, Q);

  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;

  input  wire             CLK;
  input  wire [WIDTH-1:0] D;
  output wire [WIDTH-1:0] Q;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D (CLK ? D : Q),
    .Q (Q)
  );

endmodule

(* techmap_celltype = "$adff" *)
module gated_reset_register (CLK, ARST, D, Q);

  parameter WIDTH         = 1;
  parameter CLK_POLARITY  = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE    = 0;

  input  wire             CLK;
  input  wire             ARST;
  input  wire [WIDTH-1:0] D;
  output wire [WIDTH-1:0] Q;

  wire             reset = ARST == ARST_POLARITY;
  wire [WIDTH-1:0] state;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D (reset ? ARST_VALUE : CLK ? D : state),
    .Q (state)
  );

  assign Q = reset ? ARST_VALUE : state;

endmodule

(* techmap_celltype = "$aldff" *)
module gated_load_register (CLK, ALOAD, AD, D, Q);

  parameter WIDTH          = 1;
  parameter CLK_POLARITY   = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input  wire             CLK;
  input  wire             ALOAD;
  input  wire [WIDTH-1:0] AD;
  input  wire [WIDTH-1:0] D;
  output wire [WIDTH-1:0] Q;

  wire             load = ALOAD == ALOAD_POLARITY;
  wire [WIDTH-1:0] state;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D (load ? AD : CLK ? D : state),
    .Q (state)
  );

  assign Q = load ? AD : state;

endmodule
`endif

// ----------------------------------------------------------------------------
// Bank macro
// ----------------------------------------------------------------------------

// Read data is a free input shared by both designs. The pins after the
// BIST select are kept as wires, so that the proof compares them per bank.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

`ifndef BOXES
  (* proof_read *)
  wire [63:0] read_data;

  assign A_DOUT = read_data;

  // Port chosen by the BIST enable
  (* keep, proof_pins *) wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  (* keep, proof_pins *) wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  (* keep, proof_pins *) wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  (* keep, proof_pins *) wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  (* keep, proof_pins *) wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  (* keep, proof_pins *) wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
`endif

endmodule

// ----------------------------------------------------------------------------
// Bank compare
// ----------------------------------------------------------------------------

// The pins differ only where the macro acts on them: the access, its address
// and direction, and the mask and masked data of a write. Only the unedited
// design gates the terms, because an access or write of the edited design
// alone already shows as a different access.
module bank_compare (
  input  wire        gold_enable,
  input  wire        gold_write,
  input  wire        gold_read,
  input  wire [8:0]  gold_address,
  input  wire [63:0] gold_data,
  input  wire [63:0] gold_mask,
  input  wire        gate_enable,
  input  wire        gate_write,
  input  wire        gate_read,
  input  wire [8:0]  gate_address,
  input  wire [63:0] gate_data,
  input  wire [63:0] gate_mask,
  output wire        differ
);

  wire gold_access = gold_enable & (gold_write | gold_read);
  wire gate_access = gate_enable & (gate_write | gate_read);
  wire gold_store  = gold_enable & gold_write;

  wire access_differs  = gold_access != gate_access;
  wire command_differs = (gold_address != gate_address) | (gold_write != gate_write) | (gold_read != gate_read);
  wire store_differs   = (gold_mask != gate_mask) | ((gold_data & gold_mask) != (gate_data & gate_mask));

  assign differ = access_differs | gold_access & command_differs | gold_store & store_differs;

endmodule
