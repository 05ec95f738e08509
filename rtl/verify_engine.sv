// ============================================================================
// verify_engine.sv -- index lookup and rule compare of passed probes
// ============================================================================
module verify_engine
  import hrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,
  input  logic                             scan_mode,

  // verify queue
  input  logic                             index_ready,
  input  logic [7:0]                       index_hash,
  output logic                             index_take,
  input  logic [PROBE_W-1:PROBE_TAG_LSB]   head_probe,
  output logic                             head_release,
  output logic                             credit_return,

  // hit records
  input  logic [$clog2(HIT_CREDITS+2)-1:0] record_space,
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

  localparam int HIT_SPACE_W = $clog2(HIT_CREDITS + 2);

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

  logic                 index_issued;
  logic                 index_arrived;
  logic [7:0]           bucket_first;
  logic [4:0]           bucket_rows;
  logic                 held_valid;
  logic [7:0]           held_first;
  logic [4:0]           held_rows;
  logic                 row_read;
  logic                 row_direct;
  logic                 row_empty;
  logic [7:0]           row_address;
  logic [4:0]           rows_left;
  logic [7:0]           pin_address;
  logic [4:0]           rows_after;
  logic                 more_rows;
  logic                 room;
  logic                 pending;
  logic                 row_continue;
  logic                 start_direct;
  logic                 start_arrived;
  logic                 start_held;
  logic                 row_start;
  logic                 index_sram_ce;
  logic                 index_sram_we;
  logic [7:0]           index_sram_addr;
  logic [1:0]           rule_sram_ce;
  logic [1:0]           rule_sram_we;
  logic [7:0]           rule_sram_addr;
  logic [127:0]         table_wdata_q;
  logic                 wdata_enable;
  logic                 wdata_clock;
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
  // Row decisions
  // ------------------------------------------------------------------------
  // Every decision here goes through the SRAM input registers and acts in
  // the next cycle. An index entry is out one cycle after its read, and its
  // first row reads straight from the index SRAM output if the rule SRAMs are
  // free in that cycle (row_direct). Otherwise the entry starts a cycle later
  // or waits in the held register. An empty bucket takes one row slot that
  // reads nothing, so its done record keeps the same place in the compare
  // stage.
  assign bucket_first = index_rdata[7:0];
  assign bucket_rows  = index_rdata[12:8];

  assign pin_address = row_direct ? bucket_first : row_address;
  assign rows_after  = row_direct ? ((bucket_rows == 5'd0) ? 5'd0 : bucket_rows - 5'd1) : rows_left;
  assign more_rows   = row_direct ? (bucket_rows > 5'd1) : (rows_left != 5'd0);

  // Each row may end in a record two cycles after its decision, so decide
  // only while the hit FIFO has room for it and for the records of the
  // compare stage and of the row at the SRAM pins.
  assign room = record_space > HIT_SPACE_W'(compare_valid) + HIT_SPACE_W'(row_read);

  // At most one probe waits between its index read and its first row.
  assign pending       = index_issued | (index_arrived & ~row_direct) | held_valid;
  assign row_continue  = more_rows & room;
  assign start_direct  = index_issued & ~more_rows & room;
  assign start_arrived = index_arrived & ~row_direct & ~more_rows & room;
  assign start_held    = held_valid & ~more_rows & room;
  assign row_start     = start_direct | start_arrived | start_held;

  assign index_take  = index_ready & ~table_request & (~pending | row_start);
  assign table_grant = table_request & ~pending & ~row_direct & (rows_left == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_issued  <= 1'b0;
      index_arrived <= 1'b0;
      held_valid    <= 1'b0;
      held_first    <= '0;
      held_rows     <= '0;
      row_read      <= 1'b0;
      row_direct    <= 1'b0;
      row_empty     <= 1'b0;
      row_address   <= '0;
      rows_left     <= '0;
    end else begin
      index_issued  <= index_take;
      index_arrived <= index_issued;
      row_read      <= row_continue | row_start;
      row_direct    <= start_direct;
      row_empty     <= 1'b0;

      // entry out of the index SRAM with the rule SRAMs busy
      if (index_arrived && !row_direct && !start_arrived) begin
        held_valid <= 1'b1;
        held_first <= bucket_first;
        held_rows  <= bucket_rows;
      end else if (start_held) begin
        held_valid <= 1'b0;
      end

      // next rule SRAM row, or the control row
      // Without a decision the last row read and the rows after it are kept,
      // also those of a first row read straight from the index SRAM.
      if (table_grant) begin
        row_address <= table_row;
        rows_left   <= '0;
      end else if (row_continue) begin
        row_address <= pin_address + 8'd1;
        rows_left   <= rows_after - 5'd1;
      end else if (start_held) begin
        row_address <= held_first;
        rows_left   <= (held_rows == 5'd0) ? 5'd0 : held_rows - 5'd1;
        row_empty   <= held_rows == 5'd0;
      end else if (start_arrived) begin
        row_address <= bucket_first;
        rows_left   <= (bucket_rows == 5'd0) ? 5'd0 : bucket_rows - 5'd1;
        row_empty   <= bucket_rows == 5'd0;
      end else begin
        row_address <= pin_address;
        rows_left   <= rows_after;
      end
    end
  end

  // ------------------------------------------------------------------------
  // SRAM input registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_sram_ce   <= 1'b0;
      index_sram_we   <= 1'b0;
      index_sram_addr <= '0;
      rule_sram_ce    <= '0;
      rule_sram_we    <= '0;
    end else begin
      index_sram_ce   <= index_take | table_enable[0];
      index_sram_we   <= table_write & table_enable[0];
      index_sram_addr <= table_grant ? table_row : index_hash;
      for (int r = 0; r < 2; r++) begin
        rule_sram_ce[r] <= row_continue | row_start | table_enable[1+r];
        rule_sram_we[r] <= table_write & table_enable[1+r];
      end
    end
  end

  // The first row of a bucket may come straight from the index SRAM output,
  // through this one multiplexer.
  assign rule_sram_addr = pin_address;

  // write data register
  assign wdata_enable = ~rst_n | (table_write & (table_enable != 3'b000));

  clock_gate u_gate (
    .clk         (clk),
    .enable      (wdata_enable),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    if (!rst_n) begin
      table_wdata_q <= '0;
    end else begin
      table_wdata_q <= table_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Index and rule SRAMs
  // ------------------------------------------------------------------------
  sram_256x64 u_index (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (index_sram_ce),
    .we        (index_sram_we),
    .addr      (index_sram_addr),
    .wdata     (table_wdata_q[63:0]),
    .rdata     (index_rdata)
  );

  for (genvar r = 0; r < 2; r++) begin : g_rule
    sram_256x128 u_rule (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (rule_sram_ce[r]),
      .we        (rule_sram_we[r]),
      .addr      (rule_sram_addr),
      .wdata     (table_wdata_q),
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
    end else begin
      compare_valid <= row_read;
      compare_last  <= ~more_rows;
      compare_empty <= row_direct ? (bucket_rows == 5'd0) : row_empty;
    end
  end

  // credit return port register
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      credit_return <= 1'b0;
    end else begin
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

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  one_probe_waiting : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({index_issued, index_arrived & ~row_direct, held_valid})
  ) else $error("more than one probe between index read and first row");

endmodule
