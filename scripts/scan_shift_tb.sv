// ============================================================================
// scan_shift_tb.sv : every scan chain shifted, banks watched in test mode
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Bank pins in test mode
// ============================================================================

package scan_bank_pkg;

  // Cycle about to be clocked, and whether it captures
  int    cycle   = 0;
  bit    capture = 1'b0;

  // Findings of each bank, with its first failing cycle and its first
  // access with every pin known
  string name     [$];
  int    accesses [$];
  int    changes  [$];
  int    stopped  [$];
  int    first    [$];
  int    known    [$];

endpackage

// No bank may read or write on either port while test_mode is high, and
// A_BIST_EN must hold still. An unknown counts as an access or a change. The
// pins are sampled just ahead of each rising edge, where the bank takes them.
module scan_bank_watch (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);

  import scan_bank_pkg::*;

  localparam int REPORTED = 3;

  int   index;
  int   edges   = 0;
  bit   sampled = 1'b0;
  logic select_last;

  // Instance path of the bank below the device under test
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    if (path.len() > 18 && path.substr(0, 17) == "scan_shift_tb.dut.") path = path.substr(18, path.len() - 1);
    index = name.size();
    name.push_back(path);
    accesses.push_back(0);
    changes.push_back(0);
    stopped.push_back(0);
    first.push_back(0);
    known.push_back(0);
  end

  always @(posedge A_CLK) edges++;

  function automatic void bank_fail(string message, bit always_shown = 1'b0);
    int found;
    found = accesses[index] + changes[index] + stopped[index];
    if (found == 0) first[index] = cycle;
    if (found < REPORTED || always_shown) $display("bank %s: %s", name[index], message);
  endfunction

  always @(cycle) begin : sample
    logic  access;
    bit    pins_known;
    string when;
    when   = $sformatf("%s cycle %0d", capture ? "capture" : "shift", cycle);
    access = (A_MEN & (A_WEN | A_REN)) | (A_BIST_MEN & (A_BIST_WEN | A_BIST_REN));
    if (sampled && edges != 1) begin
      bank_fail($sformatf("clock rose %0d times before %s", edges, when));
      stopped[index]++;
    end
    if (access !== 1'b0) begin
      pins_known = !$isunknown({A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN});
      bank_fail($sformatf("access at %s, A_MEN %b A_WEN %b A_REN %b, A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b",
                          when, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN), pins_known && known[index] == 0);
      if (pins_known && known[index] == 0) known[index] = cycle;
      accesses[index]++;
    end
    if ($isunknown(A_BIST_EN) || (sampled && A_BIST_EN !== select_last)) begin
      bank_fail($sformatf("A_BIST_EN %b at %s, %b before", A_BIST_EN, when, select_last));
      changes[index]++;
    end
    select_last = A_BIST_EN;
    sampled     = 1'b1;
    edges       = 0;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_bank_watch u_bank_watch (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_WEN      (A_WEN),
  .A_REN      (A_REN),
  .A_BIST_EN  (A_BIST_EN),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_WEN (A_BIST_WEN),
  .A_BIST_REN (A_BIST_REN)
);

// ============================================================================
// Testbench
// ============================================================================

// The site is the default; SCAN_TOP selects fmb_top
`ifdef SCAN_TOP
  `define SCAN_CHAINS 8
`else
  `define SCAN_CHAINS 2
`endif

module scan_shift_tb;

  localparam int  CHAINS       = `SCAN_CHAINS;
  localparam real SHIFT_PERIOD = 40.0;

  // Bits compared at each chain's output after it has filled
  localparam int  COMPARED     = 256;

  // Captures after the first full load, each followed by another load
  localparam int  CAPTURES     = 2;

  // ==========================================================================
  // Every clock from the tester at 25 MHz in one phase
  // ==========================================================================

  logic clk = 1'b0;

  initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Device under test in test mode
  // ==========================================================================

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  fmb_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fail0_data  (32'd0),
    .fail0_valid (1'b0),
    .fail0_ready (),
    .fail1_data  (32'd0),
    .fail1_valid (1'b0),
    .fail1_ready (),
    .fail2_data  (32'd0),
    .fail2_valid (1'b0),
    .fail2_ready (),
    .fail3_data  (32'd0),
    .fail3_valid (1'b0),
    .fail3_ready (),
    .up_clk      (clk),
    .up_rst_n    (1'b1),
    .up_data     (),
    .up_tag      (),
    .up_valid    (),
    .up_ready    (1'b0),
    .tck         (clk),
    .trst_n      (1'b1),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (),
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  fmb_site dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .in_data      (32'd0),
    .in_valid     (1'b0),
    .in_ready     (),
    .dump_data    (),
    .dump_tag     (),
    .dump_valid   (),
    .dump_ready   (1'b0),
    .busy         (),
    .bist_req     (1'b0),
    .bist_done    (),
    .bist_pass    (),
    .bist_refused (),
    .scan_en      (scan_en),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ==========================================================================
  // Chain lengths from the netlist
  // ==========================================================================

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int banks;

  initial begin
    int chains_given;
    int flag;
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: the netlist has %0d chains, the testbench %0d", chains_given, CHAINS);
    end
    if (!$value$plusargs("banks=%d", banks) || banks == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: no bank count for the netlist");
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), flag)) flag = 0;
      inverted[chain] = flag;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ==========================================================================
  // Shift, compare and capture
  // ==========================================================================

  // Bit n enters before rising edge n + 1, so after edge j a chain of length
  // L shows bit j - L at its output.
  bit          pattern [CHAINS][$];
  int          errors  [CHAINS];
  logic [31:0] state   [CHAINS];
  int          edges   = 0;

  // Next pattern bit into every chain
  task automatic shift_in();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
      scan_in[chain] = state[chain][0];
      pattern[chain].push_back(state[chain][0]);
    end
  endtask

  // One clock cycle, driven from the falling edge, with the bank pins
  // sampled 1 ns ahead of the rising edge
  task automatic clock_edge(bit shift);
    scan_en = shift;
    #(SHIFT_PERIOD / 2.0 - 1.0);
    scan_bank_pkg::capture = !shift;
    scan_bank_pkg::cycle   = edges + 1;
    @(posedge clk);
    edges++;
  endtask

  initial begin : shift
    int    failed;
    int    expected;
    int    found;
    int    bank_failed;
    string known;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1)) ^ $urandom;
    end

    // First load, compared as it leaves
    while (edges < longest + COMPARED) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges < length[chain] + COMPARED) begin
          expected = pattern[chain][edges - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== 1'(expected)) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: bit %0d left after %0d cycles as %b, expected %b", chain,
                       edges - length[chain], edges, scan_out[chain], 1'(expected));
            end
            errors[chain]++;
          end
        end
      end
      shift_in();
      clock_edge(1'b1);
    end

    // Captures, each followed by a full load
    for (int capture = 0; capture < CAPTURES; capture++) begin
      @(negedge clk);
      clock_edge(1'b0);
      repeat (longest) begin
        @(negedge clk);
        shift_in();
        clock_edge(1'b1);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("chain %0d: %0d of %0d bits wrong after %0d cycles", chain, errors[chain], COMPARED, length[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d bits out after exactly %0d cycles", chain, COMPARED, length[chain]);
      end
    end

    bank_failed = 0;
    foreach (scan_bank_pkg::name[i]) begin
      found = scan_bank_pkg::accesses[i] + scan_bank_pkg::changes[i] + scan_bank_pkg::stopped[i];
      if (found > 0) begin
        known = scan_bank_pkg::known[i] > 0 ? $sformatf("at cycle %0d", scan_bank_pkg::known[i]) : "never";
        $display("bank %s: %0d accesses, %0d A_BIST_EN changes, %0d cycles without one clock edge, from cycle %0d, an access with every pin known %s",
                 scan_bank_pkg::name[i], scan_bank_pkg::accesses[i], scan_bank_pkg::changes[i],
                 scan_bank_pkg::stopped[i], scan_bank_pkg::first[i], known);
        bank_failed++;
      end
    end
    $display("banks: %0d of %0d watched over %0d cycles with %0d captures, %0d accessed or switched",
             scan_bank_pkg::name.size(), banks, edges, CAPTURES, bank_failed);

    if (failed > 0 || bank_failed > 0 || scan_bank_pkg::name.size() != banks) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains do not shift, %0d of %0d banks accessed or switched in test mode",
             failed, CHAINS, bank_failed, banks);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d to %0d cycles, %0d banks quiet", CHAINS, length.min()[0], longest, banks);
    end
    $finish;
  end

endmodule
