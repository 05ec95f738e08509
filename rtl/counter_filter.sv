// ============================================================================
// counter_filter.sv -- counting filter probe pipeline and counter access
// ============================================================================
module counter_filter
  import hrs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_mode,

  // probe port
  input  logic                           probe_valid,
  input  logic [PROBE_W-1:PROBE_TAG_LSB] probe_data,
  output logic                           probe_hold,
  output logic                           filter_valid,
  output logic                           filter_pass,
  output logic [TAG_W-1:0]               filter_tag,

  // verify queue write
  output logic                           queue_write,
  output logic                           queue_push,
  output logic [PROBE_W-1:PROBE_TAG_LSB] queue_probe,
  output logic [7:0]                     queue_index_hash,

  // control access
  input  logic                           counter_request,
  output logic                           counter_grant,
  input  logic [2:0]                     counter_enable,
  input  logic                           counter_write,
  input  logic                           counter_hashed,
  input  logic                           counter_decrement,
  input  logic [7:0]                     counter_row,
  input  logic [KEY_W-1:0]               counter_key,
  input  logic [63:0]                    counter_wdata,
  output logic [2:0][63:0]               counter_rdata
);

  localparam int DRAIN_W = $clog2(HOLD_DRAIN + 1);

  logic                           probe_valid_q;
  logic [PROBE_W-1:PROBE_TAG_LSB] probe_q;
  logic [DRAIN_W-1:0]             drain_count;
  logic [KEY_W-1:0]               key;
  logic [2:0][11:0]               filter_hash;
  logic [7:0]                     index_hash;
  logic                           use_row;
  logic [2:0][7:0]                address;
  logic [2:0][3:0]                updated;
  logic [2:0][63:0]               modified;
  logic [2:0][63:0]               write_data;
  logic                           stage4_valid;
  logic [2:0][3:0]                stage4_select;
  logic [PROBE_W-1:PROBE_TAG_LSB] stage4_probe;
  logic [7:0]                     stage4_index_hash;
  logic [2:0][3:0]                selected;
  logic                           pass;
  logic                           stage5_valid;
  logic                           stage5_pass;
  logic [TAG_W-1:0]               stage5_tag;
  logic [2:0][3:0]                stage5_nibble;

  // ------------------------------------------------------------------------
  // Input port register (cycle 3)
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= 1'b0;
      probe_q       <= '0;
    end else begin
      probe_valid_q <= probe_valid;
      probe_q       <= probe_data;
    end
  end

  // ------------------------------------------------------------------------
  // Probe hold and drain
  // ------------------------------------------------------------------------
  // Control drives the counter SRAMs only HOLD_DRAIN cycles after probe_hold
  // first shows at the port, by when the last probe granted before the
  // crossbar saw it has read its counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hold  <= 1'b0;
      drain_count <= DRAIN_W'(HOLD_DRAIN);
    end else begin
      probe_hold <= counter_request;
      if (!probe_hold) begin
        drain_count <= DRAIN_W'(HOLD_DRAIN);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  assign counter_grant = probe_hold & (drain_count == '0);

  // ------------------------------------------------------------------------
  // Hashes (cycle 3)
  // ------------------------------------------------------------------------
  assign key = counter_grant ? counter_key : probe_q[PROBE_W-1:PROBE_DST_LABEL_LSB];

  probe_hash u_hash (
    .key         (key),
    .filter_hash (filter_hash),
    .index_hash  (index_hash)
  );

  // ------------------------------------------------------------------------
  // Counter SRAMs
  // ------------------------------------------------------------------------
  // The SRAM input latch is the address register of cycle 4: the hash goes
  // straight to the macro pins, so the word is out in cycle 4 and the
  // filter result leaves three cycles after the input port register.
  assign use_row = counter_grant & ~counter_hashed;

  for (genvar k = 0; k < 3; k++) begin : g_counter

    // saturating update of the selected counter
    always_comb begin
      updated[k] = stage5_nibble[k];
      if (counter_decrement) begin
        if (stage5_nibble[k] != 4'h0 && stage5_nibble[k] != 4'hf) begin
          updated[k] = stage5_nibble[k] - 4'h1;
        end
      end else if (stage5_nibble[k] != 4'hf) begin
        updated[k] = stage5_nibble[k] + 4'h1;
      end
    end

    // word with the updated nibble
    for (genvar j = 0; j < 16; j++) begin : g_nibble
      assign modified[k][4*j +: 4] = (stage4_select[k] == 4'(j)) ? updated[k] : counter_rdata[k][4*j +: 4];
    end

    assign address[k]    = use_row ? counter_row : filter_hash[k][11:4];
    assign write_data[k] = counter_hashed ? modified[k] : counter_wdata;

    sram_256x64 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (probe_valid_q | counter_enable[k]),
      .we        (counter_write & counter_enable[k]),
      .addr      (address[k]),
      .wdata     (write_data[k]),
      .rdata     (counter_rdata[k])
    );

    assign selected[k] = counter_rdata[k][4*stage4_select[k] +: 4];

  end

  assign pass = (|selected[0]) & (|selected[1]) & (|selected[2]);

  // ------------------------------------------------------------------------
  // Stage 4: nibble select and payload
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid      <= 1'b0;
      stage4_select     <= '0;
      stage4_probe      <= '0;
      stage4_index_hash <= '0;
    end else begin
      stage4_valid      <= probe_valid_q;
      stage4_select[0]  <= filter_hash[0][3:0];
      stage4_select[1]  <= filter_hash[1][3:0];
      stage4_select[2]  <= filter_hash[2][3:0];
      stage4_probe      <= probe_q;
      stage4_index_hash <= index_hash;
    end
  end

  // verify queue write
  // The entry is written in the tail slot for every probe and kept only on a
  // pass, which keeps the late pass off the entry clock gates.
  assign queue_write      = stage4_valid;
  assign queue_push       = stage4_valid & pass;
  assign queue_probe      = stage4_probe;
  assign queue_index_hash = stage4_index_hash;

  // ------------------------------------------------------------------------
  // Stage 5: selected nibbles
  // ------------------------------------------------------------------------
  // A counter update reads its word twice, so the second read is on the SRAM
  // output while the write takes the nibble captured here from the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid  <= 1'b0;
      stage5_pass   <= 1'b0;
      stage5_tag    <= '0;
      stage5_nibble <= '0;
    end else begin
      stage5_valid  <= stage4_valid;
      stage5_pass   <= stage4_valid & pass;
      stage5_tag    <= stage4_probe[PROBE_TAG_LSB +: TAG_W];
      stage5_nibble <= selected;
    end
  end

  // ------------------------------------------------------------------------
  // Output port register (cycle 6)
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_pass  <= 1'b0;
      filter_tag   <= '0;
    end else begin
      filter_valid <= stage5_valid;
      filter_pass  <= stage5_pass;
      filter_tag   <= stage5_tag;
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  probe_during_control : assert property (
    @(posedge clk) disable iff (!rst_n) !(probe_valid_q && counter_grant)
  ) else $error("probe reached the bank while control owns the counter SRAMs");

endmodule
