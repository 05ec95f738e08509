// ============================================================================
// hrs_pkg.sv -- shared sizes, formats and hash constants
// ============================================================================
package hrs_pkg;

  // sizes
  localparam int VQ_DEPTH    = 32;
  localparam int HIT_CREDITS = 4;
  localparam int LANE_DEPTH  = 4;
  localparam int BANKS       = 8;
  localparam int LANES       = 8;
  localparam int TAGS        = 32;
  localparam int HOLD_DRAIN  = 6;

  // field widths
  localparam int LABEL_W     = 13;
  localparam int TAG_W       = 5;
  localparam int PAIR_W      = 4;
  localparam int KEY_W       = 26;
  localparam int PROBE_W     = 75;
  localparam int HIT_W       = 32;
  localparam int RULE_ID_W   = 12;
  localparam int HDR_W       = 120;
  localparam int RES_W       = 64;

  // probe fields
  localparam int PROBE_SRC_LABEL_LSB = 62;
  localparam int PROBE_DST_LABEL_LSB = 49;
  localparam int PROBE_SRC_PORT_LSB  = 33;
  localparam int PROBE_DST_PORT_LSB  = 17;
  localparam int PROBE_PROTOCOL_LSB  = 9;
  localparam int PROBE_TAG_LSB       = 4;
  localparam int PROBE_PAIR_LSB      = 0;

  // bank control operations
  localparam logic [2:0] CTL_STAGE_WRITE    = 3'd0;
  localparam logic [2:0] CTL_STAGE_READ     = 3'd1;
  localparam logic [2:0] CTL_MEM_WRITE      = 3'd2;
  localparam logic [2:0] CTL_MEM_READ       = 3'd3;
  localparam logic [2:0] CTL_COUNTER_ADD    = 3'd4;
  localparam logic [2:0] CTL_COUNTER_REMOVE = 3'd5;
  localparam logic [2:0] CTL_CLEAR          = 3'd6;

  // bank table targets
  localparam logic [2:0] TARGET_COUNTER0 = 3'd0;
  localparam logic [2:0] TARGET_COUNTER1 = 3'd1;
  localparam logic [2:0] TARGET_COUNTER2 = 3'd2;
  localparam logic [2:0] TARGET_INDEX    = 3'd3;
  localparam logic [2:0] TARGET_RULE0    = 3'd4;
  localparam logic [2:0] TARGET_RULE1    = 3'd5;

  // APB commands
  localparam logic [3:0] CMD_TRIE_WRITE     = 4'd1;
  localparam logic [3:0] CMD_TRIE_READ      = 4'd2;
  localparam logic [3:0] CMD_BANK_WRITE     = 4'd3;
  localparam logic [3:0] CMD_BANK_READ      = 4'd4;
  localparam logic [3:0] CMD_COUNTER_ADD    = 4'd5;
  localparam logic [3:0] CMD_COUNTER_REMOVE = 4'd6;

  // H3 hash constants, entry i for key bit i
  localparam logic [11:0] FILTER_HASH0 [KEY_W] = '{
    12'h63a, 12'h4ab, 12'h3ac, 12'h626, 12'hbaf, 12'h123, 12'h01a, 12'ha71, 12'hf6c,
    12'h191, 12'ha5d, 12'hf31, 12'he18, 12'h23e, 12'h6bc, 12'h2d2, 12'hfef, 12'h751,
    12'h422, 12'h49d, 12'h972, 12'h94f, 12'h4db, 12'h3d9, 12'he6f, 12'h239};
  localparam logic [11:0] FILTER_HASH1 [KEY_W] = '{
    12'h66e, 12'heae, 12'hb2b, 12'h2c8, 12'h022, 12'hf2f, 12'h40c, 12'hde3, 12'h8ed,
    12'h38c, 12'h168, 12'h87b, 12'hba2, 12'h589, 12'ha99, 12'hbd6, 12'h539, 12'h7a7,
    12'hf9f, 12'h9f2, 12'h855, 12'h4fe, 12'h991, 12'h015, 12'h9b8, 12'h520};
  localparam logic [11:0] FILTER_HASH2 [KEY_W] = '{
    12'h1aa, 12'hf7a, 12'hf94, 12'ha8a, 12'h2a0, 12'h64d, 12'hdc0, 12'hf9d, 12'h5fe,
    12'he49, 12'h34c, 12'h8dc, 12'ha8e, 12'hde0, 12'h2b9, 12'h706, 12'hfb2, 12'hf30,
    12'h229, 12'h64a, 12'h860, 12'h41c, 12'h2df, 12'h73c, 12'h9b7, 12'h762};
  localparam logic [7:0] INDEX_HASH [KEY_W] = '{
    8'hcf, 8'h42, 8'h05, 8'h19, 8'h0c, 8'h4b, 8'hb3, 8'hdf, 8'he1, 8'h7c, 8'h45, 8'hfb, 8'h50,
    8'h51, 8'h67, 8'h70, 8'h78, 8'hc9, 8'h04, 8'hf8, 8'h43, 8'h0c, 8'hb4, 8'h48, 8'h73, 8'hcb};

endpackage
