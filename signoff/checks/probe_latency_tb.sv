// ============================================================================
// probe_latency_tb.sv -- probe pipeline stages logged at every bank
// ============================================================================
`timescale 1ns/1ps

module probe_latency_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int ROUNDS      = 3;
  localparam int BANKS       = 8;
  localparam int WAIT_CYCLES = 8000;

  localparam logic [15:0] CTRL  = 16'h0000;
  localparam logic [15:0] ADDR  = 16'h0008;
  localparam logic [15:0] CMD   = 16'h000c;
  localparam logic [15:0] DATA0 = 16'h0010;
  localparam logic [15:0] DATA1 = 16'h0014;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         hdr_valid   = 1'b0;
  logic [119:0] hdr_data    = '0;
  logic         res_ready   = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [8:0]   scan_in     = '0;
  wire          hdr_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          res_last;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [8:0]   scan_out;

  classifier dut (.*);

  // 0.941 ns and 10 ns
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end
  always #5 pclk = ~pclk;

  `include "apb_master.svh"

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================
  wire [7:0]  lane_valid;
  wire [74:0] lane_data [8];
  wire [74:0] xbar_data [BANKS];
  wire [BANKS-1:0] stage_valid [9];
  wire [4:0]  stage_tag [9][BANKS];

  `include "probe_points.svh"

  // ==========================================================================
  // Log
  // ==========================================================================
  // Each register is sampled on the falling edge after the rising edge that
  // loaded it, and its cycle is the count of rising edges since reset.
  localparam int LOGGED [6] = '{1, 2, 3, 6, 7, 8};

  string       log_path;
  integer      file;
  int          cycle = 0;
  logic [7:0]  last_lane_valid;
  logic [74:0] last_lane_data [8];

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (LOGGED[i]) begin
          if (stage_valid[LOGGED[i]][bank] === 1'b1) begin
            $fwrite(file, "event %0d %0d %0d %0d\n", cycle, bank, LOGGED[i], stage_tag[LOGGED[i]][bank]);
          end else if (stage_valid[LOGGED[i]][bank] !== 1'b0) begin
            $fwrite(file, "unknown %0d %0d %0d\n", cycle, bank, LOGGED[i]);
          end
        end

        // The lane register that held this probe in the cycle before. It
        // keeps the bank in the low three bits, where the probe has the lane.
        if (stage_valid[1][bank] === 1'b1) begin
          int lane;
          lane = -1;
          for (int l = 0; l < 8; l++) begin
            if (last_lane_valid[l] === 1'b1 && last_lane_data[l][74:3] === xbar_data[bank][74:3] &&
                xbar_data[bank][2:0] === 3'(l)) lane = l;
          end
          $fwrite(file, "lane %0d %0d %0d\n", cycle, bank, lane);
        end
      end
    end
    last_lane_valid = lane_valid;
    last_lane_data  = lane_data;
  end

  // ==========================================================================
  // Tables
  // ==========================================================================
  int faults = 0;

  // After the first fault the remaining writes are skipped.
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        timed_out;
    if (faults != 0) return;
    apb_access(1'b1, address, data, rdata, error, timed_out);
    if (error !== 1'b0 || timed_out) begin
      faults++;
      $fwrite(file, "fault APB write of %h to %h: error %b, timed out %b\n", data, address, error, timed_out);
    end
  endtask

  // TRIE_WRITE: field, level and word of a trie SRAM
  task automatic trie_write(input logic field, input logic [1:0] level, input logic [10:0] word,
                            input logic [38:0] value);
    write_register(ADDR, {16'h0, field, 1'b0, level, 1'b0, word});
    write_register(DATA0, value[31:0]);
    write_register(DATA1, {25'h0, value[38:32]});
    write_register(CMD, 32'h1);
  endtask

  // a level-0 entry with a label and no child
  function automatic logic [17:0] label_entry(input logic [10:0] number);
    return {1'b0, 5'h0, 1'b1, number};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Every source address gives label 0. Destination address k << 21 gives
  // label k, so its single probe goes to bank (0 + k) mod 8. The counters
  // are clear, so every probe ends in a negative filter result.
  int packets = 0;
  int results = 0;

  always @(negedge clk) if (res_valid === 1'b1 && res_ready && res_last === 1'b1) results++;

  initial begin
    if (!$value$plusargs("log=%s", log_path)) log_path = "probe_latency.log";
    file = $fopen(log_path, "w");

    fork
      begin
        repeat (32) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    trie_write(1'b0, 2'd0, 11'd0, {3'b0, label_entry(11'd0), label_entry(11'd0)});
    for (int word = 0; word < 4; word++) begin
      trie_write(1'b1, 2'd0, 11'(word), {3'b0, label_entry(11'(2 * word + 1)), label_entry(11'(2 * word))});
    end
    write_register(CTRL, 32'h1);

    for (int round = 0; round < ROUNDS && faults == 0; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        @(negedge clk);
        hdr_valid = 1'b1;
        hdr_data  = {16'(packets), 32'h0000_0000, 32'(bank) << 21, 16'd1024, 16'd80, 8'd6};
        @(posedge clk);
        for (int waited = 0; hdr_ready !== 1'b1 && waited < WAIT_CYCLES; waited++) @(posedge clk);
        packets += (hdr_ready === 1'b1);
      end
    end
    @(negedge clk);
    hdr_valid = 1'b0;

    for (int waited = 0; waited < WAIT_CYCLES && results < packets && faults == 0; waited++) @(negedge clk);
    if (results != packets || packets != ROUNDS * BANKS) begin
      faults++;
      $fwrite(file, "fault %0d of %0d packets returned a result\n", results, packets);
    end

    $fwrite(file, "done %0d %0d\n", packets, results);
    $fclose(file);
    $display("probe_latency_tb: %0d packets, %0d results, %0d faults", packets, results, faults);
    $finish;
  end

endmodule
