// ============================================================================
// fail_path.v : carried path state of fails in flight
// ============================================================================

module fail_path (
  input  wire        clk,
  input  wire        rst_n,

  // Input register (cycle 0)
  input  wire        issue_valid,
  input  wire [8:0]  issue_region,
  input  wire [5:0]  issue_path,
  input  wire [5:0]  issue_bit,
  input  wire        clear,

  // Level 0, bank 0 (cycles 1 and 2)
  output wire        root_read,
  output wire        root_write,
  output wire [8:0]  root_address,
  output wire [1:0]  root_child,
  output wire        root_claims,
  output wire        root_free,
  input  wire        root_allocate,
  input  wire        root_stop,
  input  wire        root_overflow,
  input  wire [8:0]  root_pointer,
  input  wire        root_flag,

  // Level 1, bank 1 (cycles 3 and 4)
  output wire        node1_read,
  output wire        node1_write,
  output wire [8:0]  node1_address,
  output wire [1:0]  node1_child,
  output wire        node1_new,
  output wire        node1_claims,
  output wire        node1_free,
  input  wire        node1_allocate,
  input  wire        node1_stop,
  input  wire        node1_overflow,
  input  wire [8:0]  node1_pointer,
  input  wire [3:0]  node1_solid,

  // Level 2, bank 2 (cycles 5 and 6)
  output wire        node2_read,
  output wire        node2_write,
  output wire [8:0]  node2_address,
  output wire [1:0]  node2_child,
  output wire        node2_new,
  output wire        node2_claims,
  output wire        node2_free,
  input  wire        node2_allocate,
  input  wire        node2_stop,
  input  wire        node2_overflow,
  input  wire [8:0]  node2_pointer,
  input  wire [3:0]  node2_solid,

  // Level 3, bank 3 (cycles 7 and 8)
  output wire        leaf_read,
  output wire        leaf_write,
  output wire [8:0]  leaf_address,
  output wire [5:0]  leaf_bit,
  output wire        leaf_new,
  output wire        leaf_free,
  input  wire        leaf_full,

  // Free lists of banks 1 to 3
  input  wire [8:0]  hand1,
  input  wire [8:0]  hand2,
  input  wire [8:0]  hand3,
  input  wire [8:0]  head1,
  input  wire [8:0]  head2,
  output wire        push1,
  output wire        push2,
  output wire        push3,
  output wire [8:0]  freed1,
  output wire [8:0]  freed2,
  output wire [8:0]  freed3,
  input  wire [9:0]  free_count1,
  input  wire [9:0]  free_count2,
  input  wire [9:0]  free_count3,
  input  wire [3:1]  popped,
  input  wire [3:1]  pushed,

  // Pending writes (cycle 10)
  output wire        root_insert,
  output wire [8:0]  root_insert_address,
  output wire [8:0]  root_insert_value,
  output wire        node1_insert,
  output wire [8:0]  node1_insert_value,
  output wire        node1_insert_whole,
  output wire        node2_insert,
  output wire [8:0]  node2_insert_value,
  output wire        node2_insert_whole,
  output wire        leaf_insert,

  // Events
  output wire        pipeline_empty,
  output wire        gap_event,
  output wire        exit_fail,
  output wire        exit_solid,
  output wire        exit_dropped,
  output wire        exit_overflow,
  output wire        exit_collapse
);

  // Level 0 record
  reg        l0_valid;
  reg        l0_phase;
  reg  [8:0] l0_region;
  reg  [5:0] l0_path;
  reg  [5:0] l0_bit;
  reg  [3:1] l0_avail;
  reg        l0_live;
  reg        l0_solid;
  reg  [2:0] l0_number;

  // Level 1 record
  reg        l1_valid;
  reg        l1_phase;
  reg  [8:0] l1_region;
  reg  [5:0] l1_path;
  reg  [5:0] l1_bit;
  reg  [3:2] l1_avail;
  reg        l1_live;
  reg        l1_solid;
  reg        l1_dropped;
  reg        l1_flag;
  reg  [8:0] l1_pointer_read;
  reg  [8:0] l1_pointer_alloc;
  reg        l1_new;
  reg  [2:0] l1_number;

  // Level 2 record
  reg        l2_valid;
  reg        l2_phase;
  reg  [8:0] l2_region;
  reg  [5:0] l2_path;
  reg  [5:0] l2_bit;
  reg        l2_avail;
  reg        l2_live;
  reg        l2_solid;
  reg        l2_dropped;
  reg        l2_flag;
  reg  [8:0] l2_node1;
  reg  [3:0] l2_solid1;
  reg  [8:0] l2_pointer_read;
  reg  [8:0] l2_pointer_alloc;
  reg        l2_new;
  reg  [2:0] l2_number;

  // Level 3 record
  reg        l3_valid;
  reg        l3_phase;
  reg  [8:0] l3_region;
  reg  [5:0] l3_path;
  reg  [5:0] l3_bit;
  reg        l3_live;
  reg        l3_solid;
  reg        l3_dropped;
  reg        l3_flag;
  reg  [8:0] l3_node1;
  reg  [8:0] l3_node2;
  reg  [3:0] l3_solid1;
  reg  [3:0] l3_solid2;
  reg  [8:0] l3_pointer_read;
  reg  [8:0] l3_pointer_alloc;
  reg        l3_new;
  reg  [2:0] l3_number;

  // Collapse record (cycles 9 and 10)
  reg        l4_valid;
  reg        l4_phase;
  reg  [8:0] l4_region;
  reg  [5:0] l4_path;
  reg        l4_live;
  reg        l4_solid;
  reg        l4_dropped;
  reg        l4_flag;
  reg  [8:0] l4_node1;
  reg  [8:0] l4_node2;
  reg  [8:0] l4_leaf;
  reg        l4_others1;
  reg        l4_others2;
  reg        l4_leaf_new;
  reg  [1:0] l4_height;
  reg  [2:0] l4_number;

  // Occupancy
  // Issue is at most every second cycle, so each level holds one fail for
  // its read cycle (phase 0) and its write cycle (phase 1).
  wire l0_leave = l0_valid & l0_phase;
  wire l1_leave = l1_valid & l1_phase;
  wire l2_leave = l2_valid & l2_phase;
  wire l3_leave = l3_valid & l3_phase;
  wire l4_leave = l4_valid & l4_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
      l0_phase <= 1'b0;
      l1_valid <= 1'b0;
      l1_phase <= 1'b0;
      l2_valid <= 1'b0;
      l2_phase <= 1'b0;
      l3_valid <= 1'b0;
      l3_phase <= 1'b0;
      l4_valid <= 1'b0;
      l4_phase <= 1'b0;
    end else begin
      l0_valid <= issue_valid | (l0_valid & ~l0_phase);
      l0_phase <= l0_valid & ~l0_phase;
      l1_valid <= l0_leave | (l1_valid & ~l1_phase);
      l1_phase <= l1_valid & ~l1_phase;
      l2_valid <= l1_leave | (l2_valid & ~l2_phase);
      l2_phase <= l2_valid & ~l2_phase;
      l3_valid <= l2_leave | (l3_valid & ~l3_phase);
      l3_phase <= l3_valid & ~l3_phase;
      l4_valid <= l3_leave | (l4_valid & ~l4_phase);
      l4_phase <= l4_valid & ~l4_phase;
    end
  end

  // Collapse being decided (cycle 10)
  wire collapse = l4_leave & (l4_height != 2'd0);

  // Overflow flag decided (cycle 10)
  wire flag_write = l4_leave & l4_dropped & ~l4_flag;

  // A younger fail into the region whose flag is set here carries the flag
  // from now on, so that the region's overflow is counted once. One that
  // reads the root in this cycle sees the pending write instead.
  wire       flag_match0  = flag_write & (l0_region == l4_region);
  wire       flag_match1  = flag_write & (l1_region == l4_region);
  wire       flag_match2  = flag_write & (l2_region == l4_region);
  wire       flag_match3  = flag_write & (l3_region == l4_region);

  // Correction of younger fails
  wire       l0_stop;
  wire       l1_stop;
  wire [3:0] l1_fix1;
  wire       l2_stop;
  wire [3:0] l2_fix1;
  wire [3:0] l2_fix2;
  wire       l3_stop;
  wire [3:0] l3_fix1;
  wire [3:0] l3_fix2;

  collapse_match u_match0 (
    .collapse        (collapse),
    .height          (l4_height),
    .collapse_region (l4_region),
    .collapse_path   (l4_path),
    .region          (l0_region),
    .path            (l0_path),
    .stop            (l0_stop),
    .node1_fix       (),
    .node2_fix       ()
  );

  collapse_match u_match1 (
    .collapse        (collapse),
    .height          (l4_height),
    .collapse_region (l4_region),
    .collapse_path   (l4_path),
    .region          (l1_region),
    .path            (l1_path),
    .stop            (l1_stop),
    .node1_fix       (l1_fix1),
    .node2_fix       ()
  );

  collapse_match u_match2 (
    .collapse        (collapse),
    .height          (l4_height),
    .collapse_region (l4_region),
    .collapse_path   (l4_path),
    .region          (l2_region),
    .path            (l2_path),
    .stop            (l2_stop),
    .node1_fix       (l2_fix1),
    .node2_fix       (l2_fix2)
  );

  collapse_match u_match3 (
    .collapse        (collapse),
    .height          (l4_height),
    .collapse_region (l4_region),
    .collapse_path   (l4_path),
    .region          (l3_region),
    .path            (l3_path),
    .stop            (l3_stop),
    .node1_fix       (l3_fix1),
    .node2_fix       (l3_fix2)
  );

  // Claims
  // A fail may take an entry of bank b only where the bank's count, with the
  // entries that the last b fails took added back and those that the last
  // five fails freed left out, exceeds b. The count register follows a pop
  // or push two cycles after its edge, so these windows hold every older
  // fail whose pop or push is still to come, and the outcome depends on the
  // stream alone. Each fail is numbered modulo eight, and its pops and pushes
  // are held by its age, the number of fails issued since it: took<b>[a] and
  // gave<b>[a] for the fail of age a, each window moving on at an issue.
  reg  [2:0]  issue_number;
  reg  [2:0]  push_number;
  reg  [1:1]  took1;
  reg  [2:1]  took2;
  reg  [3:1]  took3;
  reg  [5:1]  gave1;
  reg  [5:1]  gave2;
  reg  [5:1]  gave3;

  wire [10:0] took_recent1 = {10'd0, took1[1]};
  wire [10:0] took_recent2 = {10'd0, took2[1]} + {10'd0, took2[2]};
  wire [10:0] took_recent3 = {10'd0, took3[1]} + {10'd0, took3[2]} + {10'd0, took3[3]};
  wire [10:0] gave_recent1 = {10'd0, gave1[1]} + {10'd0, gave1[2]} + {10'd0, gave1[3]} + {10'd0, gave1[4]} + {10'd0, gave1[5]};
  wire [10:0] gave_recent2 = {10'd0, gave2[1]} + {10'd0, gave2[2]} + {10'd0, gave2[3]} + {10'd0, gave2[4]} + {10'd0, gave2[5]};
  wire [10:0] gave_recent3 = {10'd0, gave3[1]} + {10'd0, gave3[2]} + {10'd0, gave3[3]} + {10'd0, gave3[4]} + {10'd0, gave3[5]};

  wire [3:1]  claims;
  assign claims[1] = ({1'b0, free_count1} + took_recent1) > (11'd1 + gave_recent1);
  assign claims[2] = ({1'b0, free_count2} + took_recent2) > (11'd2 + gave_recent2);
  assign claims[3] = ({1'b0, free_count3} + took_recent3) > (11'd3 + gave_recent3);

  always @(posedge clk) begin
    if (clear) begin
      issue_number <= 3'd0;
    end else if (issue_valid) begin
      issue_number <= issue_number + 3'd1;
    end
  end

  // A push is seen in the cycle after the collapse that made it
  always @(posedge clk) begin
    if (l4_leave) begin
      push_number <= l4_number;
    end
  end

  // Pops and pushes of each fail, seen with the count register, at the
  // fail's age after this edge
  function [5:1] age_bit;
    input [3:0] age;
    integer i;
    begin
      for (i = 1; i <= 5; i = i + 1) begin
        age_bit[i] = (age == i);
      end
    end
  endfunction

  wire [3:0]  pop_age1 = {1'b0, issue_number - l1_number} + {3'd0, issue_valid};
  wire [3:0]  pop_age2 = {1'b0, issue_number - l2_number} + {3'd0, issue_valid};
  wire [3:0]  pop_age3 = {1'b0, issue_number - l3_number} + {3'd0, issue_valid};
  wire [3:0]  push_age = {1'b0, issue_number - push_number} + {3'd0, issue_valid};

  wire [5:1]  pop_at1  = age_bit(pop_age1) & {5{popped[1]}};
  wire [5:1]  pop_at2  = age_bit(pop_age2) & {5{popped[2]}};
  wire [5:1]  pop_at3  = age_bit(pop_age3) & {5{popped[3]}};
  wire [5:1]  push_at1 = age_bit(push_age) & {5{pushed[1]}};
  wire [5:1]  push_at2 = age_bit(push_age) & {5{pushed[2]}};
  wire [5:1]  push_at3 = age_bit(push_age) & {5{pushed[3]}};

  always @(posedge clk) begin
    if (clear) begin
      took1 <= 1'd0;
      took2 <= 2'd0;
      took3 <= 3'd0;
      gave1 <= 5'd0;
      gave2 <= 5'd0;
      gave3 <= 5'd0;
    end else begin
      took1 <= (issue_valid ? 1'b0                : took1) | pop_at1[1:1];
      took2 <= (issue_valid ? {took2[1:1], 1'b0}  : took2) | pop_at2[2:1];
      took3 <= (issue_valid ? {took3[2:1], 1'b0}  : took3) | pop_at3[3:1];
      gave1 <= (issue_valid ? {gave1[4:1], 1'b0}  : gave1) | push_at1;
      gave2 <= (issue_valid ? {gave2[4:1], 1'b0}  : gave2) | push_at2;
      gave3 <= (issue_valid ? {gave3[4:1], 1'b0}  : gave3) | push_at3;
    end
  end

  // Level 0, root read and write
  always @(posedge clk) begin
    if (issue_valid) begin
      l0_region <= issue_region;
      l0_path   <= issue_path;
      l0_bit    <= issue_bit;
      l0_avail  <= claims;
      l0_live   <= 1'b1;
      l0_solid  <= 1'b0;
      l0_number <= issue_number;
    end else if (l0_valid & ~l0_phase) begin
      l0_live   <= l0_live & ~l0_stop;
      l0_solid  <= l0_solid | (l0_live & l0_stop);
    end
  end

  assign root_read    = l0_valid & ~l0_phase & l0_live;
  assign root_write   = l0_valid & l0_phase & l0_live;
  assign root_address = l0_region;
  assign root_child   = l0_path[5:4];
  assign root_claims  = &l0_avail;
  assign root_free    = ~(l0_valid & l0_live);

  // Level 1, decision of level 0 with both candidate pointers
  always @(posedge clk) begin
    if (l0_leave) begin
      l1_region        <= l0_region;
      l1_path          <= l0_path;
      l1_bit           <= l0_bit;
      l1_avail         <= l0_avail[3:2];
      l1_live          <= l0_live & ~l0_stop & ~root_stop & ~root_overflow;
      l1_solid         <= l0_solid | (l0_live & l0_stop) | root_stop;
      l1_dropped       <= root_overflow & ~l0_stop;
      l1_flag          <= root_flag | flag_match0;
      l1_pointer_read  <= root_pointer;
      l1_pointer_alloc <= hand1;
      l1_new           <= root_allocate;
      l1_number        <= l0_number;
    end else if (l1_valid & ~l1_phase) begin
      l1_live          <= l1_live & ~l1_stop;
      l1_solid         <= l1_solid | (l1_live & l1_stop);
      l1_flag          <= l1_flag | flag_match1;
    end
  end

  wire [8:0] l1_address = l1_new ? l1_pointer_alloc : l1_pointer_read;

  assign node1_read    = l1_valid & ~l1_phase & l1_live & ~l1_new;
  assign node1_write   = l1_valid & l1_phase & l1_live;
  assign node1_address = l1_address;
  assign node1_child   = l1_path[3:2];
  assign node1_new     = l1_new;
  assign node1_claims  = &l1_avail;
  assign node1_free    = ~(l1_valid & l1_live);

  // Level 2, decision of level 1
  always @(posedge clk) begin
    if (l1_leave) begin
      l2_region        <= l1_region;
      l2_path          <= l1_path;
      l2_bit           <= l1_bit;
      l2_avail         <= l1_avail[3];
      l2_live          <= l1_live & ~l1_stop & ~node1_stop & ~node1_overflow;
      l2_solid         <= l1_solid | (l1_live & l1_stop) | node1_stop;
      l2_dropped       <= l1_dropped | (node1_overflow & ~l1_stop);
      l2_flag          <= l1_flag | flag_match1;
      l2_node1         <= l1_address;
      l2_solid1        <= node1_solid | l1_fix1;
      l2_pointer_read  <= node1_pointer;
      l2_pointer_alloc <= hand2;
      l2_new           <= node1_allocate;
      l2_number        <= l1_number;
    end else if (l2_valid & ~l2_phase) begin
      l2_live          <= l2_live & ~l2_stop;
      l2_solid         <= l2_solid | (l2_live & l2_stop);
      l2_flag          <= l2_flag | flag_match2;
      l2_solid1        <= l2_solid1 | l2_fix1;
    end
  end

  wire [8:0] l2_address = l2_new ? l2_pointer_alloc : l2_pointer_read;

  assign node2_read    = l2_valid & ~l2_phase & l2_live & ~l2_new;
  assign node2_write   = l2_valid & l2_phase & l2_live;
  assign node2_address = l2_address;
  assign node2_child   = l2_path[1:0];
  assign node2_new     = l2_new;
  assign node2_claims  = l2_avail;
  assign node2_free    = ~(l2_valid & l2_live);

  // Level 3, decision of level 2
  always @(posedge clk) begin
    if (l2_leave) begin
      l3_region        <= l2_region;
      l3_path          <= l2_path;
      l3_bit           <= l2_bit;
      l3_live          <= l2_live & ~l2_stop & ~node2_stop & ~node2_overflow;
      l3_solid         <= l2_solid | (l2_live & l2_stop) | node2_stop;
      l3_dropped       <= l2_dropped | (node2_overflow & ~l2_stop);
      l3_flag          <= l2_flag | flag_match2;
      l3_node1         <= l2_node1;
      l3_node2         <= l2_address;
      l3_solid1        <= l2_solid1 | l2_fix1;
      l3_solid2        <= node2_solid | l2_fix2;
      l3_pointer_read  <= node2_pointer;
      l3_pointer_alloc <= hand3;
      l3_new           <= node2_allocate;
      l3_number        <= l2_number;
    end else if (l3_valid & ~l3_phase) begin
      l3_live          <= l3_live & ~l3_stop;
      l3_solid         <= l3_solid | (l3_live & l3_stop);
      l3_flag          <= l3_flag | flag_match3;
      l3_solid1        <= l3_solid1 | l3_fix1;
      l3_solid2        <= l3_solid2 | l3_fix2;
    end
  end

  wire [8:0] l3_address = l3_new ? l3_pointer_alloc : l3_pointer_read;

  // A younger fail into a leaf that is freed in this very cycle loses its
  // write here, because its enable still comes from registers.
  assign leaf_read    = l3_valid & ~l3_phase & l3_live & ~l3_new;
  assign leaf_write   = l3_valid & l3_phase & l3_live & ~l3_stop;
  assign leaf_address = l3_address;
  assign leaf_bit     = l3_bit;
  assign leaf_new     = l3_new;
  assign leaf_free    = ~(l3_valid & l3_live);

  // Collapse record with the other children of each node on the path
  wire [3:0] l3_path1   = 4'b0001 << l3_path[3:2];
  wire [3:0] l3_path2   = 4'b0001 << l3_path[1:0];
  wire [3:0] l3_final1  = l3_solid1 | l3_fix1 | l3_path1;
  wire [3:0] l3_final2  = l3_solid2 | l3_fix2 | l3_path2;

  always @(posedge clk) begin
    if (l3_leave) begin
      l4_region   <= l3_region;
      l4_path     <= l3_path;
      l4_live     <= l3_live & ~l3_stop;
      l4_solid    <= l3_solid | (l3_live & l3_stop);
      l4_dropped  <= l3_dropped;
      l4_flag     <= l3_flag | flag_match3;
      l4_node1    <= l3_node1;
      l4_node2    <= l3_node2;
      l4_leaf     <= l3_address;
      l4_others1  <= &l3_final1;
      l4_others2  <= &l3_final2;
      l4_leaf_new <= l3_new;
      l4_number   <= l3_number;
    end
  end

  // Collapse height (cycle 9)
  wire leaf_collapse = leaf_full & l4_live & ~l4_leaf_new;

  always @(posedge clk) begin
    if (l4_valid & ~l4_phase) begin
      l4_height <= leaf_collapse ? (l4_others2 ? (l4_others1 ? 2'd3 : 2'd2) : 2'd1) : 2'd0;
    end
  end

  // Collapse decided (cycle 10)
  wire [1:0] child0 = l4_path[5:4];
  wire [1:0] child1 = l4_path[3:2];
  wire [1:0] child2 = l4_path[1:0];
  wire       top0   = (l4_height == 2'd3);

  // Bit-set values over word bits 35 to 27 (flag at 0, child c at 2c+1 and 2c+2)
  wire [8:0] solid_value0 = {{2{child0 == 2'd3}}, {2{child0 == 2'd2}}, {2{child0 == 2'd1}}, {2{child0 == 2'd0}}, 1'b0};
  wire [8:0] solid_value1 = {{2{child1 == 2'd3}}, {2{child1 == 2'd2}}, {2{child1 == 2'd1}}, {2{child1 == 2'd0}}, 1'b0};
  wire [8:0] solid_value2 = {{2{child2 == 2'd3}}, {2{child2 == 2'd2}}, {2{child2 == 2'd1}}, {2{child2 == 2'd0}}, 1'b0};

  assign push3  = collapse;
  assign push2  = collapse & l4_height[1];
  assign push1  = collapse & top0;
  assign freed1 = l4_node1;
  assign freed2 = l4_node2;
  assign freed3 = l4_leaf;

  assign root_insert         = (collapse & top0) | flag_write;
  assign root_insert_address = l4_region;
  assign root_insert_value   = collapse ? solid_value0 : 9'd1;
  assign node1_insert        = collapse & l4_height[1];
  assign node1_insert_value  = top0 ? head1 : solid_value1;
  assign node1_insert_whole  = top0;
  assign node2_insert        = collapse;
  assign node2_insert_value  = l4_height[1] ? head2 : solid_value2;
  assign node2_insert_whole  = l4_height[1];
  assign leaf_insert         = collapse;

  // Events
  assign pipeline_empty = ~(l0_valid | l1_valid | l2_valid | l3_valid | l4_valid);
  assign gap_event      = collapse | flag_write;
  assign exit_fail      = l4_leave;
  assign exit_solid     = l4_leave & l4_solid;
  assign exit_dropped   = l4_leave & l4_dropped;
  assign exit_overflow  = flag_write;
  assign exit_collapse  = collapse;

  // Checks
  leaf_latency  : assert property (@(posedge clk) disable iff (!rst_n) leaf_write |-> ($past(issue_valid, 8) && ($past(issue_region, 8) == l3_region)));
  live_collapse : assert property (@(posedge clk) disable iff (!rst_n) collapse |-> (l4_live & ~l4_solid & ~l4_dropped));

endmodule
