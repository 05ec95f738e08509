// ============================================================================
// verify_engine.sv -- index lookup and rule compare of passed probes
// ============================================================================
module verify_engine
  import hrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,

  // verify queue
  input  logic                             index_ready,
  input  logic [7:0]                       index_hash,
  output logic                             index_take,
  input  logic [PROBE_W-1:PROBE_TAG_LSB]   head_probe,
  output logic                             head_release,
  output logic                             credit_return,

  // hit records
  input  logic [$clog2(HIT_CREDITS+1)-1:0] record_space,
  output logic                             record_write,
  output logic                             record_push,
  output logic [HIT_W-1:0]                 record,

  // control access
  input  logic                             table_request,
  output logic                             table_grant,
  input  logic [2:0]                       table_enable,
  input  logic                             table_write,
  input  logic [7:0]                       table_row,
  input  logic [127:0]                     table_wdata,
  output logic [63:0]                      index_rdata,
  output logic [1:0][127:0]                rule_rdata
);

  localparam int HIT_SPACE_W = $clog2(HIT_CREDITS + 1);

  // rule entry fields
  localparam int RULE_SRC_LABEL = 0;
  localparam int RULE_DST_LABEL = 13;
  localparam int RULE_SRC_LOW   = 26;
  localparam int RULE_SRC_HIGH  = 42;
  localparam int RULE_DST_LOW   = 58;
  localparam int RULE_DST_HIGH  = 74;
  localparam int RULE_PROTOCOL  = 90;
  localparam int RULE_WILDCARD  = 98;
  localparam int RULE_ID        = 99;
  localparam int RULE_VALID     = 111;

  logic [7:0]           bucket_first;
  logic [4:0]           bucket_rows;
  logic                 index_pending;
  logic                 row_active;
  logic [7:0]           row_next;
  logic [4:0]           rows_left;
  logic                 row_room;
  logic                 index_room;
  logic                 row_issue;
  logic [7:0]           row_address;
  logic [4:0]           row_count;
  logic                 row_last;
  logic                 row_busy;
  logic                 compare_valid;
  logic                 compare_last;
  logic                 compare_empty;
  logic [1:0]           match;
  logic [1:0]           id_count;
  logic [RULE_ID_W-1:0] first_id;
  logic [RULE_ID_W-1:0] second_id;

  function automatic logic rule_match(
    input logic [127:0]                        rule,
    input logic [PROBE_W-1:PROBE_PROTOCOL_LSB] probe
  );
    logic [LABEL_W-1:0] src_label;
    logic [LABEL_W-1:0] dst_label;
    logic [15:0]        src_port;
    logic [15:0]        dst_port;
    logic [7:0]         protocol;
    src_label  = probe[PROBE_SRC_LABEL_LSB +: LABEL_W];
    dst_label  = probe[PROBE_DST_LABEL_LSB +: LABEL_W];
    src_port   = probe[PROBE_SRC_PORT_LSB +: 16];
    dst_port   = probe[PROBE_DST_PORT_LSB +: 16];
    protocol   = probe[PROBE_PROTOCOL_LSB +: 8];
    rule_match = rule[RULE_VALID]
               & (rule[RULE_SRC_LABEL +: LABEL_W] == src_label)
               & (rule[RULE_DST_LABEL +: LABEL_W] == dst_label)
               & (rule[RULE_SRC_LOW +: 16] <= src_port)
               & (src_port <= rule[RULE_SRC_HIGH +: 16])
               & (rule[RULE_DST_LOW +: 16] <= dst_port)
               & (dst_port <= rule[RULE_DST_HIGH +: 16])
               & (rule[RULE_WILDCARD] | (rule[RULE_PROTOCOL +: 8] == protocol));
  endfunction

  // ------------------------------------------------------------------------
  // Index and row issue
  // ------------------------------------------------------------------------
  // One cycle reads the index word, and the cycle after it reads the first
  // row straight from the index SRAM output. The next index read is issued
  // with the last row, and an empty bucket counts as one row that reads
  // nothing, so its done record keeps the same slot in the compare stage.
  assign bucket_first = index_rdata[7:0];
  assign bucket_rows  = index_rdata[12:8];

  // Each row or index read may end in a record two cycles on, so issue only
  // while the hit FIFO has room for it and for the record already in compare.
  assign row_room   = record_space > HIT_SPACE_W'(compare_valid);
  assign index_room = record_space > HIT_SPACE_W'(compare_valid) + HIT_SPACE_W'(1);

  assign row_issue   = index_pending | (row_active & row_room);
  assign row_address = index_pending ? bucket_first : row_next;
  assign row_count   = index_pending ? bucket_rows : rows_left;
  assign row_last    = row_count <= 5'd1;
  assign row_busy    = (row_issue & ~row_last) | (row_active & ~row_room);
  assign index_take  = index_ready & ~table_request & index_room & ~row_busy;
  assign table_grant = table_request & ~index_pending & ~row_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_pending <= 1'b0;
      row_active    <= 1'b0;
      row_next      <= '0;
      rows_left     <= '0;
    end else begin
      index_pending <= index_take;
      row_active    <= row_busy;
      if (row_issue) begin
        row_next  <= row_address + 8'd1;
        rows_left <= row_count - 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Index and rule SRAMs
  // ------------------------------------------------------------------------
  sram_256x64 u_index (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (index_take | table_enable[0]),
    .we        (table_write & table_enable[0]),
    .addr      (table_grant ? table_row : index_hash),
    .wdata     (table_wdata[63:0]),
    .rdata     (index_rdata)
  );

  for (genvar r = 0; r < 2; r++) begin : g_rule
    sram_256x128 u_rule (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (row_issue | table_enable[1+r]),
      .we        (table_write & table_enable[1+r]),
      .addr      (table_grant ? table_row : row_address),
      .wdata     (table_wdata),
      .rdata     (rule_rdata[r])
    );
  end

  // ------------------------------------------------------------------------
  // Compare stage
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_last  <= 1'b0;
      compare_empty <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      compare_valid <= row_issue;
      compare_last  <= row_last;
      compare_empty <= index_pending & (bucket_rows == 5'd0);
      credit_return <= head_release;
    end
  end

  assign match[0] = compare_valid & ~compare_empty & rule_match(rule_rdata[0], head_probe[PROBE_W-1:PROBE_PROTOCOL_LSB]);
  assign match[1] = compare_valid & ~compare_empty & rule_match(rule_rdata[1], head_probe[PROBE_W-1:PROBE_PROTOCOL_LSB]);

  // hit record
  // A lone match of the second rule goes in the first ID field.
  assign id_count  = {match[0] & match[1], match[0] ^ match[1]};
  assign first_id  = match[0] ? rule_rdata[0][RULE_ID +: RULE_ID_W] : (match[1] ? rule_rdata[1][RULE_ID +: RULE_ID_W] : '0);
  assign second_id = (match[0] & match[1]) ? rule_rdata[1][RULE_ID +: RULE_ID_W] : '0;
  assign record    = {compare_last, id_count, head_probe[PROBE_TAG_LSB +: TAG_W], second_id, first_id};

  assign record_write = compare_valid;
  assign record_push  = compare_valid & (match[0] | match[1] | compare_last);
  assign head_release = compare_valid & compare_last;

endmodule
