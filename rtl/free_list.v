// ============================================================================
// free_list.v : free entries of one bank, head registers
// ============================================================================

module free_list (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       clear,
  input  wire       pop_slot,
  input  wire       pop,
  input  wire       push,
  input  wire [8:0] push_entry,
  input  wire [8:0] refill_link,

  output wire [8:0] head,
  output wire [8:0] hand,
  output wire       refill_read,
  output wire [9:0] free_count,
  output wire       popped,
  output wire       pushed
);

  reg [8:0] head_register;
  reg [8:0] second;
  reg [8:0] spare;
  reg [9:0] count;
  reg       taken;
  reg       handed;
  reg       returned;
  reg       refill_return;

  // Late pop
  // Pop comes from read data late in the cycle, so it is only registered and
  // the list moves one cycle later. A push on the edge of a pop moves the list
  // at once, and the next cycle takes that back from the spare register.
  wire [8:0] head_now   = (taken | handed) ? second : head_register;
  wire [8:0] second_now = refill_return ? refill_link : (handed ? spare : second);

  // A push and a pop on one edge hand the pushed entry straight out, so the
  // list itself and the pushed entry's link stay as they were.
  assign head      = head_now;
  assign hand      = push ? push_entry : head_now;

  // Count
  // The number of free entries is the count register corrected by the last
  // cycle's push or pop.
  wire [9:0] count_now = count + {9'd0, returned} - {9'd0, taken};
  wire       available = (count_now != 10'd0);

  // Claims count from the register, which takes a pop or push one cycle
  // after the edge that made it, together with these two flags.
  assign free_count = count;
  assign popped     = taken | handed;
  assign pushed     = returned | handed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken    <= 1'b0;
      handed   <= 1'b0;
      returned <= 1'b0;
    end else begin
      taken    <= pop & ~push & ~clear;
      handed   <= pop & push & ~clear;
      returned <= push & ~pop & ~clear;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      count <= 10'd512;
    end else if (taken | returned) begin
      count <= count_now;
    end
  end

  // Refill of the second register
  // The new head's link is read in the cycle after the pop, and a push in
  // that cycle cancels the read, because the old head then fills the second
  // register.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_return <= 1'b0;
    end else begin
      refill_return <= taken & ~push & ~clear;
    end
  end

  assign refill_read = taken;

  // Head, second and spare
  wire update = push | taken | handed | refill_return;

  always @(posedge clk) begin
    if (clear) begin
      head_register <= 9'd0;
      second        <= 9'd1;
    end else if (update) begin
      head_register <= push ? push_entry : head_now;
      second        <= push ? head_now : second_now;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      spare <= second_now;
    end
  end

  // Checks
  pop_in_slot    : assert property (@(posedge clk) disable iff (!rst_n) pop |-> pop_slot);
  pops_apart     : assert property (@(posedge clk) disable iff (!rst_n) pop |-> ~(taken | handed));
  pushes_apart   : assert property (@(posedge clk) disable iff (!rst_n) push |-> ~(handed | returned));
  pop_from_empty : assert property (@(posedge clk) disable iff (!rst_n) (pop & ~push) |-> available);
  push_past_full : assert property (@(posedge clk) disable iff (!rst_n) (push & ~pop) |-> (count_now != 10'd512));

endmodule
