// ============================================================================
// counter_filter.sv -- counting filter probe pipeline and counter access
// ============================================================================
module counter_filter
  import hrs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic                           scan_en,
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

  localparam int DRAIN_W = $clog2(HOLD_DRAIN);

  logic                           probe_valid_q;
  logic [PROBE_W-1:PROBE_TAG_LSB] probe_q;
  logic [DRAIN_W-1:0]             drain_count;
  logic [KEY_W-1:0]               key;
  logic [2:0][11:0]               filter_hash;
  logic [7:0]                     index_hash;
  logic                           use_row;
  logic [2:0]                     sram_ce;
  logic [2:0]                     sram_we;
  logic [2:0][7:0]                sram_addr;
  logic [2:0][63:0]               sram_wdata;
  logic [2:0]                     wdata_enable;
  logic [2:0]                     wdata_clock;
  logic [2:0][3:0]                updated;
  logic [2:0][63:0]               modified;
  logic                           stage4_valid;
  logic [2:0][3:0]                stage4_select;
  logic [PROBE_W-1:PROBE_TAG_LSB] stage4_probe;
  logic [7:0]                     stage4_index_hash;
  logic                           stage5_valid;
  logic [2:0][15:0]               stage5_select;
  logic [PROBE_W-1:PROBE_TAG_LSB] stage5_probe;
  logic [7:0]                     stage5_index_hash;
  logic [2:0][3:0]                selected;
  logic [2:0][15:0]               nonzero;
  logic                           pass;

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
  // The grant register rises HOLD_DRAIN - 1 cycles after probe_hold first
  // shows at the port, so the first control access reaches the SRAM pins
  // HOLD_DRAIN cycles after it. By then the last probe granted before the
  // crossbar saw probe_hold has read its counters.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      probe_hold <= 1'b0;
    end else begin
      probe_hold <= counter_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count   <= DRAIN_W'(HOLD_DRAIN - 2);
      counter_grant <= 1'b0;
    end else begin
      counter_grant <= counter_request & probe_hold & (drain_count == '0);
      if (!probe_hold) begin
        drain_count <= DRAIN_W'(HOLD_DRAIN - 2);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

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
  // Every SRAM input comes straight from a register (cycle 4), loaded with
  // the probe hash or, while control holds the grant, with its access.
  assign use_row = counter_grant & ~counter_hashed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce   <= '0;
      sram_we   <= '0;
      sram_addr <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        sram_ce[k]   <= probe_valid_q | counter_enable[k];
        sram_we[k]   <= counter_write & counter_enable[k];
        sram_addr[k] <= use_row ? counter_row : filter_hash[k][11:4];
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_counter

    // selected nibble
    always_comb begin
      selected[k] = '0;
      for (int j = 0; j < 16; j++) begin
        selected[k] = selected[k] | ({4{stage5_select[k][j]}} & counter_rdata[k][4*j +: 4]);
      end
    end

    // saturating update of the selected counter
    always_comb begin
      updated[k] = selected[k];
      if (counter_decrement) begin
        if (selected[k] != 4'h0 && selected[k] != 4'hf) begin
          updated[k] = selected[k] - 4'h1;
        end
      end else if (selected[k] != 4'hf) begin
        updated[k] = selected[k] + 4'h1;
      end
    end

    // word with the updated nibble, and the nonzero test
    for (genvar j = 0; j < 16; j++) begin : g_nibble
      assign modified[k][4*j +: 4] = stage5_select[k][j] ? updated[k] : counter_rdata[k][4*j +: 4];
      assign nonzero[k][j]         = stage5_select[k][j] & (|counter_rdata[k][4*j +: 4]);
    end

    // write data register
    assign wdata_enable[k] = ~rst_n | (counter_write & counter_enable[k]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (wdata_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clock[k])
    );

    always_ff @(posedge wdata_clock[k]) begin
      if (!rst_n) begin
        sram_wdata[k] <= '0;
      end else begin
        sram_wdata[k] <= counter_hashed ? modified[k] : counter_wdata;
      end
    end

    sram_256x64 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (sram_ce[k]),
      .we        (sram_we[k]),
      .addr      (sram_addr[k]),
      .wdata     (sram_wdata[k]),
      .rdata     (counter_rdata[k])
    );

  end

  assign pass = (|nonzero[0]) & (|nonzero[1]) & (|nonzero[2]);

  // ------------------------------------------------------------------------
  // Stage 4: SRAM address, nibble select and payload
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

  // ------------------------------------------------------------------------
  // Stage 5: SRAM data out, nibble select and pass
  // ------------------------------------------------------------------------
  // The nibble select is kept one-hot here, off the path from the SRAM data.
  // A counter update reads its words once, and the word with the new nibble
  // goes into the write data register in the cycle the read data is out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid      <= 1'b0;
      stage5_select     <= '0;
      stage5_probe      <= '0;
      stage5_index_hash <= '0;
    end else begin
      stage5_valid      <= stage4_valid;
      stage5_probe      <= stage4_probe;
      stage5_index_hash <= stage4_index_hash;
      for (int k = 0; k < 3; k++) begin
        stage5_select[k] <= 16'b1 << stage4_select[k];
      end
    end
  end

  // verify queue write
  // The entry is written in the tail slot for every probe and kept only on a
  // pass, which keeps the late pass off the entry clock gates.
  assign queue_write      = stage5_valid;
  assign queue_push       = stage5_valid & pass;
  assign queue_probe      = stage5_probe;
  assign queue_index_hash = stage5_index_hash;

  // ------------------------------------------------------------------------
  // Output port register (cycle 6)
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_pass <= 1'b0;
      filter_tag  <= '0;
    end else begin
      filter_pass <= stage5_valid & pass;
      filter_tag  <= stage5_probe[PROBE_TAG_LSB +: TAG_W];
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  probe_during_control : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(probe_valid_q && counter_grant)
  ) else $error("probe reached the bank while control owns the counter SRAMs");

endmodule
