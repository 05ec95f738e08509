// ============================================================================
// trie_lookup.sv -- four-level multibit trie of one address field
// ============================================================================
module trie_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // pipeline step, shared by both fields
  input  logic             advance,

  // request from the header input register
  input  logic             request_valid,
  input  logic [31:0]      request_address,

  // labels of the lookup in the last level
  output logic [3:0]       result_label_valid,
  output logic [3:0][10:0] result_label_number,

  // table port, control has priority
  input  logic [3:0]       table_read,
  input  logic [3:0]       table_write,
  input  logic [10:0]      table_row,
  input  logic [38:0]      table_wdata,
  output logic [38:0]      table_rdata
);

  typedef struct packed {
    logic        child_valid;
    logic [4:0]  child_node;
    logic        label_valid;
    logic [10:0] label_number;
  } entry_t;

  typedef struct packed {
    logic        valid;
    logic [10:0] number;
  } label_t;

  // --------------------------------------------------------------------------
  // Level context registers
  // --------------------------------------------------------------------------
  // Register k holds the lookup whose level k read data is on the SRAM
  // output (or in the replay register of level k).
  logic             level0_walk;
  logic             level0_odd;
  logic [20:0]      level0_rest;

  logic             level1_walk;
  logic             level1_odd;
  logic [13:0]      level1_rest;
  label_t           level1_label;

  logic             level2_walk;
  logic             level2_odd;
  logic [6:0]       level2_rest;
  label_t [1:0]     level2_label;

  logic             level3_walk;
  logic             level3_odd;
  label_t [2:0]     level3_label;

  // per-level views
  logic [3:0]       level_walk;
  logic [3:0]       level_odd;
  logic [3:0]       lookup_read;
  logic [3:0][10:0] lookup_word;
  logic [3:0][38:0] sram_rdata;
  logic [3:0]       control_read;
  entry_t [3:0]     level_entry;
  label_t [3:0]     level_label;

  assign level_walk = {level3_walk, level2_walk, level1_walk, level0_walk};
  assign level_odd  = {level3_odd, level2_odd, level1_odd, level0_odd};

  // label given by each level
  for (genvar level = 0; level < 4; level++) begin : g_label
    assign level_label[level].valid  = level_entry[level].label_valid;
    assign level_label[level].number = level_entry[level].label_number;
  end

  // reads for lookups, word per the address walk
  assign lookup_read[0] = request_valid;
  assign lookup_word[0] = {1'b0, request_address[31:22]};
  assign lookup_read[1] = level_entry[0].child_valid;
  assign lookup_word[1] = {level_entry[0].child_node, level0_rest[20:15]};
  assign lookup_read[2] = level_entry[1].child_valid;
  assign lookup_word[2] = {level_entry[1].child_node, level1_rest[13:8]};
  assign lookup_read[3] = level_entry[2].child_valid;
  assign lookup_word[3] = {level_entry[2].child_node, level2_rest[6:1]};

  // level 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_walk <= 1'b0;
      level0_odd  <= 1'b0;
      level0_rest <= '0;
    end else if (advance) begin
      level0_walk <= request_valid;
      level0_odd  <= request_address[21];
      level0_rest <= request_address[20:0];
    end
  end

  // level 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_walk  <= 1'b0;
      level1_odd   <= 1'b0;
      level1_rest  <= '0;
      level1_label <= '0;
    end else if (advance) begin
      level1_walk  <= lookup_read[1];
      level1_odd   <= level0_rest[14];
      level1_rest  <= level0_rest[13:0];
      level1_label <= level_label[0];
    end
  end

  // level 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_walk  <= 1'b0;
      level2_odd   <= 1'b0;
      level2_rest  <= '0;
      level2_label <= '0;
    end else if (advance) begin
      level2_walk  <= lookup_read[2];
      level2_odd   <= level1_rest[7];
      level2_rest  <= level1_rest[6:0];
      level2_label <= {level_label[1], level1_label};
    end
  end

  // level 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level3_walk  <= 1'b0;
      level3_odd   <= 1'b0;
      level3_label <= '0;
    end else if (advance) begin
      level3_walk  <= lookup_read[3];
      level3_odd   <= level2_rest[0];
      level3_label <= {level_label[2], level2_label};
    end
  end

  // result
  for (genvar level = 0; level < 4; level++) begin : g_result
    if (level < 3) begin : g_earlier
      assign result_label_valid[level]  = level3_label[level].valid;
      assign result_label_number[level] = level3_label[level].number;
    end else begin : g_last
      assign result_label_valid[level]  = level_label[level].valid;
      assign result_label_number[level] = level_label[level].number;
    end
  end

  // --------------------------------------------------------------------------
  // Level SRAMs
  // --------------------------------------------------------------------------
  for (genvar level = 0; level < 4; level++) begin : g_level
    // the last level keeps only its label
    localparam int HELD_W = (level == 3) ? 12 : 18;

    logic              control_access;
    logic              sram_ce;
    logic [10:0]       sram_addr;
    entry_t            fresh_entry;
    logic [HELD_W-1:0] held_entry;
    logic              held;

    assign control_access = table_read[level] | table_write[level];
    assign sram_ce        = control_access | (advance & lookup_read[level]);
    assign sram_addr      = control_access ? table_row : lookup_word[level];

    sram_2048x39 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (sram_ce),
      .we        (table_write[level]),
      .addr      (sram_addr),
      .wdata     (table_wdata),
      .rdata     (sram_rdata[level])
    );

    // entry select
    assign fresh_entry = level_odd[level] ? sram_rdata[level][35:18] : sram_rdata[level][17:0];

    // Read data is valid for one cycle only. When the pipeline does not
    // step in that cycle, the entry is kept here and used from then on.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held       <= 1'b0;
        held_entry <= '0;
      end else if (advance) begin
        held       <= 1'b0;
      end else if (level_walk[level] && !held) begin
        held       <= 1'b1;
        held_entry <= fresh_entry[HELD_W-1:0];
      end
    end

    // A stopped walk gives an empty entry.
    always_comb begin
      if (!level_walk[level]) begin
        level_entry[level] = '0;
      end else if (held) begin
        level_entry[level] = entry_t'(18'(held_entry));
      end else begin
        level_entry[level] = fresh_entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control read data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_read <= '0;
    end else begin
      control_read <= table_read;
    end
  end

  always_comb begin
    table_rdata = '0;
    for (int level = 0; level < 4; level++) begin
      table_rdata = table_rdata | (sram_rdata[level] & {39{control_read[level]}});
    end
  end

endmodule
