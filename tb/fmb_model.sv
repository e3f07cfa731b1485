// ============================================================================
// fmb_model.sv : reference model of one site's fail map
// ============================================================================

package fmb_model_pkg;

  // --------------------------------------------------------------------------
  // Record kinds and child states
  // --------------------------------------------------------------------------

  localparam logic [2:0] KIND_ROOT   = 3'd1;
  localparam logic [2:0] KIND_NODE32 = 3'd2;
  localparam logic [2:0] KIND_NODE16 = 3'd3;
  localparam logic [2:0] KIND_LEAF   = 3'd4;
  localparam logic [2:0] KIND_COUNT0 = 3'd5;
  localparam logic [2:0] KIND_COUNT1 = 3'd6;

  localparam logic [1:0] CHILD_EMPTY   = 2'b00;
  localparam logic [1:0] CHILD_PARTIAL = 2'b01;
  localparam logic [1:0] CHILD_SOLID   = 2'b11;

  localparam logic [7:0] ALL_SOLID = 8'hFF;

  localparam int REGIONS = 512;
  localparam int ENTRIES = 512;

  typedef struct {
    logic [2:0]  kind;
    logic [63:0] data;
  } record_t;

  // --------------------------------------------------------------------------
  // Fail word helpers
  // --------------------------------------------------------------------------

  // Fail word from a region, a child index at each level and a leaf bit
  function automatic logic [31:0] fail_at(int region, int c1, int c2, int c3, int leaf_bit);
    logic [5:0] row;
    logic [5:0] column;
    row    = {c1[1], c2[1], c3[1], leaf_bit[5:3]};
    column = {c1[0], c2[0], c3[0], leaf_bit[2:0]};
    return {1'b0, 10'd0, region[8:0], row, column};
  endfunction

  function automatic logic [31:0] site_command(int value);
    return {1'b1, 1'b0, 6'h00, value[23:0]};
  endfunction

  function automatic logic [31:0] top_write(int address, int value);
    return {1'b1, 1'b1, address[5:0], value[23:0]};
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      KIND_ROOT:   return "ROOT";
      KIND_NODE32: return "NODE32";
      KIND_NODE16: return "NODE16";
      KIND_LEAF:   return "LEAF";
      KIND_COUNT0: return "COUNT0";
      KIND_COUNT1: return "COUNT1";
      default:     return $sformatf("KIND%0d", kind);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One site's map, free counts and counters, in stream order
  // --------------------------------------------------------------------------

  class fmb_site_model;

    logic [7:0]  root_states [REGIONS];
    bit          overflow    [REGIONS];

    // Keys: level 1 node region*4+c1, level 2 node that*4+c2, leaf that*4+c3
    logic [7:0]  node32 [int];
    logic [7:0]  node16 [int];
    logic [63:0] leaf   [int];

    int          free1;
    int          free2;
    int          free3;

    longint      accepted;
    longint      solid_fails;
    int          dropped;
    int          collapses;
    int          overflows;

    // Levels climbed by collapses since CLEAR
    int          levels_climbed;

    // Entries of banks 1 to 3 taken and freed by the last five fails, newest first
    bit [3:1]    taken_recent [5];
    bit [3:1]    freed_recent [5];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (root_states[r]) begin
        root_states[r] = 8'h00;
        overflow[r]    = 1'b0;
      end
      node32.delete();
      node16.delete();
      leaf.delete();
      free1          = ENTRIES;
      free2          = ENTRIES;
      free3          = ENTRIES;
      accepted       = 0;
      solid_fails    = 0;
      dropped        = 0;
      collapses      = 0;
      overflows      = 0;
      levels_climbed = 0;
      foreach (taken_recent[i]) begin
        taken_recent[i] = 3'b000;
        freed_recent[i] = 3'b000;
      end
    endfunction

    function int free_count(int bank);
      case (bank)
        1:       return free1;
        2:       return free2;
        default: return free3;
      endcase
    endfunction

    // Claim on bank b: its free count, plus what the last b fails took from
    // it, less what the last five fails freed into it
    function int claim(int bank);
      int count;
      count = free_count(bank);
      for (int i = 0; i < bank; i++) count += taken_recent[i][bank];
      for (int i = 0; i < 5; i++) count -= freed_recent[i][bank];
      return count;
    endfunction

    static function logic [1:0] child(logic [7:0] states, int c);
      return states[2*c +: 2];
    endfunction

    static function logic [7:0] with_child(logic [7:0] states, int c, logic [1:0] state);
      logic [7:0] result;
      result           = states;
      result[2*c +: 2] = state;
      return result;
    endfunction

    local function void count32(ref longint value);
      if (value < 64'hFFFF_FFFF) value++;
    endfunction

    local function void count16(ref int value);
      if (value < 32'hFFFF) value++;
    endfunction

    // A fail word taken by the site, kept in the history of the last five
    function void apply_fail(logic [31:0] word);
      bit [3:1] taken;
      bit [3:1] freed;
      map_fail(word, taken, freed);
      for (int i = 4; i > 0; i--) begin
        taken_recent[i] = taken_recent[i - 1];
        freed_recent[i] = freed_recent[i - 1];
      end
      taken_recent[0] = taken;
      freed_recent[0] = freed;
    endfunction

    // Steps 1 to 5 of the fail map's behaviour in stream order
    local function void map_fail(logic [31:0] word, output bit [3:1] taken, output bit [3:1] freed);
      int         region;
      logic [5:0] row;
      logic [5:0] column;
      int         c1;
      int         c2;
      int         c3;
      int         leaf_bit;
      int         key1;
      int         key2;
      int         key3;
      int         level;
      bit         drop;

      taken    = 3'b000;
      freed    = 3'b000;
      region   = word[20:12];
      row      = word[11:6];
      column   = word[5:0];
      c1       = {row[5], column[5]};
      c2       = {row[4], column[4]};
      c3       = {row[3], column[3]};
      leaf_bit = {row[2:0], column[2:0]};
      key1     = region * 4 + c1;
      key2     = key1 * 4 + c2;
      key3     = key2 * 4 + c3;

      count32(accepted);

      // descent to the first child that is not partial
      level = 3;
      case (child(root_states[region], c1))
        CHILD_SOLID: begin
          count32(solid_fails);
          return;
        end
        CHILD_EMPTY: level = 0;
        default: begin
          case (child(node32[key1], c2))
            CHILD_SOLID: begin
              count32(solid_fails);
              return;
            end
            CHILD_EMPTY: level = 1;
            default: begin
              case (child(node16[key2], c3))
                CHILD_SOLID: begin
                  count32(solid_fails);
                  return;
                end
                CHILD_EMPTY: level = 2;
                default: level = 3;
              endcase
            end
          endcase
        end
      endcase

      // allocation below the first empty child
      if (level < 3) begin
        drop = 1'b0;
        for (int bank = level + 1; bank <= 3; bank++) if (claim(bank) <= bank) drop = 1'b1;
        if (drop) begin
          count16(dropped);
          if (!overflow[region]) count16(overflows);
          overflow[region] = 1'b1;
          return;
        end
        if (level == 0) begin
          root_states[region] = with_child(root_states[region], c1, CHILD_PARTIAL);
          node32[key1]        = with_child(8'h00, c2, CHILD_PARTIAL);
          free1--;
          taken[1] = 1'b1;
        end
        if (level <= 1) begin
          if (level == 1) node32[key1] = with_child(node32[key1], c2, CHILD_PARTIAL);
          node16[key2] = with_child(8'h00, c3, CHILD_PARTIAL);
          free2--;
          taken[2] = 1'b1;
        end
        if (level == 2) node16[key2] = with_child(node16[key2], c3, CHILD_PARTIAL);
        leaf[key3] = 64'd1 << leaf_bit;
        free3--;
        taken[3] = 1'b1;
        return;
      end

      // bit set and collapse
      leaf[key3] |= 64'd1 << leaf_bit;
      if (leaf[key3] != '1) return;
      count16(collapses);
      leaf.delete(key3);
      free3++;
      freed[3] = 1'b1;
      levels_climbed++;
      node16[key2] = with_child(node16[key2], c3, CHILD_SOLID);
      if (node16[key2] != ALL_SOLID) return;
      node16.delete(key2);
      free2++;
      freed[2] = 1'b1;
      levels_climbed++;
      node32[key1] = with_child(node32[key1], c2, CHILD_SOLID);
      if (node32[key1] != ALL_SOLID) return;
      node32.delete(key1);
      free1++;
      freed[1] = 1'b1;
      levels_climbed++;
      root_states[region] = with_child(root_states[region], c1, CHILD_SOLID);
    endfunction

    // Records of a DUMP, in order
    function void dump(ref record_t records[$]);
      record_t record;
      int      key1;
      int      key2;
      int      key3;

      for (int region = 0; region < REGIONS; region++) begin
        if (root_states[region] == 8'h00 && !overflow[region]) continue;
        record.kind = KIND_ROOT;
        record.data = 64'd0;
        record.data[8:0]   = region[8:0];
        record.data[16:9]  = root_states[region];
        record.data[17]    = overflow[region];
        records.push_back(record);
        for (int c1 = 0; c1 < 4; c1++) begin
          if (child(root_states[region], c1) != CHILD_PARTIAL) continue;
          key1 = region * 4 + c1;
          record.kind = KIND_NODE32;
          record.data = 64'd0;
          record.data[8:0]   = region[8:0];
          record.data[10:9]  = c1[1:0];
          record.data[22:15] = node32[key1];
          records.push_back(record);
          for (int c2 = 0; c2 < 4; c2++) begin
            if (child(node32[key1], c2) != CHILD_PARTIAL) continue;
            key2 = key1 * 4 + c2;
            record.kind = KIND_NODE16;
            record.data = 64'd0;
            record.data[8:0]   = region[8:0];
            record.data[10:9]  = c1[1:0];
            record.data[12:11] = c2[1:0];
            record.data[22:15] = node16[key2];
            records.push_back(record);
            for (int c3 = 0; c3 < 4; c3++) begin
              if (child(node16[key2], c3) != CHILD_PARTIAL) continue;
              key3 = key2 * 4 + c3;
              record.kind = KIND_LEAF;
              record.data = leaf[key3];
              records.push_back(record);
            end
          end
        end
      end

      record.kind = KIND_COUNT0;
      record.data = {solid_fails[31:0], accepted[31:0]};
      records.push_back(record);
      record.kind = KIND_COUNT1;
      record.data = {16'd0, overflows[15:0], collapses[15:0], dropped[15:0]};
      records.push_back(record);
    endfunction

    // Any fail accepted since CLEAR, which makes a site refuse BIST
    function bit has_fails();
      return accepted != 0;
    endfunction

  endclass

endpackage
