// ============================================================================
// reset_x_bloom_bank_tb.sv -- partition control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_bloom_bank_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_EDGES = 3;
  localparam int RUN_CYCLES   = 600;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        probe_valid = 1'b0;
  logic [74:0] probe_data  = 'x;
  logic        hit_credit  = 1'b0;
  logic        ctl_valid   = 1'b0;
  logic [2:0]  ctl_op      = 'x;
  logic [10:0] ctl_addr    = 'x;
  logic [31:0] ctl_wdata   = 'x;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [3:0]  scan_in     = 'x;
  wire         probe_hold;
  wire         filter_valid;
  wire         filter_pass;
  wire  [4:0]  filter_tag;
  wire         credit_return;
  wire         hit_valid;
  wire  [31:0] hit_data;
  wire         ctl_done;
  wire  [31:0] ctl_rdata;
  wire  [3:0]  scan_out;

  bloom_bank dut (.*);

  // 0.941 ns
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  int edges   = -1;
  int checks  = 0;
  int unknown = 0;
  int done    = 0;
  int results = 0;

  always @(posedge clk) if (edges >= 0) edges++;

  task automatic report(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10) $display("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (edges >= SETTLE_EDGES) begin
      checks++;
      report("filter_valid", filter_valid);
      report("probe_hold", probe_hold);
      report("credit_return", credit_return);
      report("hit_valid", hit_valid);
      report("ctl_done", ctl_done);
      done    += (ctl_done === 1'b1);
      results += (filter_valid === 1'b1);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic command(input logic [2:0] op, input logic [31:0] wdata);
    @(negedge clk);
    ctl_valid = 1'b1;
    ctl_op    = op;
    ctl_addr  = '0;
    ctl_wdata = wdata;
    @(negedge clk);
    ctl_valid = 1'b0;
    ctl_op    = 'x;
    ctl_addr  = 'x;
    ctl_wdata = 'x;
  endtask

  initial begin
    // every register starts unknown, with reset asserted
    edges = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // a staging write, a clear of all six SRAMs, then four probes
    repeat (10) @(negedge clk);
    command(3'd0, 32'h0000_1234);
    command(3'd6, 32'h0);
    repeat (300) @(negedge clk);
    for (int probe = 0; probe < 4; probe++) begin
      @(negedge clk);
      probe_valid = 1'b1;
      probe_data  = {13'(probe), 13'(probe + 1), 16'd80, 16'd443, 8'd6, 5'(probe), 4'd0};
    end
    @(negedge clk);
    probe_valid = 1'b0;
    probe_data  = 'x;

    repeat (RUN_CYCLES) @(negedge clk);

    if (unknown == 0 && checks > 0 && done == 2 && results == 4) begin
      $display("check_reset_x bloom_bank: PASS (%0d cycles checked, 0 unknown, 2 commands done, 4 filter results)", checks);
    end else begin
      $display("check_reset_x bloom_bank: FAIL (%0d unknown in %0d cycles checked, %0d of 2 commands done, %0d of 4 filter results)",
               unknown, checks, done, results);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
